import fnmatch

import pya


# sys.exit leaves KLayout's exit code at 0, so every fault is raised instead
def setting(name):
    value = globals().get(name)
    if value is None:
        raise RuntimeError(f"-rd {name}=... is missing")
    return value


def macro_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def layer_index(layout, info):
    for index in layout.layer_indexes():
        found = layout.get_info(index)
        if found.layer == info.layer and found.datatype == info.datatype:
            return index
    return layout.insert_layer(pya.LayerInfo(info.layer, info.datatype))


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

# cell views from the kit's layouts, and empty cells for the macros that have none
views = {}
for path in setting("gds").split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        views.setdefault(cell.name, (library, cell))

empty_patterns = setting("empty").split()
empty = []
missing = []
macros = macro_names(lefdef.lef_files)
for cell in [layout.cell(index) for index in top.each_child_cell()]:
    if cell.name not in macros:
        continue
    cell.clear()
    if cell.name not in views:
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_patterns):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
        continue
    library, view = views[cell.name]
    if view.child_cells() > 0:
        raise RuntimeError(f"{cell.name} has cells of its own in its layout")
    for index in library.layer_indexes():
        cell.shapes(layer_index(layout, library.get_info(index))).insert(view.shapes(index))
if missing:
    raise RuntimeError(f"no layout for {', '.join(sorted(missing))}")

# the routing must come through with its vias
for name in setting("via_layers").split():
    layer, datatype = (int(part) for part in name.split("/"))
    index = layer_index(layout, pya.LayerInfo(layer, datatype))
    if top.begin_shapes_rec(index).at_end():
        raise RuntimeError(f"no via on {name}")

# no timestamps, so that the same layout streams to the same bytes
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(setting("out"), save)
print(f"stream: {top.name}, {top.child_instances()} instances, {len(views)} cell views, empty {', '.join(sorted(empty))}")
