import pya


def setting(name):
    value = globals().get(name)
    if value is None:
        raise RuntimeError(f"-rd {name}=... is missing")
    return value


def layer_index(layout, info):
    found = layout.find_layer(info.layer, info.datatype)
    if found is not None:
        return found
    return layout.insert_layer(pya.LayerInfo(info.layer, info.datatype))


def copy_shapes(source_layout, source_cell, target_layout, target_cell):
    for index in source_layout.layer_indexes():
        shapes = source_cell.shapes(index)
        if not shapes.is_empty():
            target_cell.shapes(layer_index(target_layout, source_layout.get_info(index))).insert(shapes)


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def shape_set(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = sorted(str(shape) for shape in cell.shapes(index).each())
        if found:
            shapes[(info.layer, info.datatype)] = found
    return shapes


# sys.exit gives KLayout's exit code 0, so faults are raised
kit = pya.Technology()
kit.load(setting("technology"))
options = kit.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = setting("lefs").split()
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False

layout = pya.Layout()
layout.read(setting("def"), options)
top = layout.top_cell()

# cell views from the kit's layouts, each a flat cell
views = {}
for path in setting("gds").split():
    library = pya.Layout()
    library.read(path)
    if library.dbu != layout.dbu:
        raise RuntimeError(f"{path} has a database unit of {library.dbu}, the layout {layout.dbu}")
    for cell in library.each_cell():
        if cell.child_cells() > 0:
            raise RuntimeError(f"{cell.name} in {path} has cells of its own")
        views.setdefault(cell.name, (library, cell))

lane_name = setting("lane_cell")
lane = pya.Layout()
lane.read(setting("lane_gds"))
if lane.dbu != layout.dbu:
    raise RuntimeError(f"the lane layout has a database unit of {lane.dbu}, the layout {layout.dbu}")
lane_top = lane.cell(lane_name)
if lane_top is None:
    raise RuntimeError(f"the lane layout has no cell {lane_name}")

# the reader makes cells of the vias too, which keep their shapes
macros = lef_macros(lefdef.lef_files)
children = {layout.cell(index).name: layout.cell(index) for index in top.each_child_cell()}
children = {name: cell for name, cell in children.items() if name in macros}
if lane_name not in children:
    raise RuntimeError(f"the top places no {lane_name}")
missing = []
for name, cell in children.items():
    cell.clear()
    if name == lane_name:
        continue
    if name not in views:
        missing.append(name)
        continue
    library, view = views[name]
    copy_shapes(library, view, layout, cell)
if missing:
    raise RuntimeError(f"no layout for {', '.join(sorted(missing))}")

# the lane keeps its own hierarchy: its kit cells become the top's, and its other cells are copied whole
lane_cell = children[lane_name]
copy_shapes(lane, lane_top, layout, lane_cell)
mapped = {}
renamed = 0
for index in lane_top.each_child_cell():
    child = lane.cell(index)
    if child.child_cells() > 0:
        raise RuntimeError(f"the lane's {child.name} has cells of its own")
    target = layout.cell(child.name)
    if child.name in views:
        library, view = views[child.name]
        if shape_set(lane, child) != shape_set(library, view):
            raise RuntimeError(f"the lane's {child.name} differs from the kit's view")
        if target is None:
            target = layout.create_cell(child.name)
            copy_shapes(library, view, layout, target)
    elif target is None or shape_set(lane, child) != shape_set(layout, target):
        # a via of the lane that differs from the top's of the same name keeps it under the lane's name
        if target is not None:
            renamed += 1
        target = layout.create_cell(child.name if target is None else f"{lane_name}_{child.name}")
        copy_shapes(lane, child, layout, target)
    mapped[index] = target.cell_index()
lane_instances = 0
for instance in lane_top.each_inst():
    array = instance.cell_inst.dup()
    array.cell_index = mapped[instance.cell_index]
    lane_cell.insert(array)
    lane_instances += 1

# the top's routing must come through with its vias
for name in setting("via_layers").split():
    number, datatype = (int(part) for part in name.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        raise RuntimeError(f"the top has no via on {name}")
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells([lane_cell.cell_index()])
    if shapes.at_end():
        raise RuntimeError(f"the top has no via on {name}")

layout.write(setting("out"))
print(f"stream: {top.name}, {top.child_instances()} instances, {len(children)} cells of which {len(children) - 1} from "
      f"{len(views)} kit views, {lane_name} with {lane_instances} instances of {len(mapped)} cells, {renamed} renamed")
