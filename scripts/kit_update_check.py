import argparse
import collections
import fnmatch
import os
import re
import sys

from cell_counts import KIT_CELL, read_cells
from kit_update import KitError, layer_factors, routing_layers, single

TOLERANCE = 0.002


def plain(name):
    return name.replace("\\", "")


# capacitance

def net_wire_lengths(def_path):
    lengths = collections.defaultdict(collections.Counter)
    inside = False
    net = None
    layer = None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                inside = True
                continue
            if not inside:
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if words[0] == "-":
                net = plain(words[1])
                lengths[net]
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                    layer = words[index + 1]
                    points = []
                    index += 2
                    while index < len(words) and words[index] == "(":
                        close = words.index(")", index)
                        points.append(words[index + 1:close])
                        index = close + 1
                    for start, end in zip(points, points[1:]):
                        previous = [int(value) for value in start[:2]]
                        current = [int(value) if value != "*" else previous[axis] for axis, value in enumerate(end[:2])]
                        lengths[net][layer] += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
                    continue
                index += 1
    if not lengths:
        raise KitError(f"{def_path}: no nets found")
    return lengths


def spef_totals(path):
    names = {}
    totals = {}
    with open(path) as handle:
        in_map = False
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = plain(words[1])
                    continue
                if words:
                    in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    raise KitError(f"{path}: unreadable net line {line.strip()!r}")
                totals[names.get(words[1], plain(words[1]))] = float(words[2])
    if not totals:
        raise KitError(f"{path}: no nets found")
    return totals


def check_capacitance(args):
    layers = routing_layers(single(os.path.join(args.flow_home, "platforms", "asap7", "lef", "asap7_tech_*.lef")))
    factors = layer_factors(args.scale, layers)
    lengths = net_wire_lengths(args.def_file)
    before = spef_totals(args.before)
    after = spef_totals(args.after)
    if set(before) != set(after):
        raise KitError("the two extractions hold different nets")
    unknown = set(before) - set(lengths)
    if unknown:
        raise KitError(f"{len(unknown)} extracted nets are not in {args.def_file}, such as {sorted(unknown)[0]}")

    # a net is grouped by the factors of the layers that carry its wire, vias aside
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, set()])
    dominant = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for net, total in before.items():
        carried = {layer for layer, length in lengths[net].items() if length > 0}
        unplaced = carried - set(layers)
        if unplaced:
            raise KitError(f"net {net} has wire on {' '.join(sorted(unplaced))}, not a routing layer of the kit")
        if not carried:
            continue
        scales = frozenset(factors.get(layer, 1.0) for layer in carried)
        span = sorted(carried, key=layers.index)
        group = groups[scales]
        group[0] += 1
        group[1] += total
        group[2] += after[net]
        group[3].update(span)
        shares = collections.Counter()
        for layer in carried:
            shares[factors.get(layer, 1.0)] += lengths[net][layer]
        most = dominant[max(shares, key=lambda scale: (shares[scale], scale))]
        most[0] += 1
        most[1] += total
        most[2] += after[net]

    failures = []
    print(f"{'wire on layers of factor':26} {'layers':12} {'nets':>6} {'before (pF)':>12} {'after (pF)':>12} {'ratio':>7} expected")
    for scales in sorted(groups, key=lambda key: (len(key), sorted(key))):
        count, total_before, total_after, span = groups[scales]
        ratio = total_after / total_before if total_before > 0 else float("nan")
        described = " and ".join(f"x{scale:g}" for scale in sorted(scales))
        ordered = sorted(span, key=layers.index)
        extent = f"{ordered[0]}-{ordered[-1]}"
        if len(scales) == 1:
            expected = f"{min(scales):g}"
            good = abs(ratio - min(scales)) <= TOLERANCE
        else:
            expected = f"{min(scales):g} to {max(scales):g}"
            good = min(scales) - TOLERANCE <= ratio <= max(scales) + TOLERANCE
        print(f"{described:26} {extent:12} {count:6} {total_before:12.6f} {total_after:12.6f} {ratio:7.4f} {expected}")
        if not good:
            failures.append(f"nets with wire on {described} rose by {ratio:.4f}, expected {expected}")
    print()
    print(f"{'most wire on layers of':26} {'layers':12} {'nets':>6} {'before (pF)':>12} {'after (pF)':>12} {'ratio':>7}")
    for scale in sorted(dominant):
        count, total_before, total_after = dominant[scale]
        named = [layer for layer in layers if factors.get(layer, 1.0) == scale]
        print(f"{'factor x' + format(scale, 'g'):26} {named[0] + '-' + named[-1]:12} {count:6} "
              f"{total_before:12.6f} {total_after:12.6f} {total_after / total_before:7.4f}")
    all_before = sum(group[1] for group in groups.values())
    all_after = sum(group[2] for group in groups.values())
    print(f"{'all routed nets':26} {'':12} {sum(group[0] for group in groups.values()):6} "
          f"{all_before:12.6f} {all_after:12.6f} {all_after / all_before:7.4f}")
    return failures


