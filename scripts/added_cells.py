import argparse
import collections
import os
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
KIT_CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>SL|L|R|SRAM)$")
COUNTED = re.compile(r"^(?P<prefix>[a-z_]+?)(?P<number>\d+)$")
TIE_COPY = re.compile(r"^(?P<load>.+)_(?P<number>\d+)$")
HOLD_NAME = re.compile(r"^hold\d+$")
LANE_MASTER = "lpm_lane"

DESIGN_PREFIXES = ("load_slew", "max_length", "wire")
REPAIR_PREFIXES = ("rebuffer", "split", "clone", "remap", "load_slew", "max_length", "wire")
KNOWN_PREFIXES = set(REPAIR_PREFIXES) | {"hold", "port_buffer", "clock_delay"}
BANNED_SWAPS = {"INVxp33": "INVx1", "INVxp67": "INVx1", "HB1xp67": "BUFx2", "HB2xp67": "BUFx2",
                "HB3xp67": "BUFx3", "HB4xp67": "BUFx4"}


class Step:
    def __init__(self, label, prefixes=(), pattern=None, kind=None):
        self.label = label
        self.prefixes = prefixes
        self.pattern = re.compile(pattern) if pattern else None
        self.kind = kind


def lane_tree(name, master):
    return "root buffer" if name == "lane_clock_root" else "clock buffers"


def rebuilt_kind(name, master):
    return {"carry": "carry (AOI222)", "parity": "sum, first half (XOR2)", "sum": "sum, second half (XNOR2)",
            "majority": "majority"}[name.rsplit("_", 1)[1]]


def master_kind(name, master):
    base = cell_base(master)
    if re.match(r"^(DFF|SDF|DHL|DLL)", base):
        return "flops"
    if base.startswith("ICG"):
        return "clock gates"
    if re.match(r"^(BUF|INV|CKINV|HB)", base):
        return "buffers and inverters"
    if base.startswith("TIE"):
        return "ties"
    if master == LANE_MASTER:
        return "lanes"
    return "logic"


FILL = Step("fill", pattern=r"^FILLER_\d+_\d+$", kind=lambda name, master: "fill")

# the steps of each layout script in the order it runs them
# a step with prefixes takes the resizer's numbered names, which count up in the order the cells were made
SCRIPTS = {
    "floorplan": [Step("tap cells", pattern=r"^(PHY_EDGE_ROW|TAP_TAPCELL_ROW)_\w+$", kind=lambda name, master: "tap cells")],
    # timing-driven placement keeps the buffers of its repair, which take the name rebuffer, and setup repair
    # runs a hold pass of its own; the clock tree's setup repair does too, and its few buffers join hold repair's
    "place": [
        Step("scan chains", pattern=r"^scan_out_buffer_\d+$", kind=lambda name, master: "chain output buffers"),
        Step("timing-driven global placement", prefixes=("rebuffer",)),
        Step("repair_design", prefixes=DESIGN_PREFIXES + ("tie",)),
        Step("setup repair", prefixes=REPAIR_PREFIXES),
        Step("setup repair's hold pass", prefixes=("hold",)),
    ],
    "cts": [
        Step("input port buffers", prefixes=("port_buffer",)),
        Step("register tree", pattern=r"^clkbuf_\w+$(?<!_lane_clock)", kind=lambda name, master: "register tree"),
        Step("lane tree", pattern=r"^(lane_clock_root|clkbuf_\w+_lane_clock)$", kind=lane_tree),
        Step("delay buffers", prefixes=("clock_delay",)),
        Step("repair_design", prefixes=DESIGN_PREFIXES),
        Step("setup repair", prefixes=REPAIR_PREFIXES),
        Step("hold repair", prefixes=("hold",)),
    ],
    "route": [
        Step("setup repair", prefixes=REPAIR_PREFIXES),
        Step("hold repair", prefixes=("hold",)),
        Step("repair_design after detailed routing", prefixes=DESIGN_PREFIXES),
        FILL,
    ],
    "eco": [
        Step("setup repair", prefixes=REPAIR_PREFIXES),
        Step("hold repair", prefixes=("hold",)),
        FILL,
    ],
    "finish": [],
    "kit_eco": [
        Step("rebuilt banned cells", pattern=r"^.+_(carry|parity|sum|majority)$", kind=rebuilt_kind),
        Step("setup repair", prefixes=REPAIR_PREFIXES),
        Step("hold repair", prefixes=("hold",)),
        Step("repair_design after detailed routing", prefixes=DESIGN_PREFIXES),
        FILL,
    ],
    "eco1": [
        Step("reset bridges' edit", pattern=r"^u_rst_(core|mgmt)\.(u_far_sync[._].+|far_seen\$_SDFF_PP1_)$", kind=master_kind),
        FILL,
    ],
}


