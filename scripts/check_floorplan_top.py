import argparse
import re
import sys

from def_shapes import Layout, overlaps

LANES = 8
SCAN_CHAINS = 21
COLUMNS = 2
CHANNEL_LIMIT = 12.0
STRIP = 15.0
KEEPOUT_SHARE = 0.2
SUPPLIES = ("VDD", "VSS")
MESH_LAYERS = ("M8", "M9")
ROUTING_LAYERS = tuple(f"M{index}" for index in range(1, 10))
SIGNAL_LAYER_LIMIT = 7
# a ring strap ends at the last strap of its net that it crosses, within one mesh pitch and the core margin of the die edge
RING_END = 10.0


def lef_size(path, macro):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^MACRO {macro}\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path}: no SIZE for {macro}")
    return float(match.group(1)), float(match.group(2))


def bus_bits(pins, bus):
    bits = {}
    for name, pin in pins.items():
        match = re.fullmatch(rf"{bus}\[(\d+)\]", name)
        if match:
            bits[int(match.group(1))] = pin
    return bits


def floorplan_faults(def_file, lane_lef):
    """Faults of the top floorplan, by group."""
    layout = Layout(def_file)
    lane_width, lane_height = lef_size(lane_lef, "lpm_lane")
    die_x0, die_y0, die_x1, die_y1 = layout.die
    width = die_x1 - die_x0
    height = die_y1 - die_y0
    groups = {}

    # die
    faults = groups.setdefault("die", [])
    aspect = width / height
    if not 1.25 <= aspect <= 1.35:
        faults.append(f"die aspect {aspect:.3f} is not about 1.3")

    # lanes in two columns and four rows, lane 2r west and 2r+1 east in row r
    faults = groups.setdefault("lanes and channels", [])
    lanes = []
    for lane in range(LANES):
        component = layout.components.get(f"u_lane{lane}")
        if component is None:
            faults.append(f"u_lane{lane} is missing")
            continue
        if component["orient"] != "N":
            faults.append(f"u_lane{lane} is turned to {component['orient']}")
        if component["status"] not in ("FIXED", "FIRM"):
            faults.append(f"u_lane{lane} is {component['status']}, not fixed")
        lanes.append((lane, component["x"], component["y"]))
    if len(lanes) == LANES:
        lefts = sorted({round(x, 3) for _, x, _ in lanes})
        bottoms = sorted({round(y, 3) for _, _, y in lanes})
        if len(lefts) != COLUMNS or len(bottoms) != LANES // COLUMNS:
            faults.append(f"lanes stand in {len(lefts)} columns and {len(bottoms)} rows")
        else:
            for lane, x, y in lanes:
                if round(x, 3) != lefts[lane % COLUMNS] or round(y, 3) != bottoms[lane // COLUMNS]:
                    faults.append(f"u_lane{lane} is not at column {lane % COLUMNS}, row {lane // COLUMNS}")
            channels = [lefts[1] - lefts[0] - lane_width] + \
                [bottoms[row + 1] - bottoms[row] - lane_height for row in range(len(bottoms) - 1)] + [bottoms[0] - die_y0]
            for channel in channels:
                if not 0 < channel <= CHANNEL_LIMIT:
                    faults.append(f"a lane channel of {channel:.3f} um is outside 0 to {CHANNEL_LIMIT} um")
            if lefts[0] - die_x0 < STRIP:
                faults.append(f"the west strip is {lefts[0] - die_x0:.3f} um, under {STRIP} um")

    # keep-out
    faults = groups.setdefault("keep-out", [])
    side = height * KEEPOUT_SHARE
    placement = [box for kind, box in layout.blockages if kind == "placement"]
    keepout = None
    if len(placement) != 1:
        faults.append(f"{len(placement)} placement blockages, the keep-out alone expected")
    else:
        keepout = placement[0]
        kx0, ky0, kx1, ky1 = keepout
        if abs(kx1 - die_x1) > 1e-3 or abs(ky1 - die_y1) > 1e-3:
            faults.append("the keep-out is not at the north-east corner")
        if abs((kx1 - kx0) - (ky1 - ky0)) > 1e-3 or not side - 1e-3 <= kx1 - kx0 <= side + 0.3:
            faults.append(f"the keep-out is {kx1 - kx0:.3f} x {ky1 - ky0:.3f} um, not a square of {side:.3f} um")
        for layer in ROUTING_LAYERS:
            if not any(kind == layer and box[0] <= kx0 and box[1] <= ky0 and box[2] >= kx1 and box[3] >= ky1
                       for kind, box in layout.blockages):
                faults.append(f"the keep-out has no routing blockage on {layer}")
        for net, shapes in layout.special.items():
            for layer, box in shapes:
                if overlaps(box, keepout):
                    faults.append(f"{net} has a {layer} shape in the keep-out")
                    break
        for row in layout.rows:
            if row[0] < kx1 and row[2] > kx0 and ky0 <= row[1] < ky1:
                faults.append("a placement row reaches into the keep-out")
                break
        for name, component in layout.components.items():
            if kx0 <= component["x"] < kx1 and ky0 <= component["y"] < ky1:
                faults.append(f"{name} stands in the keep-out")
                break
        if lanes and max(x for _, x, _ in lanes) + lane_width > kx0:
            faults.append("the keep-out overlaps the lane columns")

    # supply mesh and the ring along the keep-out's open sides
    faults = groups.setdefault("supply mesh", [])
    for net in SUPPLIES:
        shapes = layout.special.get(net, [])
        for layer in MESH_LAYERS:
            if not any(shape_layer == layer for shape_layer, _ in shapes):
                faults.append(f"{net} has no {layer} straps")
        if keepout is not None:
            kx0, ky0, kx1, ky1 = keepout
            west = [box for layer, box in shapes if layer == "M9" and kx0 - RING_END <= box[2] <= kx0
                    and box[1] <= ky0 and box[3] >= ky1 - RING_END]
            south = [box for layer, box in shapes if layer == "M8" and ky0 - RING_END <= box[3] <= ky0
                     and box[0] <= kx0 and box[2] >= kx1 - RING_END]
            if not west:
                faults.append(f"no {net} M9 strap runs along the keep-out's west side")
            if not south:
                faults.append(f"no {net} M8 strap runs along the keep-out's south side")
        for layer, _ in shapes:
            number = int(layer[1:]) if re.fullmatch(r"M\d", layer) else 0
            if number > 9:
                faults.append(f"{net} uses {layer}")
                break

    # tap pins on the west edge in lane order from the south, each lane's bus ascending, both lanes of a row beside it
    faults = groups.setdefault("west pins", [])
    tap_field = bus_bits(layout.pins, "tap_field")
    tap_symbol = bus_bits(layout.pins, "tap_symbol")
    if len(tap_field) != 40 * LANES or len(tap_symbol) != 12 * LANES:
        faults.append(f"{len(tap_field)} tap_field and {len(tap_symbol)} tap_symbol pins found")
    else:
        spans = []
        for lane in range(LANES):
            group = [tap_field[40 * lane + bit] for bit in range(40)] + [tap_symbol[12 * lane + bit] for bit in range(12)]
            if any(abs(pin["x"] - die_x0) > 0.5 for pin in group):
                faults.append(f"lane {lane}'s tap pins are not all on the west edge")
            ys = [pin["y"] for pin in group]
            if ys != sorted(ys):
                faults.append(f"lane {lane}'s tap pins do not ascend to the north")
            spans.append((min(ys), max(ys)))
        order = sorted(range(LANES), key=lambda lane: spans[lane][0])
        if order != list(range(LANES)):
            faults.append(f"tap pin groups run {order} from the south")
        for lane in range(1, LANES):
            if spans[lane][0] <= spans[lane - 1][1]:
                faults.append(f"lane {lane}'s tap pins overlap lane {lane - 1}'s")
        if len(lanes) == LANES:
            bottoms = sorted({round(y, 3) for _, _, y in lanes})
            for lane in range(LANES):
                bottom = bottoms[lane // COLUMNS]
                low, high = spans[lane]
                if low < bottom or high > bottom + lane_height:
                    faults.append(f"lane {lane}'s tap pins are not beside row {lane // COLUMNS}")

    for name in ("clk_core", "rst_core_n", "tap_valid", "tap_ready"):
        pin = layout.pins.get(name)
        if pin is None or abs(pin["x"] - die_x0) > 0.5:
            faults.append(f"{name} is not on the west edge")
        elif name in ("clk_core", "rst_core_n") and abs(pin["y"] - (die_y0 + height / 2)) > 0.1 * height:
            faults.append(f"{name} is not in the middle of the west edge")

    # management and scan pins on the south edge under the top logic, scan to the west
    faults = groups.setdefault("south pins", [])
    management = [name for name in layout.pins if re.match(r"(clk_mgmt|rst_mgmt_n|cfg_|res_)", name)]
    scan = [name for name in layout.pins if re.match(r"(scan_en|test_mode|scan_in|scan_out)", name)]
    if len(management) != 72 or len(scan) != 2 + 2 * SCAN_CHAINS:
        faults.append(f"{len(management)} management and {len(scan)} scan pins found, 72 and {2 + 2 * SCAN_CHAINS} expected")
    for name in management + scan:
        pin = layout.pins[name]
        if abs(pin["y"] - die_y0) > 0.5:
            faults.append(f"{name} is not on the south edge")
        elif keepout is not None and pin["x"] < keepout[0]:
            faults.append(f"{name} is not under the top logic")
    if management and scan and max(layout.pins[name]["x"] for name in scan) > min(layout.pins[name]["x"] for name in management):
        faults.append("scan pins are not all west of the management pins")
    for name, pin in layout.pins.items():
        number = int(pin["layer"][1:]) if re.fullmatch(r"M\d", pin["layer"]) else 0
        if name not in SUPPLIES and number > SIGNAL_LAYER_LIMIT:
            faults.append(f"{name} is on {pin['layer']}, above M{SIGNAL_LAYER_LIMIT}")

    return groups


def run(report, def_file, lane_lef):
    """Reports each group through report.check(name, faults)."""
    for name, faults in floorplan_faults(def_file, lane_lef).items():
        report.check(f"top {name}", faults)


def main():
    parser = argparse.ArgumentParser(description="Check the top floorplan against the design plan's rules.")
    parser.add_argument("def_file")
    parser.add_argument("lane_lef")
    args = parser.parse_args()

    failed = 0
    try:
        groups = floorplan_faults(args.def_file, args.lane_lef)
    except (OSError, ValueError) as error:
        groups = {"inputs read": [str(error)]}
    for name, faults in groups.items():
        if faults:
            failed += 1
            print(f"FAIL {name}: {len(faults)} faults")
            for fault in faults:
                print(f"    {fault}")
        else:
            print(f"PASS {name}")
    print(f"{len(groups) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