# rules compared line by line

def check_rules(args):
    layers = routing_layers(single(os.path.join(args.flow_home, "platforms", "asap7", "lef", "asap7_tech_*.lef")))
    factors = layer_factors(args.scale, layers)
    with open(args.before) as handle:
        before = handle.read().split("\n")
    with open(args.after) as handle:
        after = handle.read().split("\n")
    if len(before) != len(after):
        raise KitError(f"{args.after} has {len(after)} lines against {len(before)}")
    failures = []
    rows = collections.Counter()
    owner = kind = None
    for number, (old, new) in enumerate(zip(before, after), 1):
        words = old.split()
        if number == 1:
            if not new.startswith(old):
                failures.append("line 1 is not the kit's title")
            continue
        if words[:1] == ["Metal"]:
            owner = layers[int(words[1]) - 1]
            kind = words[2]
        try:
            values = [float(word) for word in words]
        except ValueError:
            values = None
        if values is None or len(values) != 4 or owner is None:
            if new != old:
                failures.append(f"line {number} changed: {old!r} to {new!r}")
            continue
        scaled = [float(word) for word in new.split()]
        factor = 1.0 if kind == "RESOVER" else factors.get(owner, 1.0)
        expected = [values[0], values[1] * factor, values[2] * factor, values[3]]
        if len(scaled) != 4 or any(abs(got - want) > 1e-5 * abs(want) + 1e-15 for got, want in zip(scaled, expected)):
            failures.append(f"line {number} of {owner} {kind}: {new!r}, expected x{factor:g} on the capacitance of {old!r}")
            continue
        rows[(owner, "scaled" if factor != 1.0 and (values[1] or values[2]) else "unchanged")] += 1
    print(f"{'layer':6} {'factor':>6} {'rows scaled':>12} {'rows unchanged':>15}")
    for layer in layers:
        print(f"{layer:6} {factors.get(layer, 1.0):6g} {rows[(layer, 'scaled')]:12} {rows[(layer, 'unchanged')]:15}")
    shown = failures[:20] + ([f"and {len(failures) - 20} more lines"] if len(failures) > 20 else [])
    for layer in layers:
        if factors.get(layer, 1.0) != 1.0 and not rows[(layer, "scaled")]:
            shown.append(f"no capacitance of {layer} was scaled by x{factors[layer]:g}")
    return shown


# layer values read back from the layout's reports

def reported_capacitance(path, layers):
    values = {}
    with open(path) as handle:
        for line in handle:
            cells = [cell.strip() for cell in line.split("|")]
            if len(cells) == 3 and cells[0] in layers:
                values[cells[0]] = float(cells[2])
    missing = [layer for layer in layers if layer not in values]
    if missing:
        raise KitError(f"{path}: no capacitance reported for {' '.join(missing)}")
    return values


def check_layer_rc(args):
    layers = routing_layers(single(os.path.join(args.flow_home, "platforms", "asap7", "lef", "asap7_tech_*.lef")))
    factors = layer_factors(args.scale, layers)
    before = reported_capacitance(args.before, layers)
    after = reported_capacitance(args.after, layers)
    failures = []
    print(f"{'layer':6} {'before':>10} {'after':>10} {'ratio':>7} expected")
    for layer in layers:
        factor = factors.get(layer, 1.0)
        if before[layer] == 0:
            ratio = None
            good = after[layer] == 0
        else:
            ratio = after[layer] / before[layer]
            # the report rounds to three digits
            good = abs(ratio - factor) <= 0.01
        shown = "-" if ratio is None else f"{ratio:.4f}"
        print(f"{layer:6} {before[layer]:10.3e} {after[layer]:10.3e} {shown:>7} {factor:g}")
        if not good:
            failures.append(f"{layer} capacitance went from {before[layer]:g} to {after[layer]:g}, expected x{factor:g}")
    return failures


# banned instances

def read_entries(path):
    entries = {}
    with open(path) as handle:
        for line in handle:
            text = line.split("#")[0].strip()
            if text:
                pattern, _, reason = text.partition(" ")
                entries[pattern] = reason.strip()
    return entries


def read_modules(path):
    with open(path) as handle:
        modules = re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", handle.read(), re.MULTILINE)
    if len(modules) != 1:
        raise KitError(f"{path}: {len(modules)} modules, a flat netlist of one expected")
    return modules[0]


