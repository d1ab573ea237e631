import argparse
import collections
import fnmatch
import re
import sys

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
BANNED_REASON = "banned by the kit update"
KIND = re.compile(r"banned by the kit update as an? (.+?)(?: of drive x\S+, below (x\d+))?$")
DEF_TOKEN = re.compile(r'"[^"]*"|[^\s]+')
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")
GRID_NETS = ("VDD", "VSS")
MAX_LISTED = 12


class ParseError(Exception):
    pass


# the dont-use list's banned patterns by kind

def read_banned(path):
    banned = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split(None, 1)
            if len(fields) < 2 or not fields[1].startswith(BANNED_REASON):
                continue
            match = KIND.match(fields[1])
            if not match:
                raise ParseError(f"{path}:{number}: a ban whose kind is not read: {fields[1]!r}")
            kind = match.group(1) if match.group(2) is None else f"{match.group(1)} below {match.group(2)}"
            banned.append((fields[0], kind))
    if not banned:
        raise ParseError(f"{path}: no line whose reason starts {BANNED_REASON!r}")
    return banned


def banned_kind(master, banned):
    for pattern, kind in banned:
        if fnmatch.fnmatchcase(master, pattern):
            return kind
    return None


# DEF

def def_tokens(text):
    return DEF_TOKEN.findall(text)


def read_point(tokens, index, where):
    # ( x y ) or ( x y ext ), with * for a repeated coordinate
    if tokens[index] != "(":
        raise ParseError(f"{where}: '(' expected, read {tokens[index]!r}")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3) or not all(re.fullmatch(r"-?\d+|\*", value) for value in values):
        raise ParseError(f"{where}: a point of {values}")
    return values, end + 1


def statements(body, where):
    # one entry of a section runs from its dash to its semicolon
    entries = []
    for chunk in body.split(";"):
        tokens = def_tokens(chunk)
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise ParseError(f"{where}: unparsed entry {' '.join(tokens[:12])!r}")
        entries.append(tokens[1:])
    return entries