def cell_base(master):
    match = KIT_CELL.match(master)
    return match.group("base") if match else master


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_components(path):
    cells = {}
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                break
        if declared is None:
            raise ValueError(f"{path}: no COMPONENTS section")
        ended = False
        for line in handle:
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            fields = line.split()
            if not fields or fields[0] == "+":
                continue
            if fields[0] != "-" or len(fields) < 3:
                raise ValueError(f"{path}: unparsed line in COMPONENTS: {line.strip()}")
            name = unescape(fields[1])
            if name in cells:
                raise ValueError(f"{path}: component {name} given twice")
            cells[name] = fields[2]
        if not ended:
            raise ValueError(f"{path}: COMPONENTS has no end")
    if len(cells) != declared:
        raise ValueError(f"{path}: {len(cells)} components read, {declared} declared")
    return cells


def read_netlist(path):
    cells = {}
    modules = set()
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0]
            stripped = line.strip()
            if stripped.startswith("module"):
                modules.add(stripped.split()[1].split("(")[0])
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                name = match.group(2)
                cells[name[1:] if name.startswith("\\") else name] = match.group(1)
    cells = {name: master for name, master in cells.items() if master not in modules}
    if not cells:
        raise ValueError(f"{path}: no cell instances found")
    return cells


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro:
                    sizes[macro] = float(fields[1]) * float(fields[3])
                elif fields[:1] == ["END"] and len(fields) > 1 and fields[1] == macro:
                    macro = None
    if not sizes:
        raise ValueError("no cell sizes in the LEF files")
    return sizes


def read_flow_changes(path):
    changes = {"added": {}, "removed": {}, "resized": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] in ("moved", "rewired"):
                continue
            if fields[0] not in changes:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            changes[fields[0]][unescape(fields[1])] = fields[-1]
    return changes


def number(value):
    return f"{value:,}"


