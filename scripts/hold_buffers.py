import argparse
import collections
import gzip
import json
import os
import re
import statistics
import sys

PICO = 1e12
STAGING = re.compile(r"^u_cfg_dec\.(g_lane\[\d+\]\.g_tap\[\d+\]\.tap_value|g_span\[\d+\]\.(first|count)_value|stage_\w+)\[")
COMMITTED = re.compile(r"^u_cfg_dec\.cm_\w+\[")
ACTIVE_TABLE = re.compile(r"^u_seq\.(span_first|span_bins|acc_count|bin_count|span_count)\[")
LANE_PIN = re.compile(r"^u_lane\d+/")
SCAN_PORT = re.compile(r"^(u_lane\d+/)?scan_(in|out)\[")

CLASSES = [
    ("refill", "committed set into staging set"),
    ("scan", "scan hops"),
    ("commit", "staging set into committed set"),
    ("active", "committed set into the sequencer's active tables"),
    ("tap", "tap ports into the distributor's port registers"),
    ("lane_in", "lane outputs into top registers"),
    ("lane_out", "top registers into lane inputs"),
    ("management", "management ports into the configuration ingress"),
    ("other", "other top paths"),
]


def unit(name):
    if LANE_PIN.match(name):
        return "lane"
    if "/" not in name:
        return "port"
    return name.split(".")[0].split("/")[0]


def classify(start, end):
    pin = end.rsplit("/", 1)[-1]
    if pin == "SI" or SCAN_PORT.match(end):
        return "scan"
    if COMMITTED.match(start) and STAGING.match(end):
        return "refill"
    if STAGING.match(start) and COMMITTED.match(end):
        return "commit"
    if COMMITTED.match(start) and ACTIVE_TABLE.match(end):
        return "active"
    if unit(start) == "port" and start.startswith("tap_") and unit(end) == "u_dist":
        return "tap"
    if unit(start) == "port" and unit(end) == "u_cfg_in":
        return "management"
    if unit(start) == "lane":
        return "lane_in"
    if unit(end) == "lane":
        return "lane_out"
    return "other"


def clock_split(launch, capture):
    common = "none"
    for first, second in zip(launch, capture):
        if first["pin"] != second["pin"]:
            break
        common = first["pin"]
    return common


def read_lanes(path):
    lanes = {}
    with open(path) as handle:
        for line in handle:
            lane, _arrival, insertion = line.rstrip("\n").split("\t")
            lanes[lane] = float(insertion)
    return lanes


def read_paths(path, buffers, lanes):
    records = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            entry = json.loads(line)
            if "report" not in entry:
                raise ValueError(f"{path}:{number}: {entry['endpoint']} has no timed path through its hold buffers")
            check = entry["report"]["checks"]
            if len(check) != 1:
                raise ValueError(f"{path}:{number}: {len(check)} paths where one was asked for")
            check = check[0]
            points = check["source_path"]
            delay = 0.0
            on_path = 0
            for before, after in zip(points, points[1:]):
                name = after["pin"].rsplit("/", 1)[0]
                if name in buffers and before["pin"] == f"{name}/A" and after["pin"] == f"{name}/Y":
                    delay += after["arrival"] - before["arrival"]
                    on_path += 1
            if on_path == 0:
                raise ValueError(f"{path}:{number}: the path to {entry['endpoint']} passes no hold buffer")
            launch = check["source_clock_path"]
            capture = check.get("target_clock_path", [])
            if not launch or not (capture or check["type"] == "output_delay"):
                raise ValueError(f"{path}:{number}: {entry['endpoint']} has no propagated clock path")
            # an output port is captured at its output delay's reference, which the required time gives
            capture_arrival = capture[-1]["arrival"] if capture else check["required_time"] - check["margin"]
            # a lane's registers are clocked behind its pin by the insertion delay of its view
            launch_arrival = launch[-1]["arrival"] * PICO
            capture_arrival = capture_arrival * PICO
            if LANE_PIN.match(check["startpoint"]):
                launch_arrival += lanes[check["startpoint"].split("/")[0]]
            if LANE_PIN.match(entry["endpoint"]):
                capture_arrival += lanes[entry["endpoint"].split("/")[0]]
            common = clock_split(launch, capture)
            records.append({
                "endpoint": entry["endpoint"],
                "start": check["startpoint"],
                "class": classify(check["startpoint"], entry["endpoint"]),
                "buffers": entry["buffers"],
                "on_path": on_path,
                "delay": delay * PICO,
                "slack": check["slack"] * PICO,
                "worst": entry.get("worst_slack"),
                "launch": launch_arrival,
                "capture": capture_arrival,
                "crpr": -check["crpr"] * PICO,
                "common": common,
                "shared": next((point["arrival"] * PICO for point in launch if point["pin"] == common), 0.0),
            })
    return records


def read_buffers(path):
    buffers = {}
    with open(path) as handle:
        for line in handle:
            name, master, _x, _y, endpoints = line.rstrip("\n").split("\t")
            buffers[name] = {"master": master, "endpoints": [pin.replace("\\", "") for pin in endpoints.split()]}
    return buffers


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            master, count, area, block = line.rstrip("\n").split("\t")
            cells[master] = {"count": int(count), "area": float(area), "block": block == "1"}
    return cells