class Layout:
    """The DEF's die, via definitions, components, pins and special nets, in database units."""

    def __init__(self, path, keep_components=lambda master: True):
        self.path = path
        self.units = None
        self.die = None
        bodies = {}
        counts = {}
        section = None
        lines = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if section:
                    if line.startswith(f"END {section}"):
                        bodies[section] = "".join(lines)
                        section = None
                        lines = []
                    else:
                        lines.append(line)
                    continue
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5 or words[4] != ";":
                        raise ParseError(f"{path}:{number}: unread UNITS line")
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) < 2 or not line.rstrip().endswith(";"):
                        raise ParseError(f"{path}:{number}: unread DIEAREA line")
                    self.die = tuple((int(x), int(y)) for x, y in points)
                elif words[0] in SECTIONS and len(words) == 3 and words[2] == ";":
                    if words[0] in bodies:
                        raise ParseError(f"{path}:{number}: a second {words[0]} section")
                    section = words[0]
                    counts[section] = int(words[1])
        if section:
            raise ParseError(f"{path}: {section} has no end")
        missing = [name for name in ("COMPONENTS", "PINS", "SPECIALNETS") if name not in bodies]
        if self.units is None or self.die is None or missing:
            raise ParseError(f"{path}: no " + ", ".join((["UNITS"] if self.units is None else []) +
                                                         (["DIEAREA"] if self.die is None else []) + missing))
        self.vias = self._vias(bodies.get("VIAS", ""), counts.get("VIAS", 0))
        self.components, self.masters = self._components(bodies["COMPONENTS"], counts["COMPONENTS"], keep_components)
        self.pins = self._pins(bodies["PINS"], counts["PINS"])
        self.special = self._special(bodies["SPECIALNETS"], counts["SPECIALNETS"])

    def microns(self, value):
        return f"{value / self.units:.3f}"

    def _vias(self, body, count):
        vias = {}
        for tokens in statements(body, f"{self.path} VIAS"):
            vias[tokens[0]] = " ".join(tokens[1:])
        if len(vias) != count:
            raise ParseError(f"{self.path}: VIAS lists {len(vias)} vias, its header {count}")
        return vias

    def _components(self, body, count, keep):
        components = {}
        masters = collections.Counter()
        seen = 0
        for chunk in body.split(";"):
            if not chunk.strip():
                continue
            match = re.fullmatch(r"\s*-\s+(\S+)\s+(\S+)((?:\s+\+\s+\S+(?:\s+[^+\s]+)*)*)\s*", chunk)
            if not match:
                raise ParseError(f"{self.path}: unparsed component {' '.join(chunk.split()[:12])!r}")
            name, master, options = match.groups()
            seen += 1
            masters[master] += 1
            if not keep(master):
                continue
            place = None
            for option in re.split(r"\s*\+\s+", options.strip())[1:]:
                words = option.split()
                if words[0] in ("PLACED", "FIXED", "COVER"):
                    point = re.fullmatch(r"(PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                    if not point or point.group(4) not in ORIENTS:
                        raise ParseError(f"{self.path}: unread placement of {name}: {option!r}")
                    place = (point.group(1), int(point.group(2)), int(point.group(3)), point.group(4))
                elif words[0] == "UNPLACED":
                    place = ("UNPLACED",)
                elif words[0] not in ("SOURCE", "WEIGHT", "REGION", "HALO", "EEQMASTER", "ROUTEHALO", "PROPERTY"):
                    raise ParseError(f"{self.path}: unread option of {name}: {option!r}")
            if name in components:
                raise ParseError(f"{self.path}: component {name} stands twice")
            components[name] = (master, place)
        if seen != count:
            raise ParseError(f"{self.path}: COMPONENTS lists {seen} components, its header {count}")
        return components, masters

    def _pins(self, body, count):
        pins = {}
        for tokens in statements(body, f"{self.path} PINS"):
            name = tokens[0]
            where = f"{self.path} pin {name}"
            attributes = []
            ports = []
            shapes = []
            index = 1
            while index < len(tokens):
                if tokens[index] != "+":
                    raise ParseError(f"{where}: '+' expected, read {tokens[index]!r}")
                key = tokens[index + 1]
                index += 2
                if key in ("NET", "DIRECTION", "USE"):
                    attributes.append((key, tokens[index]))
                    index += 1
                elif key == "SPECIAL":
                    attributes.append((key,))
                elif key == "PORT":
                    if shapes or ports:
                        ports.append(("shapes", tuple(sorted(shapes))))
                    shapes = []
                    ports.append(("port",))
                elif key == "LAYER":
                    layer = tokens[index]
                    index += 1
                    extra = []
                    while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        extra.append((tokens[index], tokens[index + 1]))
                        index += 2
                    low, index = read_point(tokens, index, where)
                    high, index = read_point(tokens, index, where)
                    shapes.append(("rect", layer, tuple(extra), tuple(int(v) for v in low + high)))
                elif key == "POLYGON":
                    layer = tokens[index]
                    index += 1
                    points = []
                    while index < len(tokens) and tokens[index] == "(":
                        point, index = read_point(tokens, index, where)
                        points.append(tuple(point))
                    shapes.append(("polygon", layer, tuple(points)))
                elif key == "VIA":
                    via = tokens[index]
                    point, index = read_point(tokens, index + 1, where)
                    shapes.append(("via", via, tuple(point)))
                elif key in ("PLACED", "FIXED", "COVER"):
                    point, index = read_point(tokens, index, where)
                    orient = tokens[index]
                    if orient not in ORIENTS:
                        raise ParseError(f"{where}: orientation {orient!r}")
                    index += 1
                    shapes.append(("place", key, int(point[0]), int(point[1]), orient))
                else:
                    raise ParseError(f"{where}: unread key {key!r}")
            if shapes:
                ports.append(("shapes", tuple(sorted(shapes))))
            if name in pins:
                raise ParseError(f"{where}: the pin stands twice")
            pins[name] = (tuple(attributes), tuple(ports))
        if len(pins) != count:
            raise ParseError(f"{self.path}: PINS lists {len(pins)} pins, its header {count}")
        return pins

    def _special(self, body, count):
        nets = {}
        for tokens in statements(body, f"{self.path} SPECIALNETS"):
            name = tokens[0]
            where = f"{self.path} special net {name}"
            header = []
            shapes = collections.Counter()
            index = 1
            while index < len(tokens) and tokens[index] == "(":
                end = tokens.index(")", index)
                header.append(tuple(tokens[index + 1:end]))
                index = end + 1
            while index < len(tokens):
                if tokens[index] != "+":
                    raise ParseError(f"{where}: '+' expected, read {tokens[index]!r}")
                key = tokens[index + 1]
                index += 2
                if key in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "VOLTAGE"):
                    header.append((key, tokens[index]))
                    index += 1
                elif key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    if key == "SHIELD":
                        index += 1
                    index = self._path(tokens, index, where, key, shapes)
                    while index < len(tokens) and tokens[index] == "NEW":
                        index = self._path(tokens, index + 1, where, key, shapes)
                elif key in ("RECT", "POLYGON"):
                    layer = tokens[index]
                    index += 1
                    points = []
                    while index < len(tokens) and tokens[index] == "(":
                        point, index = read_point(tokens, index, where)
                        points.append(tuple(point))
                    shapes[(key.lower(), layer, tuple(points))] += 1
                else:
                    raise ParseError(f"{where}: unread key {key!r}")
            if name in nets:
                raise ParseError(f"{where}: the net stands twice")
            nets[name] = (tuple(header), shapes)
        if len(nets) != count:
            raise ParseError(f"{self.path}: SPECIALNETS lists {len(nets)} nets, its header {count}")
        return nets

    @staticmethod
    def _path(tokens, index, where, status, shapes):
        # layer width [+ SHAPE s] [+ STYLE n] [+ MASK n], then points and vias
        layer, width = tokens[index], tokens[index + 1]
        if not re.fullmatch(r"\d+", width):
            raise ParseError(f"{where}: width {width!r} on {layer}")
        index += 2
        shape = "none"
        while index < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if tokens[index + 1] == "SHAPE":
                shape = tokens[index + 2]
            else:
                shape += f" {tokens[index + 1]} {tokens[index + 2]}"
            index += 3
        previous = None
        emitted = False
        mask = ""
        while index < len(tokens) and tokens[index] not in ("+", "NEW"):
            if tokens[index] == "MASK":
                mask = tokens[index + 1]
                index += 2
                continue
            if tokens[index] == "(":
                point, index = read_point(tokens, index, where)
                if previous is not None:
                    x = previous[0] if point[0] == "*" else point[0]
                    y = previous[1] if point[1] == "*" else point[1]
                    point = [x, y] + point[2:]
                    ends = tuple(sorted((tuple(previous), tuple(point))))
                    shapes[("wire", status, layer, width, shape, mask, ends)] += 1
                    emitted = True
                elif "*" in point[:2]:
                    raise ParseError(f"{where}: a path starts at {point}")
                previous = point
                mask = ""
                continue
            via = tokens[index]
            index += 1
            if previous is None:
                raise ParseError(f"{where}: via {via} before any point")
            orient = ""
            if index < len(tokens) and tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            array = ""
            if index < len(tokens) and tokens[index] == "DO":
                array = " ".join(tokens[index:index + 7])
                index += 7
            shapes[("via", status, layer, shape, via, orient, array, mask, tuple(previous[:2]))] += 1
            emitted = True
            mask = ""
        if previous is None:
            raise ParseError(f"{where}: a path on {layer} with no point")
        if not emitted:
            shapes[("point", status, layer, width, shape, tuple(previous))] += 1
        return index


