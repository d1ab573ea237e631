import argparse
import glob
import os
import re
import subprocess
import sys

LANE_UTILIZATION = 0.54
# rounding the outline to rows and sites and estimating the taps move the start value by under
# 0.3 points, so half a point is allowed
UTILIZATION_TOLERANCE = 0.005
LANE_CHAINS = 2
CHAIN_LIMIT = 2000
LANE_TOP_LAYER = "M6"
SUPPLY_PIN_LAYER = "M6"

LANE_PIN_EDGES = [
    ("west", r"clk_core|rst_sync_n|ing_.*"),
    ("east", r"coef_.*|ctl_.*|prof_.*"),
    ("south", r"scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]"),
]

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} faults")
            for fault in faults[:20]:
                print(f"    {fault}")
            if len(faults) > 20:
                print(f"    and {len(faults) - 20} more")
        else:
            self.passed += 1
            print(f"PASS {name}" + (f": {detail}" if detail else ""))


def unescape(name):
    return name.replace("\\", "")


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise ValueError(f"unterminated statement: {' '.join(text)[:80]}")


class Def:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.drivers = None
        sections = {}
        current = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                head = stripped.split(" ", 1)[0]
                if current:
                    if stripped == f"END {current}":
                        current = None
                    else:
                        sections[current].append(line)
                    continue
                if head in ("COMPONENTS", "PINS", "NETS"):
                    current = head
                    sections[head] = []
                elif head == "UNITS":
                    self.units = int(re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", stripped).group(1))
                elif head == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    if len(numbers) != 4:
                        raise ValueError(f"{path}: a die that is no rectangle: {stripped}")
                    self.die = tuple(numbers)
                elif head == "ROW":
                    match = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", stripped)
                    if not match:
                        raise ValueError(f"{path}: row not read: {stripped}")
                    self.rows.append(match.groups())
        for needed in ("COMPONENTS", "PINS", "NETS"):
            if needed not in sections:
                raise ValueError(f"{path}: no {needed} section")
        if self.units is None or self.die is None or not self.rows:
            raise ValueError(f"{path}: units, die area or rows missing")
        for statement in statements(sections["COMPONENTS"]):
            self.read_component(statement)
        for statement in statements(sections["PINS"]):
            self.read_pin(statement)
        for statement in statements(sections["NETS"]):
            self.read_net(statement)

    def read_component(self, statement):
        match = re.match(r"- (\S+) (\S+)\s*(.*);$", statement)
        if not match:
            raise ValueError(f"{self.path}: component not read: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            self.components[unescape(name)] = (master, status, int(x), int(y), orient)
        elif "+ PLACED" in rest or "+ FIXED" in rest:
            raise ValueError(f"{self.path}: component place not read: {statement[:80]}")
        else:
            self.components[unescape(name)] = (master, "UNPLACED", 0, 0, "N")

    def read_pin(self, statement):
        name = re.match(r"- (\S+) ", statement)
        if not name:
            raise ValueError(f"{self.path}: pin not read: {statement[:80]}")
        use = re.search(r"\+ USE (\S+)", statement)
        shapes = []
        # one PORT after another, each with its layers and a place
        for port in statement.split("+ PORT")[1:] or [statement]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                raise ValueError(f"{self.path}: pin {name.group(1)} has an unplaced port")
            x, y = int(place.group(1)), int(place.group(2))
            if place.group(3) != "N":
                raise ValueError(f"{self.path}: pin {name.group(1)} is turned {place.group(3)}")
            for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
        if not shapes:
            raise ValueError(f"{self.path}: pin {name.group(1)} has no shape")
        self.pins[name.group(1)] = (use.group(1) if use else "SIGNAL", shapes)

    def read_net(self, statement):
        match = re.match(r"- (\S+) (.*);$", statement)
        if not match:
            raise ValueError(f"{self.path}: net not read: {statement[:80]}")
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
        self.nets[unescape(match.group(1))] = connections

    def core(self, library):
        # the box around the rows, as the database takes the core
        boxes = []
        for _, site, x, y, _, count_x, count_y, step_x, step_y in self.rows:
            width, height = (round(value * self.units) for value in library.site(site))
            right = int(x) + (int(count_x) - 1) * int(step_x) + width
            top = int(y) + (int(count_y) - 1) * int(step_y) + height
            boxes.append((int(x), int(y), right, top))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


class Library:
    def __init__(self, lef_folder):
        self.sizes = {}
        self.sites = {}
        self.classes = {}
        self.layers = []
        self.grid = None
        files = sorted(glob.glob(os.path.join(lef_folder, "*.lef")))
        if not files:
            raise ValueError(f"no LEF files in {lef_folder}")
        for path in files:
            macro = None
            layer = None
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MANUFACTURINGGRID":
                        self.grid = float(words[1])
                    elif words[0] == "LAYER" and macro is None and len(words) == 2:
                        layer = words[1]
                    elif words[0] == "TYPE" and layer and words[1] == "ROUTING" and layer not in self.layers:
                        self.layers.append(layer)
                    elif words[0] in ("MACRO", "SITE") and len(words) == 2:
                        macro = words[1]
                        layer = None
                        target = self.sizes if words[0] == "MACRO" else self.sites
                    elif macro and words[0] == "CLASS":
                        self.classes[macro] = " ".join(words[1:]).rstrip(" ;")
                    elif macro and words[0] == "SIZE":
                        target[macro] = (float(words[1]), float(words[3]))
                    elif macro and words[:2] == ["END", macro]:
                        macro = None

    def size(self, master):
        if master not in self.sizes:
            raise ValueError(f"no LEF size for {master}")
        return self.sizes[master]

    def site(self, name):
        if name not in self.sites:
            raise ValueError(f"no LEF site {name}")
        return self.sites[name]

    def is_block(self, master):
        return self.classes.get(master, "").startswith("BLOCK")


def footprint(design, library, name):
    master, _, x, y, orient = design.components[name]
    width, height = library.size(master)
    width, height = round(width * design.units), round(height * design.units)
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


def read_settings(path):
    script = f'source {{{os.path.abspath(path)}}}\nforeach name [lsort [info vars]] {{ if {{![array exists $name]}} {{ puts "$name\\t[set $name]" }} }}\n'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise ValueError(f"settings {path} not read: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 5:
                chains.append({"in": words[2], "out": words[3], "length": int(words[4]), "flops": []})
            elif len(words) == 3 and words[0].isdigit() and chains:
                chain = chains[-1]
                if int(words[0]) != len(chain["flops"]) or int(words[2]) != int(words[0]) % 2:
                    raise ValueError(f"{path}:{number}: position or inversion out of order")
                chain["flops"].append(words[1])
            else:
                raise ValueError(f"{path}:{number}: line not read: {line.strip()}")
    return chains


def check_utilization(report, design, library, target):
    core = design.core(library)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / design.units ** 2
    used = 0.0
    for name, (master, *_rest) in design.components.items():
        width, height = library.size(master)
        used += width * height
    utilization = used / core_area
    faults = []
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        faults.append(f"{utilization:.2%} of the core, against {target:.0%} +- {UTILIZATION_TOLERANCE:.1%}")
    report.check("floorplan utilization", faults, f"{utilization:.2%} of {core_area:.0f} um2")


def check_macros(report, design, library):
    grid = round(library.grid * design.units)
    faults = []
    blocks = [name for name, entry in design.components.items() if library.is_block(entry[0])]
    boxes = {}
    for name in blocks:
        master, status, x, y, orient = design.components[name]
        box = footprint(design, library, name)
        boxes[name] = box
        if status == "UNPLACED":
            faults.append(f"{name} is not placed")
        if orient not in ("N", "FN"):
            faults.append(f"{name} is turned {ORIENTATIONS.get(orient, orient)}")
        if not inside(box, design.die):
            faults.append(f"{name} reaches outside the die")
        if x % grid or y % grid:
            faults.append(f"{name} is off the manufacturing grid")
    for index, name in enumerate(blocks):
        for other in blocks[index + 1:]:
            a, b = boxes[name], boxes[other]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                faults.append(f"{name} overlaps {other}")
    report.check("macros", faults, f"{len(blocks)} unrotated, inside the die, on the grid")
    return boxes


def check_buffer_pairs(report, design, library, boxes):
    # flush with the north core edge to within an M4 pitch, each MY macro facing an R0 macro across a column
    core = design.core(library)
    pitch = round(0.048 * design.units)
    faults = []
    buffers = sorted((boxes[name][0], name) for name in boxes if design.components[name][0] == "fakeram_256x64")
    if len(buffers) != 4:
        faults.append(f"{len(buffers)} buffer SRAMs, not 4")
    for _, name in buffers:
        if core[3] - boxes[name][3] >= pitch:
            faults.append(f"{name} stands {(core[3] - boxes[name][3]) / design.units:.3f} um below the north core edge")
    for (_, left), (_, right) in zip(buffers[0::2], buffers[1::2]):
        if design.components[left][4] != "FN" or design.components[right][4] != "N":
            faults.append(f"{left} and {right} are not an MY and R0 pair")
        elif boxes[right][0] <= boxes[left][2]:
            faults.append(f"{left} and {right} leave no register column between their pins")
    report.check("buffer SRAM pairs", faults)


def check_cells_in_core(report, design, library):
    core = design.core(library)
    faults = []
    for name, (master, status, *_rest) in design.components.items():
        if library.is_block(master):
            continue
        if status == "UNPLACED":
            faults.append(f"{name} is not placed")
        elif not inside(footprint(design, library, name), core):
            faults.append(f"{name} lies outside the core")
    report.check("cells inside the core", faults)


def pin_edge(design, shapes):
    x0 = min(shape[1] for shape in shapes)
    y0 = min(shape[2] for shape in shapes)
    x1 = max(shape[3] for shape in shapes)
    y1 = max(shape[4] for shape in shapes)
    edges = []
    if x0 <= design.die[0]:
        edges.append("west")
    if x1 >= design.die[2]:
        edges.append("east")
    if y0 <= design.die[1]:
        edges.append("south")
    if y1 >= design.die[3]:
        edges.append("north")
    return edges


def check_pins(report, design, library, rules, top_layer):
    allowed = library.layers[: library.layers.index(top_layer) + 1]
    faults = []
    supplies = 0
    for name, (use, shapes) in sorted(design.pins.items()):
        layers = {shape[0] for shape in shapes}
        if use in ("POWER", "GROUND"):
            supplies += 1
            if layers != {SUPPLY_PIN_LAYER}:
                faults.append(f"supply pin {name} on {sorted(layers)}, not {SUPPLY_PIN_LAYER}")
            continue
        if not layers <= set(allowed):
            faults.append(f"{name} on {sorted(layers)}, above {top_layer}")
        wanted = [edge for edge, pattern in rules if re.fullmatch(pattern, name)]
        if len(wanted) != 1:
            faults.append(f"{name} has {len(wanted)} edges in the specification")
            continue
        edges = pin_edge(design, shapes)
        if edges != wanted:
            faults.append(f"{name} on the {' and '.join(edges) or 'inside'} edge, not {wanted[0]}")
    if supplies < 2:
        faults.append(f"{supplies} supply pins")
    report.check("pin edges and layers", faults, f"{len(design.pins)} pins")


def check_settings(report, settings, library, top_layer, chains):
    faults = []
    for name in ("min_routing_layer", "max_routing_layer", "supply_pin_layer", "utilization", "scan_chains", "scan_max_length"):
        if name not in settings:
            faults.append(f"no setting {name}")
    if not faults:
        layers = library.layers
        low, high = settings["min_routing_layer"], settings["max_routing_layer"]
        if low not in layers or high not in layers or layers.index(low) > layers.index(high):
            faults.append(f"routing layers {low} to {high} are no range")
        elif high != top_layer:
            faults.append(f"signal routing ends on {high}, not {top_layer}")
        if settings["supply_pin_layer"] != SUPPLY_PIN_LAYER:
            faults.append(f"supply pins on {settings['supply_pin_layer']}, not {SUPPLY_PIN_LAYER}")
        if abs(float(settings["utilization"]) - LANE_UTILIZATION) > 1e-9:
            faults.append(f"utilization {settings['utilization']}, not {LANE_UTILIZATION}")
        if int(settings["scan_chains"]) != chains:
            faults.append(f"{settings['scan_chains']} chains, not {chains}")
        if int(settings["scan_max_length"]) > CHAIN_LIMIT:
            faults.append(f"chains of up to {settings['scan_max_length']} flops, over {CHAIN_LIMIT}")
    report.check("flow settings", faults)


def buffer_tree(design, root_net):
    # nets that carry one net's value through buffers and pairs of inverters
    if design.drivers is None:
        design.drivers = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                if inst != "PIN" and pin == "Y":
                    design.drivers[inst] = net
    reached = {(root_net, 0)}
    pending = [(root_net, 0)]
    while pending:
        net, inverted = pending.pop()
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN" or pin != "A" or inst not in design.drivers:
                continue
            master = design.components[inst][0]
            if re.match(r"(BUF|HB\d)", master):
                step = (design.drivers[inst], inverted)
            elif re.match(r"(INV|CKINV)", master):
                step = (design.drivers[inst], 1 - inverted)
            else:
                continue
            if step not in reached:
                reached.add(step)
                pending.append(step)
    return {net for net, inverted in reached if not inverted}


def check_chains(report, design, chains, count, enable_port):
    faults = []
    flops = {name for name, entry in design.components.items() if re.match(r"(DFF|SDF)", entry[0])}
    pin_nets = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pin_nets[(inst, pin)] = net
    if len(chains) != count:
        faults.append(f"{len(chains)} chains, not {count}")
    seen = {}
    for index, chain in enumerate(chains):
        if chain["length"] != len(chain["flops"]):
            faults.append(f"chain {index} lists {len(chain['flops'])} flops, not {chain['length']}")
        if len(chain["flops"]) > CHAIN_LIMIT:
            faults.append(f"chain {index} has {len(chain['flops'])} flops, over {CHAIN_LIMIT}")
        previous = pin_nets.get(("PIN", chain["in"]))
        if previous is None:
            faults.append(f"chain {index}: port {chain['in']} is on no net")
            continue
        for flop in chain["flops"]:
            if flop in seen:
                faults.append(f"{flop} is on chains {seen[flop]} and {index}")
            seen[flop] = index
            if flop not in flops:
                faults.append(f"chain {index}: {flop} is no flop of the layout")
                continue
            if pin_nets.get((flop, "SI")) not in buffer_tree(design, previous):
                faults.append(f"chain {index}: {flop}/SI is not wired to the stage before it")
            previous = pin_nets.get((flop, "QN"))
        if pin_nets.get(("PIN", chain["out"])) not in buffer_tree(design, previous):
            faults.append(f"chain {index}: port {chain['out']} is not driven from its last flop")
    missing = sorted(flops - set(seen))
    for flop in missing:
        faults.append(f"{flop} is on no chain")
    enable_nets = buffer_tree(design, pin_nets.get(("PIN", enable_port)))
    for flop in sorted(flops):
        if pin_nets.get((flop, "SE")) not in enable_nets:
            faults.append(f"{flop}/SE is not reached from {enable_port}")
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    report.check("scan chains", faults, f"{len(flops)} flops in chains of {lengths}")


def lane_checks(report, args, library):
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)
    settings = read_settings(args.settings)
    check_settings(report, settings, library, LANE_TOP_LAYER, LANE_CHAINS)
    check_utilization(report, floorplan, library, LANE_UTILIZATION)
    boxes = check_macros(report, placed, library)
    check_buffer_pairs(report, placed, library, boxes)
    check_cells_in_core(report, placed, library)
    check_pins(report, placed, library, LANE_PIN_EDGES, LANE_TOP_LAYER)
    check_chains(report, placed, read_chains(args.chains), LANE_CHAINS, "scan_en")


def top_checks(report, args, library):
    # the top adds the keep-out, channels of at most 12 um between lanes and the tap pins in lane order
    report.check("top checks", ["the top's keep-out, channel and tap pin order checks are not written"])


LEVELS = {"lane": lane_checks, "top": top_checks}


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level and its flow settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--chains", required=True, help="chain order written by the scan stitch")
    parser.add_argument("--settings", required=True, help="the level's flow settings")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef"))
    args = parser.parse_args()

    report = Report()
    try:
        LEVELS[args.level](report, args, Library(args.lef))
    except (OSError, ValueError) as error:
        report.check("inputs read", [str(error)])
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