def simple_table(title, header, rows, right_from=0):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, cell in enumerate(row):
            text = str(cell)
            cells.append(text.rjust(widths[column]) if column >= right_from and column > 0 else text.ljust(widths[column]))
        return "  ".join(cells).rstrip()

    return "\n".join([title, "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""])


class Ledger:
    def __init__(self, synthesized, sizes):
        self.sizes = sizes
        self.origin = {}
        self.first_master = {}
        self.made = collections.Counter()
        self.removed = collections.Counter()
        self.rows = []
        self.stage_labels = []
        self.stage_scripts = {"synthesis": None}
        self.changes = []
        self.live = dict(synthesized)
        for name, master in synthesized.items():
            self.record(name, master, ("synthesis", "synthesized", master_kind(name, master)))

    def record(self, name, master, row):
        if row not in self.made:
            self.rows.append(row)
        self.origin[name] = row
        self.first_master[name] = master
        self.made[row] += 1

    def apply(self, label, script, cells, folder):
        if script not in SCRIPTS:
            raise ValueError(f"no steps known for the script {script}")
        steps = SCRIPTS[script]
        previous = self.live
        added = [name for name in cells if name not in previous]
        removed = [name for name in previous if name not in cells]
        changed = [name for name in cells if name in previous and previous[name] != cells[name]]
        if script == "finish" and (added or removed or changed):
            raise ValueError(f"{folder}: the finish stage changed cells ({len(added)} added, {len(removed)} removed, "
                             f"{len(changed)} changed master)")
        self.stage_labels.append(label)
        self.stage_scripts[label] = script

        # removals first, since the rebuilt cells name the cell that they replace
        for name in removed:
            self.removed[(self.origin[name], label)] += 1
        removed_masters = {name: previous[name] for name in removed}

        # steps matched by name
        pending = []
        for name in added:
            master = cells[name]
            step = next((step for step in steps if step.pattern and step.pattern.match(name)), None)
            if step is FILL and not master.startswith("FILLER"):
                step = None
            if step is not None and step.label == "rebuilt banned cells":
                replaced = name.rsplit("_", 1)[0]
                if cell_base(removed_masters.get(replaced, "")) not in ("FAx1", "MAJIxp5", "MAJx2", "MAJx3"):
                    raise ValueError(f"{folder}: {name} ({master}) replaces no full adder or majority cell removed here")
            if step is not None:
                self.record(name, master, (label, step.label, step.kind(name, master)))
                continue
            match = COUNTED.match(name)
            if match and match.group("prefix") in KNOWN_PREFIXES:
                pending.append((int(match.group("number")), match.group("prefix"), name))
                continue
            match = TIE_COPY.match(name)
            if match and cell_base(master).startswith("TIE") and match.group("load") in cells:
                pending.append((int(match.group("number")), "tie", name))
                continue
            raise ValueError(f"{folder}: {name} ({master}) fits no step of the {script} script")

        # numbered cells in the order made, each step taking them until a name that only a later step makes
        counted_steps = [step for step in steps if step.prefixes]
        position = 0
        opened = None
        for value, prefix, name in sorted(pending):
            start = position
            while position < len(counted_steps) and prefix not in counted_steps[position].prefixes:
                position += 1
            if position == len(counted_steps):
                raise ValueError(f"{folder}: {name} ({cells[name]}) fits no step of the {script} script after "
                                 f"{opened} opened the step {counted_steps[start].label}")
            if position != start or opened is None:
                opened = name
            kind = "tie copies" if prefix == "tie" else prefix
            self.record(name, cells[name], (label, counted_steps[position].label, kind))

        # master changes of cells that stay
        for name in changed:
            before, after = previous[name], cells[name]
            if script == "floorplan":
                if scan_twin(before) != after:
                    raise ValueError(f"{folder}: {name} changed from {before} to {after}, which is no scan swap")
                change = "scan swap"
            elif before.startswith("FILLER"):
                change = "fill of another width"
            elif script == "kit_eco" and cell_base(before) in BANNED_SWAPS:
                change = "banned cell swapped in place"
            elif cell_base(after).startswith("HB") and not cell_base(before).startswith("HB"):
                change = "into a delay cell"
            else:
                change = "resized"
            group = "synthesized" if self.origin[name][0] == "synthesis" else "added"
            self.changes.append((label, change, group))
        self.live = dict(cells)
        return {"added": added, "removed": removed_masters, "changed": {name: (previous[name], cells[name]) for name in changed}}

    def ordered_rows(self):
        stages = ["synthesis"] + self.stage_labels

        def key(row):
            script = self.stage_scripts[row[0]]
            labels = [step.label for step in SCRIPTS[script]] if script else [row[1]]
            return stages.index(row[0]), labels.index(row[1]), row[2]

        return sorted(self.rows, key=key)

    def resized(self, name, master):
        first = self.first_master[name]
        return master != first and master != scan_twin(first)

    def area(self, master):
        if master not in self.sizes:
            raise ValueError(f"no LEF size for {master}")
        return self.sizes[master]


def scan_twin(master):
    match = re.match(r"^DFF(H|L)QNx(\d+)_ASAP7_75t_(R|L|SL)$", master)
    return f"SDF{match.group(1)}x{match.group(2)}_ASAP7_75t_{match.group(3)}" if match else ""


# the floorplan stage writes no netlist
def check_netlist(folder, script, cells):
    if script == "floorplan":
        return
    netlist = read_netlist(os.path.join(folder, "lpm_top.v"))
    placed = {name: master for name, master in cells.items() if not master.startswith(("TAPCELL", "FILLER"))}
    missing = sorted(set(netlist) - set(placed))
    extra = sorted(set(placed) - set(netlist))
    if missing or extra:
        first = (missing + extra)[0]
        raise ValueError(f"{folder}: the netlist and the DEF differ in {len(missing)} + {len(extra)} instances, {first} first")
    other = [name for name in netlist if netlist[name] != placed[name]]
    if other:
        raise ValueError(f"{folder}: {len(other)} instances have another master in the netlist, {other[0]} first")


def check_flow_report(folder, script, previous, cells, difference):
    def without_fill(found):
        return sum(1 for master in found.values() if not master.startswith("FILLER"))

    if script in ("eco", "eco1"):
        changes = read_flow_changes(os.path.join(folder, "changes.rpt"))
        added = {name for name in difference["added"] if not cells[name].startswith("FILLER")}
        removed = {name for name, master in difference["removed"].items() if not master.startswith("FILLER")}
        changed = {name for name, (before, after) in difference["changed"].items() if not before.startswith("FILLER")}
        for kind, found in (("added", added), ("removed", removed), ("resized", changed)):
            if set(changes[kind]) != found:
                raise ValueError(f"{folder}: the stage's changes.rpt lists {len(changes[kind])} {kind} cells, "
                                 f"the DEFs differ in {len(found)}")
    if script == "kit_eco":
        path = os.path.join(folder, "kit_eco.rpt")
        with open(path) as handle:
            text = handle.read()
        counts = re.search(r"cells without fill: (\d+) before, (\d+) after", text)
        replaced = re.search(r"replaced: (\d+) full adders, (\d+) majority cells, (\d+) inverters, (\d+) buffers", text)
        if not counts or not replaced:
            raise ValueError(f"{path}: no cell counts")
        if (int(counts.group(1)), int(counts.group(2))) != (without_fill(previous), without_fill(cells)):
            raise ValueError(f"{path}: {counts.group(0)}, the DEFs hold {without_fill(previous)} and {without_fill(cells)}")
        removed = collections.Counter(cell_base(master) for master in difference["removed"].values())
        swapped = collections.Counter(cell_base(before) for before, after in difference["changed"].values())
        found = {
            "full adders": removed["FAx1"],
            "majority cells": removed["MAJIxp5"] + removed["MAJx2"] + removed["MAJx3"],
            "inverters": sum(removed[base] + swapped[base] for base in BANNED_SWAPS if base.startswith("INV")),
            "buffers": sum(removed[base] + swapped[base] for base in BANNED_SWAPS if base.startswith("HB")),
        }
        stated = dict(zip(("full adders", "majority cells", "inverters", "buffers"), map(int, replaced.groups())))
        if found != stated:
            raise ValueError(f"{path}: {replaced.group(0)}, the DEFs give {found}")


def report(ledger, label, cells, hold_split):
    out = []
    stages = ledger.stage_labels[:ledger.stage_labels.index(label) + 1]
    removing = [stage for stage in stages if ledger.stage_scripts[stage] != "finish"]
    final = collections.Counter(ledger.origin[name] for name in cells)
    area = collections.defaultdict(float)
    resized = collections.Counter()
    for name, master in cells.items():
        area[ledger.origin[name]] += ledger.area(master)
        if ledger.resized(name, master):
            resized[ledger.origin[name]] += 1

    rows = []
    totals = collections.Counter()
    total_area = 0.0
    for row in ledger.ordered_rows():
        if ledger.made[row] == 0:
            continue
        taken = [ledger.removed[(row, stage)] for stage in removing]
        if ledger.made[row] - sum(taken) != final[row]:
            raise ValueError(f"{' / '.join(row)}: {ledger.made[row]} made less {sum(taken)} removed is not the "
                             f"{final[row]} in {label}")
        rows.append(list(row) + [number(ledger.made[row])] + [number(value) for value in taken] +
                    [number(final[row]), number(resized[row]), f"{area[row]:,.1f}"])
        totals["made"] += ledger.made[row]
        for stage, value in zip(removing, taken):
            totals[stage] += value
        totals["final"] += final[row]
        totals["resized"] += resized[row]
        total_area += area[row]
    if totals["final"] != len(cells) or sum(final.values()) != len(cells):
        raise ValueError(f"the rows hold {totals['final']} cells, {label} holds {len(cells)}")
    if totals["made"] - sum(totals[stage] for stage in removing) != len(cells):
        raise ValueError(f"{totals['made']} cells made less those removed is not the {len(cells)} of {label}")
    rows.append(["all", "", "", number(totals["made"])] + [number(totals[stage]) for stage in removing] +
                [number(totals["final"]), number(totals["resized"]), f"{total_area:,.1f}"])
    header = ["Stage", "Step", "Kind", "Made"] + [f"Removed in {stage}" for stage in removing] + \
             [f"In {label}", "Resized since", "Area (um2)"]
    out.append(simple_table(f"Cells of {label} by the step that made them", header, rows, right_from=3))

    subsets = [
        ("all components", lambda master: True),
        ("without fill", lambda master: not master.startswith("FILLER")),
        ("without fill and tap cells", lambda master: not master.startswith(("FILLER", "TAPCELL"))),
        ("standard cells without fill and tap cells", lambda master: not master.startswith(("FILLER", "TAPCELL")) and master != LANE_MASTER),
    ]
    rows = []
    for title, keep in subsets:
        kept = [master for master in cells.values() if keep(master)]
        rows.append([title, number(len(kept)), f"{sum(ledger.area(master) for master in kept):,.1f}"])
    out.append(simple_table(f"Totals of {label}", ["Set", "Cells", "Area (um2)"], rows, right_from=1))

    changes = collections.Counter(change for change in ledger.changes if change[0] in stages)
    rows = []
    for stage in stages:
        kinds = sorted({change for (where, change, group) in changes if where == stage})
        for change in kinds:
            rows.append([stage, change, number(changes[(stage, change, "synthesized")]), number(changes[(stage, change, "added")])])
    out.append(simple_table(f"Master changes by stage up to {label}, each cell counted once a stage",
                            ["Stage", "Change", "Synthesized cells", "Added cells"], rows, right_from=2))

    if hold_split:
        out.append(outside(ledger, label, cells))
    return "\n".join(out)


def outside(ledger, label, cells):
    # the hold set of the hold buffers' record: a delay cell, or a name that hold repair gives
    def in_hold_set(name, master):
        return cell_base(master).startswith("HB") or bool(HOLD_NAME.match(name))

    standard = {name: master for name, master in cells.items()
                if not master.startswith(("FILLER", "TAPCELL")) and master != LANE_MASTER}
    synthesized = [name for name in standard if ledger.origin[name][0] == "synthesis"]
    hold = [name for name, master in standard.items() if ledger.origin[name][0] != "synthesis" and in_hold_set(name, master)]
    synthesized_delay = [name for name in synthesized if in_hold_set(name, standard[name])]
    neither = collections.Counter()
    area = collections.defaultdict(float)
    for name, master in standard.items():
        row = ledger.origin[name]
        if row[0] == "synthesis" or in_hold_set(name, master):
            continue
        neither[row] += 1
        area[row] += ledger.area(master)
    held_other = collections.Counter(ledger.origin[name] for name in hold if not HOLD_NAME.match(name))

    rows = [list(row) + [number(neither[row]), f"{area[row]:,.1f}"] for row in ledger.ordered_rows() if neither[row]]
    rows.append(["all", "", "", number(sum(neither.values())), f"{sum(area.values()):,.1f}"])
    text = [simple_table(f"Cells of {label} outside synthesis and hold repair", ["Stage", "Step", "Kind", "Cells", "Area (um2)"],
                         rows, right_from=3)]
    rows = [list(row) + [number(held_other[row])] for row in ledger.ordered_rows() if held_other[row]]
    text.append(simple_table(f"Delay cells of {label} under names that hold repair did not give", ["Stage", "Step", "Kind", "Cells"],
                             rows, right_from=3))
    rows = [["synthesized", number(len(synthesized))],
            ["hold repair (delay cells and hold repair's names)", number(len(hold))],
            ["neither", number(sum(neither.values()))],
            ["standard cells without fill and tap cells", number(len(standard))]]
    if len(synthesized) + len(hold) + sum(neither.values()) != len(standard) or synthesized_delay:
        raise ValueError(f"the split of {label} does not add up, or {len(synthesized_delay)} synthesized cells are delay cells")
    text.append(simple_table(f"Split of the standard cells of {label}", ["Set", "Cells"], rows, right_from=1))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Sort the cells of a top's stage databases by the step that made them.")
    parser.add_argument("--synthesized", required=True, help="synthesis netlist of the top")
    parser.add_argument("--stage", action="append", required=True, metavar="LABEL=SCRIPT:FOLDER",
                        help="stage folder with lpm_top.def, in flow order, and the layout script that wrote it")
    parser.add_argument("--report", action="append", required=True, metavar="LABEL",
                        help="stage whose cells are tabulated")
    parser.add_argument("--hold-split", action="append", default=[], metavar="LABEL",
                        help="stage whose cells outside synthesis and hold repair are tabulated")
    parser.add_argument("--lef", action="append", required=True, help="LEF files that give the cells' sizes")
    args = parser.parse_args()

    stages = [entry.split("=", 1)[0] for entry in args.stage]
    unknown = [label for label in args.report + args.hold_split if label not in stages]
    if unknown:
        raise ValueError(f"no stage {unknown[0]} among the stages given")

    sizes = read_sizes(args.lef)
    synthesized = read_netlist(args.synthesized)
    ledger = Ledger(synthesized, sizes)
    out = []
    for entry in args.stage:
        label, rest = entry.split("=", 1)
        script, folder = rest.split(":", 1)
        cells = read_components(os.path.join(folder, "lpm_top.def"))
        check_netlist(folder, script, cells)
        previous = ledger.live
        difference = ledger.apply(label, script, cells, folder)
        check_flow_report(folder, script, previous, cells, difference)
        if label in args.report:
            out.append(report(ledger, label, cells, label in args.hold_split))
    print("\n".join(out))


if __name__ == "__main__":
    try:
        main()
    except (ValueError, OSError) as error:
        print(f"added_cells: {error}", file=sys.stderr)
        sys.exit(1)