# leakage of each cell at TT in pW: the state-independent groups, or the mean over states where a cell has none
def read_leakage(folder, wanted):
    leakage = {}
    for name in sorted(os.listdir(folder)):
        if "_TT_" not in name or "SRAM" in name or "FAKE" in name:
            continue
        opener = gzip.open if name.endswith(".gz") else open
        with opener(os.path.join(folder, name), "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell \((\w+)\) \{", text):
            cell = match.group(1)
            if cell not in wanted:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            plain = []
            states = collections.defaultdict(float)
            for group in re.finditer(r"leakage_power \(\) \{(.*?)\}", body, re.S):
                value = float(re.search(r"value : ([-0-9.eE]+);", group.group(1)).group(1))
                when = re.search(r'when : "([^"]+)";', group.group(1))
                if when:
                    states[when.group(1)] += value
                else:
                    plain.append(value)
            if plain:
                leakage[cell] = sum(plain)
            elif states:
                leakage[cell] = sum(states.values()) / len(states)
    missing = sorted(set(wanted) - set(leakage))
    if missing:
        raise ValueError(f"no TT leakage for {', '.join(missing[:5])} and {max(0, len(missing) - 5)} more")
    return leakage


def number(value):
    text = f"{value:.1f}"
    return "0.0" if text == "-0.0" else text


