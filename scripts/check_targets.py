import argparse
import collections
import fnmatch
import glob
import os
import re
import sys

from cell_counts import KIT_CELL, read_cells
from check_flat import TIMEOUT_STATUS, last_error, read_status
from check_floorplan import LANE_UTILIZATION, Def, Library, Report, check_utilization, statements
from check_floorplan_top import CHANNEL_LIMIT, COLUMNS, KEEPOUT_SHARE, LANES, lef_size
from def_shapes import overlaps

LANE_MASTER = "lpm_lane"
ROTATED = ("E", "W", "FE", "FW")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
PATH_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
PORT_LINE = re.compile(r"(?:(clk_\w+) )?port registers (\d+), farthest (\S+) at ([-+][\d.]+) from the mean, limit ([\d.]+)")
TREE_LINE = re.compile(r"(?:(clk_\w+) )?registers (\d+), arrival (-?[\d.]+) to (-?[\d.]+), mean (-?[\d.]+)")
MACRO_LINE = re.compile(r"macros (\d+), farthest (\S+) at ([-+][\d.]+) from the mean")
SLEW_LINE = re.compile(r"clock pin slew at most ([\d.]+) at (\S+)")


class Level:
    """Prefixes each check's name with its level."""

    def __init__(self, report, level):
        self.report = report
        self.level = level

    def check(self, name, faults, detail=""):
        self.report.check(f"{self.level} {name}", faults, detail)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# cell counts of the final netlist

def check_slvt(report, netlist, masters, physical, limit):
    cells = read_cells(netlist)
    if not cells:
        raise ValueError(f"{netlist}: no cell instances found")
    faults = []
    # the netlist must hold every instance of the layout that is not a physical cell, or a line went unread
    layout = sum(count for master, count in masters.items() if not matches(master, physical))
    listed = sum(count for name, count in cells.items() if not matches(name, physical))
    if listed != layout:
        faults.append(f"{netlist} lists {listed} instances where the layout holds {layout} besides physical cells")
    standard = {name: count for name, count in cells.items() if KIT_CELL.match(name) and not matches(name, physical)}
    total = sum(standard.values())
    slvt = sum(count for name, count in standard.items() if KIT_CELL.match(name).group("vt") == "SL")
    if total == 0:
        faults.append(f"{netlist} holds no standard cell")
        report.check("SLVT share", faults)
        return
    share = 100.0 * slvt / total
    if share > limit:
        faults.append(f"SLVT cells are {share:.1f}% of {total} standard cells, over {limit:g}%")
    report.check("SLVT share", faults, f"{slvt} of {total} standard cells, {share:.1f}%, limit {limit:g}%")


# lane utilization

def check_lane_utilization(report, floorplan_def, final_def, library, fill):
    check_utilization(report, floorplan_def, library, LANE_UTILIZATION)
    core = final_def.core(library)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / final_def.units ** 2
    used = 0.0
    for master, *_rest in final_def.components.values():
        if not matches(master, fill):
            width, height = library.size(master)
            used += width * height
    if core_area <= 0 or used <= 0:
        report.check("final utilization", [f"no cell area over a core of {core_area:.0f} um2"])
        return
    print(f"FIGURE lane final utilization: {used / core_area:.2%} of {core_area:.0f} um2, cells, taps and macros without fill")


# the final top layout, read as a stream since it holds every route

def lef_layers_and_vias(lef_folder, units):
    widths = {}
    vias = {}
    for path in sorted(glob.glob(os.path.join(lef_folder, "*.lef"))):
        layer = None
        routing = False
        via = None
        box = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    break
                if words[0] == "LAYER" and len(words) == 2 and via is None:
                    layer, routing = words[1], False
                elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                    routing = True
                elif words[0] == "WIDTH" and layer and routing and layer not in widths and re.match(r"WIDTH [\d.]+ ;", line.strip()):
                    widths[layer] = round(float(words[1]) * units)
                elif words[0] == "VIA" and len(words) in (2, 3) and not re.match(r"-?[\d.]+$", words[1]):
                    via, box = words[1], None
                    layer = None
                elif via and words[0] == "RECT":
                    x0, y0, x1, y1 = (round(float(value) * units) for value in words[1:5])
                    rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                    box = rect if box is None else (min(box[0], rect[0]), min(box[1], rect[1]),
                                                    max(box[2], rect[2]), max(box[3], rect[3]))
                elif via and words[:2] == ["END", via]:
                    if box is None:
                        raise ValueError(f"{path}: via {via} has no shape")
                    vias[via] = box
                    via = None
    if not widths:
        raise ValueError(f"no routing layer widths in {lef_folder}")
    return widths, vias