def count_instances(args):
    frozen = read_entries(args.frozen)
    derived = read_entries(args.derived)
    added = {pattern: reason for pattern, reason in derived.items() if pattern not in frozen}
    missing = set(frozen) - set(derived)
    if missing:
        raise KitError(f"{args.derived} drops frozen entries: {' '.join(sorted(missing))}")
    if not added:
        raise KitError(f"{args.derived} adds nothing to {args.frozen}")
    kinds = {}
    for pattern, reason in added.items():
        match = re.match(r"banned by the kit update as an? (full adder|majority cell|inverter|buffer)\b", reason)
        if not match:
            raise KitError(f"{args.derived}: entry {pattern} gives no kind in its reason {reason!r}")
        kinds[pattern] = match.group(1)

    levels = {}
    for netlist in args.netlist:
        module = read_modules(netlist)
        cells = read_cells(netlist)
        if not cells:
            raise KitError(f"{netlist}: no cell instances found")
        counts = collections.Counter()
        for cell, count in cells.items():
            for pattern, kind in kinds.items():
                if fnmatch.fnmatchcase(cell, pattern):
                    match = KIT_CELL.match(cell)
                    counts[(kind, match.group("vt") if match else "?")] += count
                    break
        levels[module] = (netlist, cells, counts)

    # a level's whole count takes in the banned instances of each level it places
    def whole(module, seen=()):
        if module in seen:
            raise KitError(f"{module} places itself")
        _, cells, counts = levels[module]
        total = collections.Counter(counts)
        for other in levels:
            if other != module and cells.get(other):
                for key, value in whole(other, seen + (module,)).items():
                    total[key] += value * cells[other]
        return total

    # one column a level alone, and one for each level with the levels it places
    columns = []
    for module in levels:
        netlist, cells, counts = levels[module]
        columns.append((f"{module} alone", counts, sum(cells.values())))
        placed = ", ".join(f"{cells[other]} {other}" for other in levels if other != module and cells.get(other))
        if placed:
            columns.append((f"{module} with {placed}", whole(module), None))
    keys = [(kind, vt) for kind in ("full adder", "majority cell", "inverter", "buffer") for vt in ("R", "L", "SL", "SRAM")]
    rows = [["instances"] + [str(total) if total is not None else "" for _, _, total in columns]]
    for key in keys:
        if any(counts[key] for _, counts, _ in columns):
            rows.append([f"{key[0]} {key[1]}"] + [str(counts[key]) for _, counts, _ in columns])
    rows.append(["banned in all"] + [str(sum(counts.values())) for _, counts, _ in columns])
    header = ["banned cells"] + [title for title, _, _ in columns]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(value.ljust(width) if index == 0 else value.rjust(width) for index, (value, width) in enumerate(zip(row, widths))))

    if args.require_none:
        return [f"{levels[module][0]}: {sum(levels[module][2].values())} banned instances" for module in levels if levels[module][2]]
    return []


def main():
    parser = argparse.ArgumentParser(description="Check the late kit update's derived inputs against the frozen layouts.")
    commands = parser.add_subparsers(dest="command", required=True)
    capacitance = commands.add_parser("capacitance", help="compare extractions with the kit's rules and the scaled ones")
    capacitance.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    capacitance.add_argument("--def", dest="def_file", required=True, help="the routed layout the extractions came from")
    capacitance.add_argument("--before", required=True, help="SPEF from the kit's rules")
    capacitance.add_argument("--after", required=True, help="SPEF from the scaled rules")
    capacitance.add_argument("--scale", action="append", required=True, help="FIRST-LAST=FACTOR as given to the derivation")
    rules = commands.add_parser("rules", help="compare the scaled rules with the kit's, line by line")
    rules.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    rules.add_argument("--before", required=True)
    rules.add_argument("--after", required=True)
    rules.add_argument("--scale", action="append", required=True)
    layer_rc = commands.add_parser("layer-rc", help="compare the layer values reported with the kit's and the scaled settings")
    layer_rc.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    layer_rc.add_argument("--before", required=True)
    layer_rc.add_argument("--after", required=True)
    layer_rc.add_argument("--scale", action="append", required=True)
    instances = commands.add_parser("instances", help="count the instances of banned cells in flat netlists")
    instances.add_argument("--frozen", required=True)
    instances.add_argument("--derived", required=True)
    instances.add_argument("--netlist", action="append", required=True)
    instances.add_argument("--require-none", action="store_true", help="fail on any banned instance")
    args = parser.parse_args()

    try:
        checks = {"rules": check_rules, "capacitance": check_capacitance, "layer-rc": check_layer_rc, "instances": count_instances}
        failures = checks[args.command](args)
    except (KitError, OSError, ValueError) as error:
        sys.exit(f"kit_update_check: {error}")
    for failure in failures:
        print(f"kit_update_check: {failure}", file=sys.stderr)
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