def spread(values):
    if not values:
        return "none"
    return f"{number(min(values))} / {number(statistics.median(values))} / {number(max(values))}"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def instance_names(path):
    with open(path) as handle:
        return {match.group(1).lstrip("\\") for match in re.finditer(r"^\s*\w+\s+(\\\S+|\w+)\s+\(", handle.read(), re.M)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="results of the timing sessions")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--margin", type=float, required=True, help="hold margin of the repair in ps")
    parser.add_argument("--stages", nargs="+", default=[], metavar="STAGE=NETLIST",
                        help="netlists of earlier stages, in flow order, to tell which stage added each buffer")
    args = parser.parse_args()

    mode = args.modes[0]
    session = f"{mode}_{args.corner}"
    buffers = read_buffers(os.path.join(args.folder, f"buffers_{session}.tsv"))
    cells = read_cells(os.path.join(args.folder, "cells.tsv"))
    records = {}
    for name in [f"{mode}_{args.corner}" for mode in args.modes] + [f"{session}_nominal", f"{session}_global"]:
        lanes = read_lanes(os.path.join(args.folder, f"lanes_{name}.tsv"))
        records[name] = {record["endpoint"]: record
                         for record in read_paths(os.path.join(args.folder, f"paths_{name}.jsonl"), buffers, lanes)}
    main_records = records[session]
    nominal = records[f"{session}_nominal"]
    estimated = records[f"{session}_global"]
    for name, found in ((f"{session}_nominal", nominal), (f"{session}_global", estimated)):
        if set(found) != set(main_records):
            raise ValueError(f"the session {name} found other endpoints than {session}")
    placed = {master: cell for master, cell in cells.items() if not cell["block"] and not master.startswith(("FILLER", "TAPCELL"))}
    leakage = read_leakage(args.liberty, list(placed))

    # the stage that added each buffer, by the first netlist that holds it
    stages = [entry.split("=", 1) for entry in args.stages]
    stage_names = [(stage, instance_names(path)) for stage, path in stages]
    stage_of = {name: next((stage for stage, names in stage_names if name in names), "routing") for name in buffers}

    # classes of each buffer through the endpoints it reaches
    unknown = [pin for buffer in buffers.values() for pin in buffer["endpoints"] if pin not in main_records]
    if unknown:
        raise ValueError(f"{len(unknown)} buffer endpoints have no path record, {unknown[0]} first")
    buffer_classes = {name: sorted({main_records[pin]["class"] for pin in buffer["endpoints"]}) for name, buffer in buffers.items()}

    out = []
    area = {name: cells[buffer["master"]]["area"] for name, buffer in buffers.items()}
    power = {name: leakage[buffer["master"]] for name, buffer in buffers.items()}
    total_area = sum(cell["count"] * cell["area"] for cell in placed.values())
    total_power = sum(cell["count"] * leakage[master] for master, cell in placed.items())
    hold_area = sum(area.values())
    hold_power = sum(power.values())
    hold_cells = collections.Counter(buffer["master"] for buffer in buffers.values())
    out.append(table("Hold buffers by cell", ["Cell", "Instances", "Area (um2)", "Leakage at TT (nW)"],
                     [[f"``{master}``", f"{count:,}", f"{count * cells[master]['area']:.1f}",
                       f"{count * leakage[master] / 1000:.1f}"] for master, count in sorted(hold_cells.items())] +
                     [["all", f"{len(buffers):,}", f"{hold_area:.1f} ({100 * hold_area / total_area:.1f}% of the top's cells)",
                       f"{hold_power / 1000:.1f} ({100 * hold_power / total_power:.1f}% of the top's cells)"]]))

    by_class = collections.defaultdict(list)
    for record in main_records.values():
        by_class[record["class"]].append(record)
    classes = [(key, label) for key, label in CLASSES if by_class.get(key)]

    rows = []
    for key, label in classes:
        group = by_class[key]
        commons = collections.Counter(record["common"] for record in group)
        rows.append([label, f"{len(group):,}",
                     spread([record["launch"] for record in group]),
                     spread([record["capture"] for record in group]),
                     ", ".join(f"``{pin}`` ({count})" for pin, count in commons.most_common(2)) +
                     (f" and {len(commons) - 2} more" if len(commons) > 2 else ""),
                     spread([nominal[record["endpoint"]]["shared"] for record in group]),
                     spread([record["capture"] - record["launch"] - record["crpr"] for record in group]),
                     spread([nominal[record["endpoint"]]["capture"] - nominal[record["endpoint"]]["launch"] -
                             nominal[record["endpoint"]]["crpr"] for record in group])])
    out.append(table(f"Clocks of the hold-repaired endpoints, {mode} at {args.corner} (ps, min / median / max)",
                     ["Class", "Endpoints", "Launch clock", "Capture clock", "Split point (endpoints)",
                      "Split point arrival without OCV", "Skew after CRPR", "Skew without OCV"], rows))

    rows = []
    for key, label in classes:
        group = by_class[key]
        without = [record["slack"] - record["delay"] for record in group]
        rows.append([label, f"{len(group):,}",
                     spread([record["on_path"] for record in group]).replace(".0", ""),
                     spread([record["delay"] for record in group]),
                     spread([record["slack"] for record in group]),
                     spread(without),
                     f"{sum(1 for value in without if value < 0):,} / {sum(1 for value in without if 0 <= value < args.margin):,} / "
                     f"{sum(1 for value in without if value >= args.margin):,}",
                     spread([record["slack"] - estimated[record["endpoint"]]["slack"] for record in group])])
    out.append(table(f"Inserted delay and hold slack, {mode} at {args.corner} (ps, min / median / max)",
                     ["Class", "Endpoints", "Buffers on the path", "Inserted delay", "Slack with", "Slack without",
                      f"Endpoints without: under 0 / 0 to {args.margin:g} / {args.margin:g} and over",
                      "Extracted less global-route slack"], rows))

    rows = []
    for key, label in classes + [("shared", "shared by classes")]:
        if key == "shared":
            owned = [buffer for buffer, found in buffer_classes.items() if len(found) > 1]
        else:
            owned = [buffer for buffer, found in buffer_classes.items() if found == [key]]
        by_stage = collections.Counter(stage_of[buffer] for buffer in owned)
        rows.append([label, f"{len(owned):,}"] + [f"{by_stage[stage]:,}" for stage, _ in stages] + [f"{by_stage['routing']:,}"] +
                    [f"{sum(area[buffer] for buffer in owned):.1f}", f"{sum(power[buffer] for buffer in owned) / 1000:.1f}"])
    out.append(table("Hold buffers by class, each buffer counted once (area in um2, leakage at TT in nW)",
                     ["Class", "Buffers"] + [f"From {stage}" for stage, _ in stages] + ["From routing", "Area", "Leakage"], rows))

    groups = collections.Counter((unit(record["start"]), unit(record["endpoint"])) for record in by_class.get("other", []))
    if groups:
        out.append("other top paths: " + ", ".join(f"{start} to {end} {count}" for (start, end), count in groups.most_common()) + "\n")
    missing = [record["endpoint"] for record in main_records.values() if record["worst"] is None]
    if missing:
        raise ValueError(f"{len(missing)} endpoints have no worst hold path, {missing[0]} first")
    avoided = [record for record in main_records.values() if record["worst"] < record["slack"] - 0.05]
    out.append(f"hold buffers {len(buffers)}, endpoints {len(main_records)}, of which {len(avoided)} have a worse hold path that "
               f"passes none of their buffers (worst {min(record['worst'] for record in main_records.values()):+.1f} ps)\n")

    # the other modes against the first, endpoint by endpoint
    for other in args.modes[1:]:
        found = records[f"{other}_{args.corner}"]
        if set(found) != set(main_records):
            out.append(f"{other}: {len(set(found) ^ set(main_records))} endpoints differ from {mode}\n")
        both = set(found) & set(main_records)
        change = max(abs(found[pin]["slack"] - main_records[pin]["slack"]) for pin in both)
        short = [pin for pin in both if found[pin]["slack"] - found[pin]["delay"] < args.margin <=
                 main_records[pin]["slack"] - main_records[pin]["delay"]]
        out.append(f"{other} at {args.corner}: {len(both)} endpoints in common with {mode}, slack through the buffers differs by "
                   f"at most {change:.2f} ps, {len(short)} endpoints short of {args.margin:g} ps without buffers in {other} alone\n")
    sys.stdout.write("\n".join(out))


if __name__ == "__main__":
    main()