def def_via_box(statement):
    """The box around every layer of a via from the DEF's VIAS section."""
    name = statement.split()[1]
    if re.search(r"\+ (ORIGIN|OFFSET|PATTERN|POLYGON)", statement):
        raise ValueError(f"via {name} not read: {statement[:80]}")
    rects = re.findall(r"\+ RECT \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    if rects:
        values = [[int(value) for value in rect] for rect in rects]
        return name, (min(min(v[0], v[2]) for v in values), min(min(v[1], v[3]) for v in values),
                      max(max(v[0], v[2]) for v in values), max(max(v[1], v[3]) for v in values))
    rule = {}
    for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2)):
        match = re.search(rf"\+ {key}((?: -?\d+){{{count}}})", statement)
        if not match:
            raise ValueError(f"via {name} has no {key}: {statement[:80]}")
        rule[key] = [int(value) for value in match.group(1).split()]
    cut_x, cut_y = rule["CUTSIZE"]
    space_x, space_y = rule["CUTSPACING"]
    rows, columns = rule["ROWCOL"]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
    half_x = width / 2 + max(bottom_x, top_x)
    half_y = height / 2 + max(bottom_y, top_y)
    return name, (-half_x, -half_y, half_x, half_y)


class RoutedTop:
    """Reads a routed top's DEF once: the masters, the lanes' places, and every shape that overlaps one box."""

    def __init__(self, path, library, lane_size, lef_folder, box_of_die):
        self.path = path
        self.masters = collections.Counter()
        self.lanes = {}
        self.intruders = collections.defaultdict(list)
        self.counted = collections.Counter()
        self.units = None
        self.die = None
        self.box = None
        self.library = library
        self.lane_size = lane_size
        self.widths = {}
        self.vias = {}
        sections = {"VIAS": self.read_via, "NONDEFAULTRULES": None, "COMPONENTS": self.read_component,
                    "PINS": self.read_pin, "SPECIALNETS": lambda statement: self.read_routes(statement, special=True),
                    "NETS": lambda statement: self.read_routes(statement, special=False)}
        seen = set()
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = int(re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", line.strip()).group(1))
                    self.widths, self.vias = lef_layers_and_vias(lef_folder, self.units)
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise ValueError(f"{path}: a die that is no rectangle: {line.strip()}")
                    self.die = tuple(numbers)
                    self.box = box_of_die(self.die)
                elif words[0] in sections and len(words) == 3 and words[2] == ";":
                    if self.box is None or self.units is None:
                        raise ValueError(f"{path}: {words[0]} ahead of the units and the die area")
                    seen.add(words[0])
                    reader = sections[words[0]]
                    body = self.section(handle, words[0])
                    if words[0] == "NONDEFAULTRULES":
                        self.read_rules(body)
                        continue
                    for statement in statements(body):
                        reader(statement)
        missing = [name for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") if name not in seen]
        if missing:
            raise ValueError(f"{path}: no {', '.join(missing)} section")

    @staticmethod
    def section(handle, name):
        for line in handle:
            if line.strip() == f"END {name}":
                return
            yield line
        raise ValueError(f"no END {name}")

    def inside(self, box):
        return overlaps(box, self.box)

    def read_rules(self, body):
        # wires of a rule wider than the default are measured at their widest
        for line in body:
            match = re.search(r"\+ LAYER (\S+) WIDTH (\d+)", line)
            if match and match.group(1) in self.widths:
                self.widths[match.group(1)] = max(self.widths[match.group(1)], int(match.group(2)))

    def read_via(self, statement):
        name, box = def_via_box(statement)
        self.vias[name] = box

    def read_component(self, statement):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            raise ValueError(f"{self.path}: component not read: {statement[:80]}")
        name, master, _, x, y, orient = match.groups()
        x, y = int(x), int(y)
        self.masters[master] += 1
        self.counted["cells"] += 1
        if master == LANE_MASTER:
            width, height = self.lane_size
            self.lanes[name.replace("\\", "")] = (x, y, orient)
        else:
            width, height = self.library.size(master)
        width, height = round(width * self.units), round(height * self.units)
        if orient in ROTATED:
            width, height = height, width
        if self.inside((x, y, x + width, y + height)):
            self.intruders["cells"].append(f"{name} ({master})")

    def read_pin(self, statement):
        name = statement.split()[1]
        supply = re.search(r"\+ USE (POWER|GROUND)", statement)
        for port in statement.split("+ PORT")[1:] or [statement]:
            if "POLYGON" in port:
                raise ValueError(f"{self.path}: pin {name} has a polygon")
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place or place.group(3) != "N":
                raise ValueError(f"{self.path}: pin {name} has an unplaced or turned port")
            x, y = int(place.group(1)), int(place.group(2))
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if len(shapes) != port.count("+ LAYER"):
                raise ValueError(f"{self.path}: a shape of pin {name} not read")
            for layer, x0, y0, x1, y1 in shapes:
                self.counted["supply shapes" if supply else "pin shapes"] += 1
                if self.inside((x + int(x0), y + int(y0), x + int(x1), y + int(y1))):
                    self.intruders["supply pins" if supply else "signal pins"].append(f"{name} on {layer}")

    def read_routes(self, statement, special):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        net = tokens[1]
        kind = "supply" if special else "signal"
        index = 2
        routing = False
        layer = None
        width = 0
        previous = None
        wired = False
        while index < len(tokens):
            token = tokens[index]
            if token == ";":
                break
            if token == "+":
                option = tokens[index + 1]
                if option in PATH_STARTS:
                    routing = True
                    index += 2
                    layer, width, previous, index = self.start_path(tokens, index, special)
                    wired = False
                elif routing and option in ("SHAPE", "MASK", "STYLE"):
                    index += 3
                else:
                    routing = False
                    index += 2
                continue
            if not routing:
                if token == "NEW":
                    raise ValueError(f"{self.path}: a path of {net} ahead of its routing")
                index += 1
                continue
            if token == "NEW":
                layer, width, previous, index = self.start_path(tokens, index + 1, special)
                wired = False
            elif token == "(":
                point, index = self.read_point(tokens, index, previous)
                if previous is not None and wired:
                    self.add_wire(net, kind, layer, width, previous, point, special)
                previous = point
                wired = True
            elif token == "RECT":
                if previous is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise ValueError(f"{self.path}: a patch of {net} not read")
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
                self.counted[f"{kind} shapes"] += 1
                if self.inside((previous[0] + dx0, previous[1] + dy0, previous[0] + dx1, previous[1] + dy1)):
                    self.intruders[f"{kind} routes"].append(f"{net} patch on {layer}")
                index += 7
            elif token == "VIRTUAL":
                previous, index = self.read_point(tokens, index + 1, previous)
                wired = False
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token == "TAPER":
                index += 1
            elif token in self.vias:
                box = self.vias[token]
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTS:
                    if tokens[index] in ROTATED:
                        box = (box[1], box[0], box[3], box[2])
                    index += 1
                if previous is None:
                    raise ValueError(f"{self.path}: via {token} of {net} has no point")
                self.counted[f"{kind} shapes"] += 1
                if self.inside((previous[0] + box[0], previous[1] + box[1], previous[0] + box[2], previous[1] + box[3])):
                    self.intruders[f"{kind} routes"].append(f"{net} via {token}")
                # the path goes on above or below the via, so its width is no longer known
                layer = None
            else:
                raise ValueError(f"{self.path}: routing of {net} not read at {token!r}")

    def start_path(self, tokens, index, special):
        layer = tokens[index]
        index += 1
        width = None
        if special:
            if not re.fullmatch(r"\d+", tokens[index]):
                raise ValueError(f"{self.path}: a special path on {layer} has no width")
            width = int(tokens[index])
            index += 1
        elif layer not in self.widths:
            raise ValueError(f"{self.path}: a route on {layer}, which is no routing layer")
        return layer, width, None, index

    @staticmethod
    def read_point(tokens, index, previous):
        end = tokens.index(")", index)
        values = tokens[index + 1:end]
        if len(values) not in (2, 3):
            raise ValueError(f"a point not read: {' '.join(tokens[index:end + 1])}")
        if "*" in values[:2] and previous is None:
            raise ValueError("a point repeats a coordinate before any was given")
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) == 3 else None
        return (x, y, extension), end + 1

    def add_wire(self, net, kind, layer, width, start, end, special):
        x0, x1 = sorted((start[0], end[0]))
        y0, y1 = sorted((start[1], end[1]))
        if special:
            # special wires end flush at their points
            half = width / 2
            box = (x0 - half, y0, x1 + half, y1) if x0 == x1 else (x0, y0 - half, x1, y1 + half)
        else:
            half = (self.widths[layer] if layer else max(self.widths.values())) / 2
            reach = max([half] + [point[2] for point in (start, end) if point[2] is not None])
            box = (x0 - reach, y0 - reach, x1 + reach, y1 + reach)
        self.counted[f"{kind} shapes"] += 1
        if self.inside(box):
            self.intruders[f"{kind} routes"].append(f"{net} on {layer or 'a via layer'}")


def keepout_of(die):
    side = round((die[3] - die[1]) * KEEPOUT_SHARE)
    return (die[2] - side, die[3] - side, die[2], die[3])


def check_channels(report, layout):
    faults = []
    lane_width, lane_height = (round(value * layout.units) for value in layout.lane_size)
    places = [layout.lanes.get(f"u_lane{lane}") for lane in range(LANES)]
    missing = [f"u_lane{lane}" for lane, place in enumerate(places) if place is None]
    if missing or len(layout.lanes) != LANES:
        faults.append(f"{len(layout.lanes)} lanes found, {' '.join(missing) or 'none'} missing")
        report.check("lane channels", faults)
        return
    turned = [f"u_lane{lane}" for lane, place in enumerate(places) if place[2] != "N"]
    if turned:
        faults.append(f"{' '.join(turned)} turned")
    lefts = sorted({x for x, _, _ in places})
    bottoms = sorted({y for _, y, _ in places})
    if len(lefts) != COLUMNS or len(bottoms) != LANES // COLUMNS:
        faults.append(f"lanes stand in {len(lefts)} columns and {len(bottoms)} rows")
        report.check("lane channels", faults)
        return
    scale = layout.units
    columns = [(lefts[index + 1] - lefts[index] - lane_width) / scale for index in range(COLUMNS - 1)]
    rows = [(bottoms[index + 1] - bottoms[index] - lane_height) / scale for index in range(len(bottoms) - 1)]
    south = (bottoms[0] - layout.die[1]) / scale
    for name, widths in (("between columns", columns), ("between rows", rows), ("south of row 0", [south])):
        for width in widths:
            if not 0 < width <= CHANNEL_LIMIT:
                faults.append(f"a channel {name} of {width:.3f} um, outside 0 to {CHANNEL_LIMIT:g} um")
    detail = (f"between columns {' '.join(f'{w:.3f}' for w in columns)}, between rows {' '.join(f'{w:.3f}' for w in rows)}, "
              f"south of row 0 {south:.3f} um, limit {CHANNEL_LIMIT:g} um")
    report.check("lane channels", faults, detail)


def check_keepout(report, layout):
    faults = []
    x0, y0, x1, y1 = (value / layout.units for value in layout.box)
    for kind, names in sorted(layout.intruders.items()):
        shown = ", ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")
        faults.append(f"{len(names)} {kind} in the keep-out: {shown}")
    counted = ", ".join(f"{count} {kind}" for kind, count in sorted(layout.counted.items()))
    report.check("keep-out", faults, f"{x1 - x0:.3f} um square from ({x0:.3f}, {y0:.3f}) holds nothing of {counted}")