# netlist

def read_netlist(path, module):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    cells = collections.Counter()
    names = set()
    modules = []
    statement = []
    inside = False
    for token in tokens:
        if token == "endmodule":
            if not inside or statement:
                raise ParseError(f"{path}: endmodule where it does not close a module")
            inside = False
            continue
        if token != ";":
            statement.append(token)
            continue
        if not statement:
            raise ParseError(f"{path}: an empty statement")
        head = statement[0]
        if head == "module":
            if inside:
                raise ParseError(f"{path}: module {statement[1]} inside another")
            modules.append(statement[1])
            inside = True
        elif not inside:
            raise ParseError(f"{path}: a statement outside any module: {' '.join(statement[:8])!r}")
        elif head in DECLARATIONS:
            pass
        elif (len(statement) >= 4 and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", head) and statement[2] == "("
              and statement[-1] == ")" and balanced(statement[2:])):
            if modules[-1] == module:
                if statement[1] in names:
                    raise ParseError(f"{path}: instance {statement[1]} stands twice")
                names.add(statement[1])
                cells[head] += 1
        else:
            raise ParseError(f"{path}: unparsed statement {' '.join(statement[:8])!r}")
        statement = []
    if statement or inside:
        raise ParseError(f"{path}: the netlist ends inside a statement or module")
    if module not in modules:
        raise ParseError(f"{path}: no module {module}")
    if not cells:
        raise ParseError(f"{path}: no instance in module {module}")
    return cells


def balanced(tokens):
    depth = 0
    for token in tokens:
        depth += token == "("
        depth -= token == ")"
        if depth < 0:
            return False
    return depth == 0


# checks

class Report:
    def __init__(self, level):
        self.level = level
        self.failed = []
        self.passed = []

    def item(self, name, faults, figures):
        verdict = "FAIL" if faults else "PASS"
        print(f"{verdict} {self.level} {name}: {figures}")
        for fault in faults[:MAX_LISTED]:
            print(f"    {fault}")
        if len(faults) > MAX_LISTED:
            print(f"    and {len(faults) - MAX_LISTED} more")
        (self.failed if faults else self.passed).append(name)


def by_kind(masters, banned):
    counts = collections.Counter()
    for master, count in masters.items():
        kind = banned_kind(master, banned)
        if kind:
            counts[kind] += count
    return counts


def kind_figures(counts, kinds):
    return ", ".join(f"{kind} {counts[kind]:,}" for kind in kinds)


def check_banned(report, eco, frozen, netlist_cells, netlist, banned, physical):
    kinds = list(dict.fromkeys(kind for _, kind in banned))
    before = by_kind(frozen.masters, banned)
    layout = by_kind(eco.masters, banned)
    faults = []
    for kind in kinds:
        if layout[kind]:
            masters = sorted(master for master in eco.masters if banned_kind(master, banned) == kind)
            faults.append(f"{layout[kind]:,} {kind} instances in {eco.path}: " +
                          ", ".join(f"{master} {eco.masters[master]:,}" for master in masters))
    report.item("no banned instance in the layout", faults,
                f"{kind_figures(layout, kinds)} (0 expected) in {sum(eco.masters.values()):,} components; "
                f"the frozen layout held {sum(before.values()):,} ({kind_figures(before, kinds)})")

    listed = by_kind(netlist_cells, banned)
    faults = []
    for kind in kinds:
        if listed[kind]:
            masters = sorted(master for master in netlist_cells if banned_kind(master, banned) == kind)
            faults.append(f"{listed[kind]:,} {kind} instances in {netlist}: " +
                          ", ".join(f"{master} {netlist_cells[master]:,}" for master in masters))
    # the netlist must hold every instance of the layout but physical cells, or a line went unread
    in_layout = sum(count for master, count in eco.masters.items()
                    if not any(fnmatch.fnmatchcase(master, pattern) for pattern in physical))
    in_netlist = sum(count for master, count in netlist_cells.items()
                     if not any(fnmatch.fnmatchcase(master, pattern) for pattern in physical))
    if in_layout != in_netlist:
        faults.append(f"{netlist} lists {in_netlist:,} instances where the layout holds {in_layout:,} besides physical cells")
    report.item("no banned instance in the netlist", faults,
                f"{kind_figures(listed, kinds)} (0 expected) in {sum(netlist_cells.values()):,} instances, "
                f"{in_netlist:,} of them matched to the layout's")


def check_die(report, frozen, eco):
    faults = []
    if frozen.units != eco.units:
        faults.append(f"database units {eco.units}, frozen {frozen.units}")
    if frozen.die != eco.die:
        faults.append(f"die {eco.die}, frozen {frozen.die}")
    box = frozen.die
    report.item("die area", faults, " ".join(f"({frozen.microns(x)} {frozen.microns(y)})" for x, y in box) + " um")


def describe_pin(layout, pin):
    attributes, ports = pin
    words = []
    for port in ports:
        if port[0] != "shapes":
            continue
        places = [shape for shape in port[1] if shape[0] == "place"]
        place = places[0] if places else None
        for shape in port[1]:
            if shape[0] == "rect":
                x0, y0, x1, y1 = shape[3]
                if place:
                    box = transform(place, x0, y0, x1, y1)
                    x0, x1 = sorted((box[0], box[2]))
                    y0, y1 = sorted((box[1], box[3]))
                words.append(f"{shape[1]} ({layout.microns(x0)} {layout.microns(y0)}) ({layout.microns(x1)} {layout.microns(y1)})")
            elif shape[0] != "place":
                words.append(f"{shape[0]} {shape[1]}")
    return "; ".join(words[:3]) + ("; ..." if len(words) > 3 else "")


def transform(place, x0, y0, x1, y1):
    _, _, px, py, orient = place
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
            "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x),
            "FE": lambda x, y: (y, x)}[orient]
    ax, ay = turn(x0, y0)
    bx, by = turn(x1, y1)
    return (px + ax, py + ay, px + bx, py + by)


