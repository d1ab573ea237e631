import argparse
import collections
import json
import os
import re
import statistics

from hold_buffers import spread, table, unit

PICO = 1e12
REBUILT = re.compile(r"_(carry|parity|sum|majority)$")
VARIANTS = [
    ("frozen_kit", "frozen cells, kit's wire values"),
    ("frozen_update", "frozen cells, update's wire values"),
    ("replaced_kit", "replaced cells, kit's wire values"),
    ("replaced_update", "replaced cells, update's wire values (the ECO)"),
]


def kind(name):
    return re.sub(r"\d+$", "", name)


def read_rows(path, columns):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < columns:
                raise ValueError(f"{path}:{number}: {len(fields)} fields, {columns} expected")
            rows.append(fields)
    if not rows:
        raise ValueError(f"{path} is empty")
    return rows


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.fullmatch(r"(\w+) (setup|hold) (-?[\d.]+)", line.strip())
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()!r}")
            slacks[(match.group(1), match.group(2))] = float(match.group(3))
    return slacks


# instances of a SPEF's name map
def spef_instances(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("*NAME_MAP")
    end = text.find("*D_NET")
    if start < 0 or end < 0:
        raise ValueError(f"{path} has no name map")
    return set(re.findall(r"^\*\d+ (\S+)$", text[start:end], re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="results of the timing sessions")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--eco-slack", required=True, help="the ECO's slack report on its first global routes")
    parser.add_argument("--routed-spef", required=True, help="the ECO's SPEF written before its slew repair on routed wires")
    parser.add_argument("--slew", type=float, required=True, help="driver slew in ps above which a net counts as slow")
    args = parser.parse_args()

    added = read_rows(os.path.join(args.folder, f"added_{args.corner}.tsv"), 9)
    removed = read_rows(os.path.join(args.folder, "removed.tsv"), 2)
    out = []

    # the replay must start where the ECO's repair started
    eco = read_slacks(args.eco_slack)
    replay = read_slacks(os.path.join(args.folder, "slack_replaced_update.rpt"))
    if eco != replay:
        raise ValueError(f"the replay gives {replay}, the ECO gave {eco}")

    # buffers by kind, and by the step that added them
    routed = spef_instances(args.routed_spef)
    steps = collections.Counter((kind(row[0]), "after detailed routing" if row[0] not in routed else "setup repair") for row in added)
    kinds = sorted({key for key, _ in steps})
    removed_buffers = collections.Counter(row[1].split("_ASAP7")[0] for row in removed if row[1].startswith(("BUF", "HB")))
    out.append(table("Buffers that the ECO added outside hold repair",
                     ["Name prefix", "Setup repair", "Slew repair after detailed routing"],
                     [[f"``{name}``", f"{steps[(name, 'setup repair')]:,}", f"{steps[(name, 'after detailed routing')]:,}"] for name in kinds] +
                     [["all", f"{sum(count for (_, step), count in steps.items() if step == 'setup repair'):,}",
                       f"{sum(count for (_, step), count in steps.items() if step != 'setup repair'):,}"]]))
    out.append(f"frozen buffers removed: {sum(removed_buffers.values())} ({', '.join(f'{cell} {count}' for cell, count in removed_buffers.most_common())}); "
               f"frozen instances removed in all: {len(removed)}\n")

    # the worst setup path through each buffer
    groups = collections.defaultdict(list)
    untimed = collections.Counter()
    for row in added:
        group = "rebuffer" if kind(row[0]) == "rebuffer" else "slew"
        if row[8] == "":
            untimed[group] += 1
            continue
        groups[(unit(row[9]), unit(row[10]))].append((group, float(row[8])))
    ranked = sorted(groups.items(), key=lambda item: -len(item[1]))
    rows = []
    rest = []
    for (start, end), entries in ranked:
        if len(entries) < 100:
            rest.extend(entries)
            continue
        rows.append([f"``{start}`` to ``{end}``", f"{sum(1 for group, _ in entries if group == 'rebuffer'):,}",
                     f"{sum(1 for group, _ in entries if group == 'slew'):,}", spread([slack for _, slack in entries])])
    rows.append(["other unit pairs", f"{sum(1 for group, _ in rest if group == 'rebuffer'):,}",
                 f"{sum(1 for group, _ in rest if group == 'slew'):,}", spread([slack for _, slack in rest])])
    rows.append(["no timed path", f"{untimed['rebuffer']:,}", f"{untimed['slew']:,}", ""])
    out.append(table(f"Added buffers by the units that their worst setup path joins, at {args.corner} (slack in ps, min / median / max)",
                     ["Start unit to end unit", "``rebuffer``", "``load_slew`` and ``max_length``", "Setup slack through the buffer"], rows))
    for group in ("rebuffer", "slew"):
        values = [slack for entries in groups.values() for name, slack in entries if name == group]
        out.append(f"{group}: {len(values)} timed, setup slack through them {spread(values)}, under 50 ps {sum(1 for value in values if value < 50)}\n")

    # the nets that the buffers split, as the repair found them, in the replays
    rows = []
    for session, label in VARIANTS:
        slacks = read_slacks(os.path.join(args.folder, f"slack_{session}.rpt"))
        drivers = read_rows(os.path.join(args.folder, f"drivers_{session}.tsv"), 6)
        with open(os.path.join(args.folder, f"failing_{session}.json")) as handle:
            failing = json.load(handle)["checks"]
        slow = [row for row in drivers if float(row[2]) > args.slew]
        with open(os.path.join(args.folder, f"limits_{session}.rpt")) as handle:
            violators = sum(1 for line in handle if line.strip())
        rows.append([label, f"{slacks[('slow', 'setup')]:+.1f}", f"{slacks[('fast', 'hold')]:+.1f}", f"{len(failing)}", f"{violators}",
                     f"{len(slow):,}", f"{sum(1 for row in slow if row[5] == '1'):,} of {sum(1 for row in drivers if row[5] == '1'):,}"])
    out.append(table("The top before setup repair, on fresh global routes (ps)",
                     ["Database", "Setup SS", "Hold FF", "Setup ends under 0", "Lines of the slew, load and fanout violator report",
                      f"Nets over {args.slew:g} ps at the driver",
                      "Of them split by the ECO's buffers"], rows))

    # which nets the repair split, by driver slew, in the ECO's own start
    drivers = read_rows(os.path.join(args.folder, "drivers_replaced_update.tsv"), 7)
    added_kinds = collections.defaultdict(set)
    for row in added:
        added_kinds[row[4].replace("\\", "")].add("rebuffer" if kind(row[0]) == "rebuffer" else "slew")
    bands = [(0, args.slew), (args.slew, args.slew + 10), (args.slew + 10, args.slew + 20), (args.slew + 20, args.slew + 40),
             (args.slew + 40, float("inf"))]
    rows = []
    for low, high in bands:
        band = [row for row in drivers if low <= float(row[2]) < high]
        split = [row for row in band if "slew" in added_kinds.get(row[0], ())]
        rest = [row for row in band if not added_kinds.get(row[0])]
        rows.append([f"{low:g} to {high:g}" if high < float("inf") else f"{low:g} and over", f"{len(band):,}", f"{len(split):,}",
                     f"{100 * len(split) / max(1, len(band)):.0f}%",
                     f"{statistics.median([float(row[3]) for row in split]):.1f}" if split else "",
                     f"{statistics.median([float(row[3]) for row in rest]):.1f}" if rest else ""])
    out.append(table("Nets at the start of the ECO's setup repair by driver slew at SS",
                     ["Driver slew (ps)", "Nets", "Split by ``load_slew`` or ``max_length``", "Share",
                      "Median load of those (fF)", "Median load of nets left whole (fF)"], rows))
    for group in ("rebuffer", "slew"):
        roots = [row for row in drivers if group in added_kinds.get(row[0], ()) and row[6] != ""]
        out.append(f"{group} nets: {len(roots)} timed before repair, setup slack through their drivers {spread([float(row[6]) for row in roots])}, "
                   f"under 0 {sum(1 for row in roots if float(row[6]) < 0)}, driver slew over {args.slew:g} ps "
                   f"{sum(1 for row in roots if float(row[2]) > args.slew)}\n")

    # the endpoints that setup repair started from, and the rebuilt cells on their paths
    with open(os.path.join(args.folder, "failing_replaced_update.json")) as handle:
        failing = json.load(handle)["checks"]
    ends = {}
    for session, _ in VARIANTS[:-1]:
        ends[session] = {row[0]: float(row[1]) for row in read_rows(os.path.join(args.folder, f"ends_{session}.tsv"), 2)}
        if set(ends[session]) != {check["endpoint"] for check in failing}:
            raise ValueError(f"ends_{session}.tsv does not list the ends under 0 of the ECO's start")
    by_unit = collections.defaultdict(list)
    for check in failing:
        points = check["source_path"]
        rebuilt = 0
        delay = 0.0
        for before, after in zip(points, points[1:]):
            name = after["pin"].rsplit("/", 1)[0]
            if REBUILT.search(name) and before["pin"].rsplit("/", 1)[0] == name:
                rebuilt += 1
                delay += (after["arrival"] - before["arrival"]) * PICO
        by_unit[(unit(check["startpoint"]), unit(check["endpoint"]))].append(
            (check["slack"] * PICO, rebuilt, delay, [ends[session][check["endpoint"]] for session, _ in VARIANTS[:-1]]))
    rows = [[f"``{start}`` to ``{end}``", f"{len(entries)}"] +
            [f"{min(entry[3][index] for entry in entries):+.1f}" for index in range(len(VARIANTS) - 1)] +
            [f"{min(entry[0] for entry in entries):+.1f}",
             spread([entry[1] for entry in entries]).replace(".0", ""), spread([entry[2] for entry in entries])]
            for (start, end), entries in sorted(by_unit.items(), key=lambda item: min(entry[0] for entry in item[1]))]
    out.append(table("Setup ends under 0 at the start of the ECO's setup repair, at SS (worst slack of each group and delays in ps)",
                     ["Start unit to end unit", "Ends"] + [label.capitalize() for _, label in VARIANTS[:-1]] +
                     ["The ECO's start", "Rebuilt cells on the path", "Their delay"], rows))
    print("\n".join(out))


if __name__ == "__main__":
    main()