# clock trees of the final databases, measured by the flow's own clock script

def read_clock_report(path, level):
    trees = {}
    ports = {}
    macros = None
    slew = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            port = PORT_LINE.fullmatch(line)
            tree = TREE_LINE.fullmatch(line)
            macro = MACRO_LINE.fullmatch(line)
            pin_slew = SLEW_LINE.fullmatch(line)
            if port:
                ports[port.group(1) or "clk_core"] = (port.group(3), float(port.group(4)), float(port.group(5)))
            elif tree:
                trees[tree.group(1) or "clk_core"] = (float(tree.group(3)), float(tree.group(4)), float(tree.group(5)))
            elif macro:
                macros = (macro.group(2), float(macro.group(3)))
            elif pin_slew:
                slew = float(pin_slew.group(1))
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
    clocks = ["clk_core", "clk_mgmt"] if level == "top" else ["clk_core"]
    missing = [f"{clock} tree" for clock in clocks if clock not in trees] + \
        [f"{clock} port registers" for clock in clocks if clock not in ports]
    if level == "lane" and macros is None:
        missing.append("macros")
    if slew is None:
        missing.append("clock pin slew")
    if missing:
        raise ValueError(f"{path}: no line for {', '.join(missing)}")
    return trees, ports, macros, slew


def check_clocks(report, folder, level, corners):
    for corner in corners:
        faults = []
        log = os.path.join(folder, f"clocks_{corner}.log")
        try:
            status = read_status(os.path.join(folder, f"clocks_{corner}.status"))
        except ValueError as error:
            report.check(f"clocks {corner}", [str(error)])
            continue
        if status == TIMEOUT_STATUS:
            faults.append(f"the session timed out, see {log}")
        elif status != 0:
            faults.append(f"the session ended with exit {status}: {last_error(log)}")
        try:
            trees, ports, macros, slew = read_clock_report(os.path.join(folder, f"clocks_{corner}.rpt"), level)
        except (OSError, ValueError) as error:
            faults.append(str(error))
            report.check(f"clocks {corner}", faults)
            continue
        parts = []
        for clock, (low, high, mean) in trees.items():
            name, gap, limit = ports[clock]
            if abs(gap) > limit:
                faults.append(f"{name} is clocked {gap:+.1f} ps from the mean of {clock}, over {limit:g} ps")
            parts.append(f"{clock} insertion {mean:.1f} ({low:.1f} to {high:.1f}), port registers within {abs(gap):.1f} of {limit:g}")
        if macros:
            name, gap = macros
            limit = ports["clk_core"][2]
            if abs(gap) > limit:
                faults.append(f"{name} is clocked {gap:+.1f} ps from the registers' mean, over {limit:g} ps")
            parts.append(f"macros within {abs(gap):.1f}")
        parts.append(f"slew {slew:.1f}")
        report.check(f"clocks {corner}", faults, ", ".join(parts) + " ps")


