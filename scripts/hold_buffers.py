import argparse
import collections
import gzip
import json
import os
import re
import shutil
import statistics
import sys

from stamp import file_digest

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


# a stage's files count only if written after its stamp, which the flow rewrites when the stage starts again
def stage_stamp(folder):
    path = os.path.join(folder, "inputs.sha")
    if not os.path.isfile(path):
        raise ValueError(f"{folder} has no input stamp")
    files = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["file"]:
                files[os.path.normpath(fields[1])] = fields[2]
    return os.stat(path).st_mtime_ns, files


def take_inputs(argv):
    parser = argparse.ArgumentParser(prog="hold_buffers.py snapshot")
    parser.add_argument("folder", help="where the copies go")
    parser.add_argument("--stages", nargs="+", required=True, metavar="NAME=FOLDER",
                        help="stage folders in flow order, each stamped with its predecessor's database")
    parser.add_argument("--take", nargs="+", default=[], help="files to copy, each from a stage folder")
    parser.add_argument("--take-current", nargs="+", default=[],
                        help="files to copy where they exist and belong to the stage's current run")
    args = parser.parse_args(argv)

    stages = [entry.split("=", 1) for entry in args.stages]
    folders = {os.path.normpath(folder): name for name, folder in stages}
    # every file is compared at the end with its state when first read
    seen = {}

    def watch(path):
        seen.setdefault(path, (os.stat(path).st_mtime_ns, os.stat(path).st_size))

    digests = {}
    for name, folder in stages:
        database = os.path.join(folder, "lpm_top.odb")
        if not os.path.isfile(database):
            raise ValueError(f"{database} is missing")
        watch(os.path.join(folder, "inputs.sha"))
        watch(database)
        stamp_time, _ = stage_stamp(folder)
        if os.stat(database).st_mtime_ns < stamp_time:
            raise ValueError(f"{database} is older than its stage's stamp: the stage is being built again or failed")
        digests[os.path.normpath(database)] = file_digest(database)
    for (_, earlier), (_, later) in zip(stages, stages[1:]):
        database = os.path.normpath(os.path.join(earlier, "lpm_top.odb"))
        recorded = stage_stamp(later)[1].get(database)
        if recorded is None:
            raise ValueError(f"the stamp of {later} names no {database}")
        if recorded != digests[database]:
            raise ValueError(f"{later} was built from another {database} than the current one: a rebuild is under way")

    taken = []
    for path, required in [(path, True) for path in args.take] + [(path, False) for path in args.take_current]:
        folder = os.path.normpath(os.path.dirname(path))
        if folder not in folders:
            raise ValueError(f"{path} lies in no stage folder")
        if not os.path.isfile(path):
            if required:
                raise ValueError(f"{path} is missing")
            print(f"{path}: absent, not taken")
            continue
        if os.stat(path).st_mtime_ns < stage_stamp(folder)[0]:
            if required:
                raise ValueError(f"{path} is older than its stage's stamp: it belongs to an earlier run")
            print(f"{path}: left by an earlier run of its stage, not taken")
            continue
        watch(path)
        taken.append((path, os.path.join(args.folder, folders[folder], os.path.basename(path))))

    os.makedirs(args.folder, exist_ok=True)
    lines = []
    for source, copy in taken:
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(source, copy)
        lines.append(f"{source}\t{copy}\t{file_digest(copy)}")
    changed = [path for path, state in seen.items() if (os.stat(path).st_mtime_ns, os.stat(path).st_size) != state]
    if changed:
        raise ValueError(f"{len(changed)} files changed while they were copied, {changed[0]} first")
    for database, digest in digests.items():
        lines.append(f"{database}\t\t{digest}")
    with open(os.path.join(args.folder, "inputs.tsv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(taken)} files taken from {len(stages)} stages of one build into {args.folder}")


# a record's list tables, each a title and its rows with the header first
def read_list_tables(path):
    tables = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    number = 0
    while number < len(lines):
        match = re.match(r"^\.\. list-table::\s*(.*)$", lines[number])
        number += 1
        if not match:
            continue
        rows = []
        while number < len(lines) and (lines[number].startswith("   ") or not lines[number].strip()):
            line = lines[number]
            if line.startswith("   * - "):
                rows.append([line[7:].strip()])
            elif line.startswith("     - ") and rows:
                rows[-1].append(line[7:].strip())
            elif line.startswith("       ") and rows:
                rows[-1][-1] += " " + line.strip()
            elif line.strip() and not line.strip().startswith(":"):
                raise ValueError(f"{path}:{number + 1}: unparsed table line")
            number += 1
        tables.append((match.group(1).strip(), rows))
    return tables


def record_table(tables, title, path):
    found = [rows for name, rows in tables if name.startswith(title)]
    if len(found) != 1:
        raise ValueError(f"{path} has {len(found)} tables titled {title}")
    header, *rows = found[0]
    table_rows = {}
    for row in rows:
        if len(row) != len(header):
            raise ValueError(f"{path}: the row {row[0]} of {title} has {len(row)} cells for {len(header)} columns")
        table_rows[row[0]] = dict(zip(header, row))
    return table_rows


def count(text):
    if not re.fullmatch(r"\d{1,3}(,\d{3})*", text):
        raise ValueError(f"{text} is no count")
    return int(text.replace(",", ""))


# the frozen top's figures for each class, as its record gives them
def read_before(path):
    tables = read_list_tables(path)
    clocks = record_table(tables, "Clocks of the hold-repaired endpoints, func at FF", path)
    delays = record_table(tables, "Inserted delay and hold slack, func at FF", path)
    owned = record_table(tables, "Hold buffers by class, each buffer counted once", path)
    by_cell = record_table(tables, "Hold buffers by cell", path)
    before = {}
    for key, label in CLASSES:
        for name, rows in (("clocks", clocks), ("delays", delays), ("classes", owned)):
            if label not in rows:
                raise ValueError(f"{path} has no row {label} in its {name} table")
        if count(clocks[label]["Endpoints"]) != count(delays[label]["Endpoints"]):
            raise ValueError(f"{path} gives {label} two endpoint counts")
        before[key] = {
            "endpoints": count(clocks[label]["Endpoints"]),
            "shared": clocks[label]["Split point arrival without OCV"],
            "skew": clocks[label]["Skew after CRPR"],
            "nominal": clocks[label]["Skew without OCV"],
            "delay": delays[label]["Inserted delay"],
            "cells": count(owned[label]["Buffers"]),
            "area": owned[label]["Area"],
        }
    if "shared by classes" not in owned or "all" not in by_cell:
        raise ValueError(f"{path} has no shared row or no total of its hold buffers")
    total = count(by_cell["all"]["Instances"])
    listed = sum(entry["cells"] for entry in before.values()) + count(owned["shared by classes"]["Buffers"])
    if listed != total:
        raise ValueError(f"{path} sorts {listed} hold buffers into classes of its {total}")
    before["shared"] = {"cells": count(owned["shared by classes"]["Buffers"]), "area": owned["shared by classes"]["Area"]}
    return before


# a stage's designed delay report gives its tap inputs by count of cells and the cells before tap_ready
def read_delay_report(path):
    with open(path) as handle:
        text = handle.read()
    inputs = re.search(r"^tap inputs: (\d+), delay cells (\d+)", text, re.M)
    ready = re.search(r"^tap_ready: (\d+) cells", text, re.M)
    if not inputs or not ready:
        raise ValueError(f"{path} gives no count of tap inputs, delay cells or tap_ready's cells")
    histogram = collections.Counter()
    for ports, cells in re.findall(r"^\s+(\d+) inputs with (\d+) cells$", text, re.M):
        histogram[int(cells)] += int(ports)
    if sum(histogram.values()) != int(inputs.group(1)) or \
            sum(ports * cells for cells, ports in histogram.items()) != int(inputs.group(2)):
        raise ValueError(f"{path}: its inputs by cell count do not add up to {inputs.group(1)} inputs and {inputs.group(2)} cells")
    return int(inputs.group(1)), histogram, int(ready.group(1))


def read_designed_delay(path):
    ports = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            name, _master, port = line.rstrip("\n").split("\t")
            ports[port].append(name)
    return ports


def read_failing(path):
    failing = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.fullmatch(r"(\S+) (\S+) (-?[0-9.]+)", line.strip())
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line")
            failing.append((match.group(1), match.group(2), float(match.group(3))))
    return failing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="results of the timing sessions")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--margin", type=float, required=True, help="hold margin of the repair in ps")
    parser.add_argument("--stages", nargs="+", default=[], metavar="STAGE=NETLIST",
                        help="netlists of earlier stages, in flow order, to tell which stage added each buffer")
    parser.add_argument("--last-stage", default="routing", help="the stage that added the buffers of no listed netlist")
    parser.add_argument("--hold-names", help="names of the hold cells, checked against the last stage's list")
    parser.add_argument("--repair-report", help="the last stage's list of new instances")
    parser.add_argument("--failing", help="the endpoints under the margin before the last stage's repair")
    parser.add_argument("--designed-delay", nargs="+", default=[], metavar="STAGE=REPORT",
                        help="the tap inputs' delay report of each stage that may add them")
    parser.add_argument("--before", help="record of an earlier top whose class figures stand beside these")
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
    stage_of = {name: next((stage for stage, names in stage_names if name in names), args.last_stage) for name in buffers}
    before = read_before(args.before) if args.before else None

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
        rows.append([label, f"{len(owned):,}"] + [f"{by_stage[stage]:,}" for stage, _ in stages] + [f"{by_stage[args.last_stage]:,}"] +
                    [f"{sum(area[buffer] for buffer in owned):.1f}", f"{sum(power[buffer] for buffer in owned) / 1000:.1f}"])
    out.append(table("Hold buffers by class, each buffer counted once (area in um2, leakage at TT in nW)",
                     ["Class", "Buffers"] + [f"From {stage}" for stage, _ in stages] + [f"From {args.last_stage}", "Area", "Leakage"],
                     rows))
    owners = [buffer for buffer, found in buffer_classes.items() if found]
    if len(owners) != len(buffers):
        orphan = next(buffer for buffer, found in buffer_classes.items() if not found)
        raise ValueError(f"{len(buffers) - len(owners)} of {len(buffers)} hold buffers reach no endpoint of a class, {orphan} first")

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

    # the last stage's own list of new instances holds every hold cell that no earlier netlist holds
    if args.repair_report:
        if not args.hold_names:
            raise ValueError("a repair report is checked by the hold cells' names, and none were given")
        with open(args.repair_report) as handle:
            listed = {line.split()[0] for line in handle if line.strip()}
        listed_hold = {name for name in listed if re.fullmatch(args.hold_names, name)}
        added = {name for name in buffers if stage_of[name] == args.last_stage}
        if listed_hold != added:
            strays = sorted(listed_hold ^ added)
            raise ValueError(f"{args.repair_report} lists {len(listed_hold)} hold cells and the database holds {len(added)} "
                             f"from the {args.last_stage}, {len(strays)} differ, {strays[0]} first")
        out.append(f"{args.repair_report}: {len(listed)} new instances, {len(listed_hold)} of them hold cells, each in the database\n")

    # the tap inputs' designed delay, as its stage reported it and as the database holds it
    names = set()
    if args.designed_delay:
        designed = read_designed_delay(os.path.join(args.folder, "designed_delay.tsv"))
        names = {name for found in designed.values() for name in found}
        added_by = collections.Counter(stage_of[name] for name in names)
        if len(added_by) != 1:
            raise ValueError(f"designed delay cells come from {len(added_by)} stages: {dict(added_by)}")
        stage = next(iter(added_by))
        reports = dict(entry.split("=", 1) for entry in args.designed_delay)
        if stage not in reports:
            raise ValueError(f"the {stage} added the designed delay cells, and no report of it was given")
        if not os.path.isfile(reports[stage]):
            raise ValueError(f"the {stage} added the designed delay cells, and its report {reports[stage]} is missing")
        tap_inputs, histogram, ready = read_delay_report(reports[stage])
        ready_cells = len(designed.pop("tap_ready", []))
        strays = [port for port in designed if not port.startswith("tap_")]
        if strays:
            raise ValueError(f"designed delay cells serve {len(strays)} ports other than the tap bus, {strays[0]} first")
        held = collections.Counter(len(found) for found in designed.values())
        held[0] = tap_inputs - len(designed)
        reported_cells = sum(cells * ports for cells, ports in histogram.items())
        held_cells = sum(len(found) for found in designed.values())
        if held_cells > reported_cells or ready_cells > ready or held[0] < 0:
            raise ValueError(f"the database holds {held_cells} designed delay cells on {len(designed)} tap inputs and "
                             f"{ready_cells} before tap_ready, more than {reports[stage]} reports")
        rows = [[f"{cells}", f"{histogram.get(cells, 0):,}", f"{held.get(cells, 0):,}"]
                for cells in sorted(set(histogram) | set(held))]
        rows.append(["cells in all", f"{reported_cells:,}", f"{held_cells:,}"])
        rows.append(["cells before ``tap_ready``", f"{ready}", f"{ready_cells}"])
        out.append(table(f"Tap inputs by designed delay cells, added by the {stage}",
                         ["Cells before the loads", "Tap inputs in the stage's report", "Tap inputs in the database"], rows))

    # endpoints under the margin before the last stage's repair, by the class of their worst path then
    if args.failing:
        failing = read_failing(args.failing)
        listed = collections.Counter(classify(start, end) for start, end, _ in failing)
        reached = collections.Counter(classify(start, end) for start, end, _ in failing if end in main_records and
                                      any(stage_of[name] == args.last_stage for name in main_records[end]["buffers"]))
        if sum(listed.values()) != len(failing):
            raise ValueError(f"{args.failing}: {len(failing)} endpoints, {sum(listed.values())} of them in classes")
        rows = [[label, f"{listed[key]:,}", f"{reached[key]:,}", f"{listed[key] - reached[key]:,}",
                 spread([slack for start, end, slack in failing if classify(start, end) == key])]
                for key, label in CLASSES]
        rows.append(["all", f"{len(failing):,}", f"{sum(reached.values()):,}", f"{len(failing) - sum(reached.values()):,}",
                     spread([slack for _, _, slack in failing])])
        out.append(table(f"Endpoints under the margin before the {args.last_stage}'s repair, by class (slack in ps, min / median / max)",
                         ["Class", "Endpoints", f"Padded by the {args.last_stage}", "Mended otherwise", "Slack before"], rows))

    # each class beside the earlier record's figures
    if before:
        out.append(f"The before column gives the frozen top's figures, {mode} at {args.corner}, as the hold-buffer record gives them. "
                   "That record sorted the frozen top alone. The reset bridges' top, lpm_top_eco1, holds the frozen top's hold "
                   "cells with the delay cells replaced by the kit update's ECO, and the 4,368 hold buffers of that ECO besides, "
                   "which no record sorted into classes.\n")
        for key, label in CLASSES + [("shared", "shared by classes")]:
            if key == "shared":
                owned = [buffer for buffer, found in buffer_classes.items() if len(found) > 1]
            else:
                owned = [buffer for buffer, found in buffer_classes.items() if found == [key]]
            designed_owned = sum(1 for buffer in owned if buffer in names)
            cells_row = ["Hold cells, each counted once", f"{before[key]['cells']:,}",
                         f"{len(owned):,}" + (f" ({designed_owned:,} of them designed delay)" if designed_owned else "")]
            area_row = ["Their area (um2)", before[key]["area"], f"{sum(area[buffer] for buffer in owned):.1f}"]
            if key == "shared":
                out.append(table(f"Hold cells shared by classes, {mode} at {args.corner}, before and after",
                                 ["Figure", "Frozen top", "Re-implemented top"], [cells_row, area_row]))
                continue
            group = by_class.get(key, [])
            rows = [
                ["Endpoints", f"{before[key]['endpoints']:,}", f"{len(group):,}"],
                ["Shared latency (split point arrival without OCV)", before[key]["shared"],
                 spread([nominal[record["endpoint"]]["shared"] for record in group])],
                ["Skew after CRPR", before[key]["skew"],
                 spread([record["capture"] - record["launch"] - record["crpr"] for record in group])],
                ["Skew without OCV", before[key]["nominal"],
                 spread([nominal[record["endpoint"]]["capture"] - nominal[record["endpoint"]]["launch"] -
                         nominal[record["endpoint"]]["crpr"] for record in group])],
                ["Inserted delay", before[key]["delay"], spread([record["delay"] for record in group])],
                cells_row,
                area_row,
            ]
            out.append(table(f"{label[0].upper()}{label[1:]}, {mode} at {args.corner}, before and after (ps, min / median / max)",
                             ["Figure", "Frozen top", "Re-implemented top"], rows))
    sys.stdout.write("\n".join(out))


if __name__ == "__main__":
    try:
        if sys.argv[1:2] == ["snapshot"]:
            take_inputs(sys.argv[2:])
        else:
            main()
    except ValueError as error:
        sys.exit(f"{os.path.basename(sys.argv[0])}: {error}")