def check_pins(report, frozen, eco):
    faults = []
    for name in sorted(set(frozen.pins) - set(eco.pins)):
        faults.append(f"pin {name} is gone")
    for name in sorted(set(eco.pins) - set(frozen.pins)):
        faults.append(f"pin {name} is new")
    changed = 0
    for name in sorted(set(frozen.pins) & set(eco.pins)):
        if frozen.pins[name] != eco.pins[name]:
            changed += 1
            if frozen.pins[name][0] != eco.pins[name][0]:
                faults.append(f"pin {name}: {' '.join(map(' '.join, eco.pins[name][0]))}, "
                              f"frozen {' '.join(map(' '.join, frozen.pins[name][0]))}")
            else:
                faults.append(f"pin {name}: {describe_pin(eco, eco.pins[name])}, "
                              f"frozen {describe_pin(frozen, frozen.pins[name])}")
    shapes = sum(len(port[1]) for _, ports in frozen.pins.values() for port in ports if port[0] == "shapes")
    layers = collections.Counter(shape[1] for _, ports in frozen.pins.values() for port in ports
                                 if port[0] == "shapes" for shape in port[1] if shape[0] == "rect")
    report.item("pins", faults, f"{len(frozen.pins)} pins with {shapes:,} shapes and placements "
                                f"({', '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))}), "
                                f"{changed} changed, {len(set(frozen.pins) ^ set(eco.pins))} gone or new")