# a clock slew limit of the constraints

def clock_slew_limits(folder):
    found = []
    for path in sorted(glob.glob(os.path.join(folder, "**", "*.sdc"), recursive=True)):
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if re.match(r"\s*set_max_transition\b.*-clock_path", line):
                    found.append(f"{path}:{number}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Hold the final layouts of both levels to the targets that sign-off does not measure.")
    parser.add_argument("--lane-floorplan", required=True, help="DEF of the lane's floorplan")
    parser.add_argument("--lane-def", required=True, help="DEF of the lane's final layout")
    parser.add_argument("--lane-netlist", required=True, help="the lane's final netlist")
    parser.add_argument("--top-def", required=True, help="DEF of the top's final layout")
    parser.add_argument("--top-netlist", required=True, help="the top's final netlist")
    parser.add_argument("--lane-lef", required=True, help="the lane's abstract that the top was laid out with")
    parser.add_argument("--clocks", required=True, help="folder with lane/ and top/ clock reports and exit statuses")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--max-slvt", type=float, required=True, help="largest SLVT share of a level's standard cells, in percent")
    parser.add_argument("--physical", nargs="+", required=True, help="cells that no SLVT share counts")
    parser.add_argument("--fill", nargs="+", required=True, help="cells that no utilization counts")
    parser.add_argument("--constraints", required=True, help="folder of every level's SDC files")
    parser.add_argument("--inputs", nargs="+", default=[], help="databases and wires that the clock sessions read")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef"))
    args = parser.parse_args()

    report = Report()
    for path in args.inputs:
        if not os.path.isfile(path):
            report.check("inputs", [f"missing input {path}"])
    try:
        library = Library(args.lef)
    except (OSError, ValueError) as error:
        report.check("kit views read", [str(error)])
        library = None

    if library:
        lane = Level(report, "lane")
        try:
            final = Def(args.lane_def)
            masters = collections.Counter(entry[0] for entry in final.components.values())
            check_slvt(lane, args.lane_netlist, masters, args.physical, args.max_slvt)
            check_lane_utilization(lane, Def(args.lane_floorplan), final, library, args.fill)
        except (OSError, ValueError) as error:
            lane.check("inputs read", [str(error)])

        top = Level(report, "top")
        try:
            layout = RoutedTop(args.top_def, library, lef_size(args.lane_lef, LANE_MASTER), args.lef, keepout_of)
            check_slvt(top, args.top_netlist, layout.masters, args.physical, args.max_slvt)
            check_channels(top, layout)
            check_keepout(top, layout)
        except (OSError, ValueError) as error:
            top.check("inputs read", [str(error)])

    for level in ("lane", "top"):
        check_clocks(Level(report, level), os.path.join(args.clocks, level), level, args.corners)

    limits = clock_slew_limits(args.constraints)
    if limits:
        report.check("clock slew limit", [f"{place} limits the clock slew, which no check here measures" for place in limits])
    else:
        print(f"NOTE no SDC under {args.constraints} sets set_max_transition -clock_path, so no clock slew limit is held here")

    print(f"check-targets: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
