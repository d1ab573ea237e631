import argparse
import collections
import fnmatch
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
KIT_CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>SL|L|R|SRAM)$")
FRACTIONAL = re.compile(r"^(INV|BUF|CKINV|HB)[A-Z0-9]*x\d*p\d+")

VT_NAMES = {"L": "lvt", "R": "rvt", "SL": "slvt", "SRAM": "sram"}


def classify(base):
    kinds = []
    if re.match(r"^(DFF|SDF)", base):
        kinds.append("flops")
    if re.match(r"^(DHL|DLL)", base):
        kinds.append("latches")
    if base.startswith("ICG"):
        kinds.append("clock_gates")
    if re.match(r"^(BUF|INV|CKINV|HB)", base):
        kinds.append("buffers_inverters")
    if base.startswith("TIE"):
        kinds.append("ties")
    if base.startswith("FA"):
        kinds.append("full_adders")
    if base.startswith("MAJ"):
        kinds.append("majority")
    if FRACTIONAL.match(base):
        kinds.append("fractional_buffers_inverters")
    return kinds


def read_cells(path):
    cells = collections.Counter()
    modules = set()
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0]
            stripped = line.strip()
            if stripped.startswith("module"):
                modules.add(stripped.split()[1].split("(")[0])
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] += 1
    for module in modules:
        cells.pop(module, None)
    return cells


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat netlist by kind and threshold voltage.")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, help="fail above this share of SLVT standard cells, in percent")
    parser.add_argument("--dont-use", help="fail on any cell that this list bars")
    args = parser.parse_args()

    cells = read_cells(args.netlist)
    if not cells:
        sys.exit(f"{args.netlist}: no cell instances found")

    totals = collections.Counter()
    by_vt = collections.Counter()
    banned = collections.Counter()
    for name, count in cells.items():
        match = KIT_CELL.match(name)
        totals["cells"] += count
        if not match:
            totals["macros_and_blocks"] += count
            continue
        base, vt = match.group("base"), VT_NAMES[match.group("vt")]
        totals["standard_cells"] += count
        by_vt[vt] += count
        for kind in classify(base):
            totals[kind] += count
            if kind in ("full_adders", "majority", "fractional_buffers_inverters"):
                banned[f"{kind}_{vt}"] += count
    totals["logic_cells"] = totals["standard_cells"] - totals["buffers_inverters"] - totals["ties"]

    order = ["cells", "standard_cells", "logic_cells", "macros_and_blocks", "flops", "latches", "clock_gates",
             "buffers_inverters", "ties", "full_adders", "majority", "fractional_buffers_inverters"]
    for key in order:
        print(f"{key:32} {totals[key]}")
    for vt in ("lvt", "rvt", "slvt", "sram"):
        print(f"{vt + '_cells':32} {by_vt[vt]}")
    share = 100.0 * by_vt["slvt"] / totals["standard_cells"] if totals["standard_cells"] else 0.0
    print(f"{'slvt_percent':32} {share:.1f}")
    for kind in ("full_adders", "majority", "fractional_buffers_inverters"):
        for vt in ("lvt", "rvt", "slvt"):
            print(f"{kind + '_' + vt:32} {banned[kind + '_' + vt]}")
    print()
    print("cell kinds")
    for name, count in sorted(cells.items(), key=lambda item: (-item[1], item[0])):
        print(f"{name:32} {count}")

    failures = []
    if args.max_slvt is not None and share > args.max_slvt:
        failures.append(f"SLVT cells are {share:.1f}% of the standard cells, over {args.max_slvt:g}%")
    if args.dont_use:
        with open(args.dont_use) as handle:
            patterns = [line.split("#")[0].split()[0] for line in handle if line.split("#")[0].strip()]
        barred = sorted(name for name in cells if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
        if barred:
            failures.append("barred cells in the netlist: " + " ".join(barred))
    for failure in failures:
        print(f"{args.netlist}: {failure}", file=sys.stderr)
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