def check_macros(report, frozen, eco, patterns):
    faults = []
    for layout in (frozen, eco):
        unknown = sorted(master for master in layout.masters if not KIT_CELL.search(master)
                         and not any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns))
        for master in unknown:
            faults.append(f"{layout.path}: {layout.masters[master]} instances of {master}, neither a kit cell nor "
                          f"a macro of {' '.join(patterns)}")
    before = {name: entry for name, entry in frozen.components.items() if not KIT_CELL.search(entry[0])}
    after = {name: entry for name, entry in eco.components.items() if not KIT_CELL.search(entry[0])}
    if not before:
        faults.append(f"{frozen.path}: no macro of {' '.join(patterns)}")
    for name in sorted(set(before) - set(after)):
        faults.append(f"{name} ({before[name][0]}) is gone")
    for name in sorted(set(after) - set(before)):
        faults.append(f"{name} ({after[name][0]}) is new")
    for name in sorted(set(before) & set(after)):
        if before[name] != after[name]:
            faults.append(f"{name}: {place_text(eco, after[name])}, frozen {place_text(frozen, before[name])}")
    kinds = collections.Counter(master for master, _ in before.values())
    report.item("macro placement", faults, f"{len(before)} instances "
                                           f"({', '.join(f'{master} {count}' for master, count in sorted(kinds.items()))}), "
                                           f"{len(after)} in the ECO layout")


def place_text(layout, entry):
    master, place = entry
    if place is None or place[0] == "UNPLACED":
        return f"{master} unplaced"
    return f"{master} {place[0]} at ({layout.microns(place[1])} {layout.microns(place[2])}) {place[3]}"


def check_grid(report, frozen, eco):
    faults = []
    figures = []
    for net in sorted(set(frozen.special) | set(eco.special) | set(GRID_NETS)):
        if net not in frozen.special or net not in eco.special:
            faults.append(f"special net {net} only in " +
                          (eco.path if net in eco.special else frozen.path if net in frozen.special else "neither"))
            continue
        header_before, shapes_before = frozen.special[net]
        header_after, shapes_after = eco.special[net]
        if header_before != header_after:
            faults.append(f"{net}: connections and use {header_after}, frozen {header_before}")
        if not shapes_before:
            faults.append(f"{net}: no shape in {frozen.path}")
        gone = shapes_before - shapes_after
        new = shapes_after - shapes_before
        for shape in sorted(gone)[:4]:
            faults.append(f"{net}: {shape_text(frozen, shape)} is gone")
        for shape in sorted(new)[:4]:
            faults.append(f"{net}: {shape_text(eco, shape)} is new")
        if gone or new:
            faults.append(f"{net}: {sum(gone.values()):,} shapes gone and {sum(new.values()):,} new")
        kinds = collections.Counter()
        for shape, count in shapes_before.items():
            kinds[f"{shape[4]} wires" if shape[0] == "wire" else f"{shape[3]} vias" if shape[0] == "via" else shape[0]] += count
        figures.append(f"{net} {sum(shapes_before.values()):,} shapes (" +
                       ", ".join(f"{kind.lower()} {count:,}" for kind, count in sorted(kinds.items())) + ")")
        # a via of the grid keeps its definition
        for shape in shapes_before:
            if shape[0] == "via":
                via = shape[4]
                if frozen.vias.get(via) != eco.vias.get(via):
                    faults.append(f"{net}: via {via} is defined as {eco.vias.get(via)!r}, frozen {frozen.vias.get(via)!r}")
    report.item("power grid", sorted(set(faults), key=faults.index), "; ".join(figures) + ", the same sets expected")


def shape_text(layout, shape):
    if shape[0] == "wire":
        (x0, y0, *_), (x1, y1, *_) = shape[6]
        return (f"{shape[4].lower()} {shape[2]} width {layout.microns(int(shape[3]))} from "
                f"({layout.microns(int(x0))} {layout.microns(int(y0))}) to ({layout.microns(int(x1))} {layout.microns(int(y1))})")
    if shape[0] == "via":
        x, y = shape[8]
        return f"{shape[3].lower()} via {shape[4]} at ({layout.microns(int(x))} {layout.microns(int(y))})"
    return " ".join(map(str, shape))


def main():
    parser = argparse.ArgumentParser(description="Check one level of the kit update's ECO against its frozen layout: "
                                                 "no banned instance, and the die, pins, macros and power grid unchanged.")
    parser.add_argument("--level", required=True, help="the name that the report gives the level")
    parser.add_argument("--module", required=True, help="the level's module in the netlist")
    parser.add_argument("--frozen", required=True, help="DEF of the frozen final layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO's final layout")
    parser.add_argument("--netlist", required=True, help="the ECO's final netlist")
    parser.add_argument("--dont-use", required=True, help="the kit update's dont-use list")
    parser.add_argument("--macros", nargs="+", required=True, help="masters of the level's macros")
    parser.add_argument("--physical", nargs="+", required=True, help="cells that a layout holds and a netlist need not")
    args = parser.parse_args()

    report = Report(args.level)
    try:
        banned = read_banned(args.dont_use)
        macro = lambda master: not KIT_CELL.search(master)
        frozen = Layout(args.frozen, macro)
        eco = Layout(args.eco, macro)
        cells = read_netlist(args.netlist, args.module)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"FAIL {args.level} inputs not read: {error}")
        print(f"check-kit-eco {args.level}: FAIL")
        return 1
    print(f"{args.level}: ECO {args.eco} against frozen {args.frozen}, {len(banned)} banned cell types")
    check_banned(report, eco, frozen, cells, args.netlist, banned, args.physical)
    check_die(report, frozen, eco)
    check_pins(report, frozen, eco)
    check_macros(report, frozen, eco, args.macros)
    check_grid(report, frozen, eco)
    if report.failed:
        print(f"check-kit-eco {args.level}: FAIL, {len(report.passed)} passed, {len(report.failed)} failed: "
              f"{', '.join(report.failed)}")
        return 1
    print(f"check-kit-eco {args.level}: PASS, all {len(report.passed)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
