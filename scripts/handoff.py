import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# the checks that the specification names: setup at the slow corner, hold at the slow and the fast one
REQUIRED_SLACKS = [("setup", mode, "SS") for mode in MODES] + \
    [("hold", mode, corner) for mode in MODES for corner in ("SS", "FF")]

MAIN_FIGURES = [
    "setup_slack_ns", "hold_slack_ns", "period_ns", "clock_latency_ns", "clock_skew_ns", "port_skew_ns",
    "clock_slew_ps", "die_area_um2", "core_area_um2", "cell_area_um2", "utilisation_pct", "placed_cells",
    "synth_cells", "registers", "wire_length_um", "wire_capacitance_SS_pf", "router_violations",
    "drc_violations", "ir_drop_pct", "power_mw", "lines_percent", "branches_percent", "mutants_percent",
    "bench_snapshot_cycles",
]


class Failure(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_report(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise Failure(f"{path} is not JSON: {error}")
    for key in ("name", "verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise Failure(f"{path} has no '{key}'")
    return report


def spef_capacitance_pf(path):
    scale = None
    total = 0.0
    nets = 0
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*D_NET"):
                if scale is None:
                    raise Failure(f"{path} gives no *C_UNIT before its nets")
                total += float(line.split()[2]) * scale
                nets += 1
    if nets == 0:
        raise Failure(f"{path} holds no *D_NET")
    return total, nets


# sdc: a written SDC must stand alone and keep every kind of constraint that constraints/lpm_top sets
SDC_NEEDS = {
    "clk_core": r"^create_clock -name clk_core ",
    "clk_mgmt": r"^create_clock -name clk_mgmt ",
    "propagated clocks": r"^set_propagated_clock ",
    "setup uncertainty": r"^set_clock_uncertainty -setup ",
    "hold uncertainty": r"^set_clock_uncertainty -hold ",
    "early derate": r"^set_timing_derate -early ",
    "late derate": r"^set_timing_derate -late ",
    "case analysis": r"^set_case_analysis ",
    "max delays": r"^set_max_delay ",
    "false paths": r"^set_false_path ",
    "driving cells": r"^set_driving_cell ",
    "loads": r"^set_load ",
    "input delays": r"^set_input_delay ",
    "output delays": r"^set_output_delay ",
}


def check_sdc(path):
    text = path.read_text()
    faults = []
    for line in text.splitlines():
        if re.match(r"^\s*source\b", line):
            faults.append(f"it sources a file: {line.strip()}")
        if re.match(r"^set_(input|output)_delay ", line) and "-reference_pin" not in line:
            faults.append(f"a port delay has no reference pin: {line.strip()}")
        if re.search(r"\bat_mean_arrival\b|\bmean_clock_arrival\b", line):
            faults.append(f"it calls a helper: {line.strip()}")
    for label, pattern in SDC_NEEDS.items():
        if not re.search(pattern, text, re.M):
            faults.append(f"no {label}")
    if faults:
        raise Failure(f"{path}: " + "; ".join(faults[:5]) + (f"; {len(faults) - 5} more" if len(faults) > 5 else ""))
    references = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", text)))
    print(f"{path}: stands alone, port delays count from {', '.join(references)}")


def command_sdc(args):
    for path in args.files:
        check_sdc(Path(path))


# collect: copy the views, the sign-off results and the own checks' logs into one folder
def slack_key(figure):
    return re.fullmatch(r"(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns", figure)


def summarize(report, path):
    figures = report["figures"]
    lines = [f"{report['name']}: SIGNOFF {report['verdict']}", ""]
    if report.get("not_run"):
        lines.append("not run: " + ", ".join(str(item) for item in report["not_run"]))
        lines.append("")
    lines.append("main figures")
    for figure in MAIN_FIGURES:
        if figure in figures:
            lines.append(f"  {figure:<28} {figures[figure]:.6g}")
    slacks = sorted(figure for figure in figures if slack_key(figure))
    if slacks:
        lines.append("")
        lines.append("slack by mode and corner, ns")
        for figure in slacks:
            lines.append(f"  {figure:<28} {figures[figure]:.6g}")
    lines.append("")
    lines.append("checks")
    for name, check in report["checks"].items():
        lines.append(f"  {name:<12} {check.get('status', '?')}")
    lines.append("")
    lines.append("worst paths and every item that did not pass")
    for name, check in report["checks"].items():
        for item in check.get("items", []):
            worst = name == "slack" and re.match(r"(setup|hold)/", item.get("name", ""))
            if worst or item.get("status") not in ("pass", "n/a"):
                lines.append(f"  {name}:{item.get('name')} {item.get('status')}: {item.get('text', '')}")
    path.write_text("\n".join(lines) + "\n")


def read_check_log(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    lines = [line for line in path.read_text(errors="replace").splitlines() if line.strip()]
    if not lines:
        raise Failure(f"{path} is empty")
    match = re.fullmatch(r"exit (\d+)", lines[-1].strip())
    if not match:
        raise Failure(f"{path} does not end in the check's exit status")
    return int(match.group(1))


def command_collect(args):
    # the folder is built beside its place and takes that place only when complete
    folder = Path(args.folder + ".part")
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    sources = []
    for entry in args.file:
        source, _, name = entry.partition("=")
        source = Path(source)
        if not source.is_file() or source.stat().st_size == 0:
            raise Failure(f"{source} is missing or empty")
        target = folder / (name or source.name)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        sources.append((target.relative_to(folder).as_posix(), source.as_posix(), digest(target)))
    with open(folder / "sources.txt", "w") as handle:
        for name, source, _ in sources:
            handle.write(f"{name} {source}\n")

    # sign-off results, each of the database that this folder carries
    carried = {source: sha for _, source, sha in sources}
    verdicts = []
    for configuration in args.configurations:
        report_path = Path(args.signoff) / configuration / "report.json"
        report = read_report(report_path)
        for source, sha in carried.items():
            if source in report["inputs"] and report["inputs"][source] != sha:
                raise Failure(f"{report_path} was run on another {source} than this hand-off carries")
        target = folder / "signoff" / configuration
        target.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(report_path, target / "report.json")
        summarize(report, target / "summary.txt")
        verdicts.append(f"{configuration:<14} SIGNOFF {report['verdict']}")

    # own checks, from the logs that make signoff writes
    for check in args.checks:
        log = Path(args.check_logs) / f"{check}.log"
        status = read_check_log(log)
        target = folder / "checks"
        target.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(log, target / f"{check}.log")
        verdicts.append(f"{check:<20} {'PASS' if status == 0 else 'FAIL'} (exit {status})")
    (folder / "verdicts.txt").write_text("\n".join(verdicts) + "\n")

    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    changed = [line for line in changes.splitlines() if line.strip()]
    state = "clean" if not changed else f"{len(changed)} paths differ from the commit"
    with open(folder / "commit.txt", "w") as handle:
        handle.write(f"commit {head}\ntree {state}\n")
        for line in changed:
            handle.write(f"  {line}\n")
    sums = [f"{digest(path)}  {path.relative_to(folder).as_posix()}" for path in sorted(folder.rglob("*")) if path.is_file()]
    (folder / "SHA256SUMS").write_text("\n".join(sums) + "\n")
    shutil.rmtree(args.folder, ignore_errors=True)
    folder.rename(args.folder)
    print("\n".join(verdicts))
    print(f"{args.folder}: {len(sums)} files, commit {head[:12]}, tree {state}")


# compare: a plain timer's figures on each folder against the sign-off report that the folder carries
def read_sessions(timing, name):
    found = {}
    faults = []
    for mode in MODES:
        for corner in CORNERS:
            base = Path(timing) / name / f"{mode}_{corner}"
            status = base.with_suffix(".status")
            report = base.with_suffix(".rpt")
            if not status.is_file() or status.read_text().strip() != "0":
                faults.append(f"{name} {mode} {corner}: the session failed, see {base}.log")
                continue
            lines = report.read_text().splitlines() if report.is_file() else []
            for side in ("setup", "hold"):
                pattern = rf"{mode} {corner} {side} (-?\d+\.\d+) ps at (\S+)"
                match = next((re.fullmatch(pattern, line) for line in lines if re.fullmatch(pattern, line)), None)
                if match is None:
                    faults.append(f"{name} {mode} {corner}: no {side} line in {report}")
                else:
                    found[(side, mode, corner)] = (float(match.group(1)) / 1000.0, match.group(2))
    return found, faults


def compare_folder(folder, configuration, timing, rows, faults):
    report = read_report(Path(folder) / "signoff" / configuration / "report.json")
    figures = report["figures"]
    period = figures.get("period_clk_core_ns")
    if period is None:
        raise Failure(f"{folder}: the report gives no period_clk_core_ns")
    tolerance = 0.02 * period
    found, session_faults = read_sessions(timing, Path(folder).name)
    faults.extend(session_faults)

    given = {}
    for figure, value in figures.items():
        match = slack_key(figure)
        if match:
            given[(match.group(1), match.group(2), match.group(3))] = value
    if given:
        for key in REQUIRED_SLACKS:
            if key not in given:
                faults.append(f"{folder}: the report gives no {key[0]}_slack_{key[1]}_{key[2]}_ns")
    order = [(side, mode, corner) for side in ("setup", "hold") for mode in MODES for corner in CORNERS]
    pairs = [(f"{side} {mode} {corner}", given[key], found.get(key, (None, ""))[0])
             for key in order if key in given for side, mode, corner in [key]]
    for side in ("setup", "hold"):
        overall = figures.get(f"{side}_slack_ns")
        if overall is None:
            faults.append(f"{folder}: the report gives no {side}_slack_ns")
            continue
        own = [value for (key_side, _, _), (value, _) in found.items() if key_side == side]
        complete = len(own) == len(MODES) * len(CORNERS)
        pairs.append((f"{side} worst", overall, min(own) if complete else None))
    for label, signoff, own in pairs:
        if own is None:
            faults.append(f"{folder} {label}: no figure from the hand-off")
            rows.append((Path(folder).name, label, signoff, None, None, "FAIL"))
            continue
        difference = own - signoff
        verdict = "PASS" if abs(difference) <= tolerance else "FAIL"
        if verdict == "FAIL":
            faults.append(f"{folder} {label}: {own * 1000:.1f} ps against sign-off's {signoff * 1000:.1f} ps")
        rows.append((Path(folder).name, label, signoff, own, difference, verdict))
    return report, tolerance


# the update's rules raise wire capacitance by 6 to 12%, while the router's extraction and the sign-off
# command's differ by a near constant factor between databases, so each folder's SPEF is held to the
# sign-off's figure of its own database, and each later folder's ratio to the frozen one's
def spef_ratios(folder, configurations):
    ratios = {}
    for level, configuration in configurations.items():
        report = read_report(Path(folder) / "signoff" / configuration / "report.json")
        signoff = report["figures"].get("wire_capacitance_SS_pf")
        if signoff is None:
            raise Failure(f"{folder}: the {configuration} report gives no wire_capacitance_SS_pf")
        total, nets = spef_capacitance_pf(Path(folder) / f"{level}.spef")
        ratios[level] = (total, signoff, total / signoff, nets)
    return ratios


def check_sums(folder):
    sums = Path(folder) / "SHA256SUMS"
    if not sums.is_file():
        raise Failure(f"{sums} is missing")
    changed = []
    for line in sums.read_text().splitlines():
        sha, name = line.split("  ", 1)
        path = Path(folder) / name
        if not path.is_file() or digest(path) != sha:
            changed.append(name)
    if changed:
        raise Failure(f"{folder}: {len(changed)} files differ from SHA256SUMS, {changed[0]} among them")


def command_compare(args):
    rows = []
    faults = []
    tolerance = None
    ecos = [(args.eco, args.eco_top, args.eco_lane)]
    if args.eco1:
        ecos.append((args.eco1, args.eco1_top, args.eco1_lane))
    if args.r2:
        ecos.append((args.r2, args.r2_top, args.r2_lane))
    for folder in [args.frozen] + [eco[0] for eco in ecos]:
        try:
            check_sums(folder)
        except (Failure, ValueError) as error:
            faults.append(str(error))
    for folder, configuration in [(args.frozen, args.frozen_top)] + [eco[:2] for eco in ecos]:
        try:
            _, tolerance = compare_folder(folder, configuration, args.timing, rows, faults)
        except Failure as error:
            faults.append(str(error))

    spef_rows = []
    try:
        frozen = spef_ratios(args.frozen, {"lpm_top": args.frozen_top, "lpm_lane": args.frozen_lane})
    except (Failure, OSError) as error:
        faults.append(str(error))
        frozen = None
    for folder, top, lane in ecos if frozen else []:
        try:
            eco = spef_ratios(folder, {"lpm_top": top, "lpm_lane": lane})
        except (Failure, OSError) as error:
            faults.append(str(error))
            continue
        for level in ("lpm_top", "lpm_lane"):
            drift = eco[level][2] / frozen[level][2] - 1.0
            verdict = "PASS" if abs(drift) <= args.spef_drift else "FAIL"
            if verdict == "FAIL":
                faults.append(f"{level}.spef: the {Path(folder).name} folder's ratio to sign-off's extraction is "
                              f"{drift:+.1%} off the frozen folder's, so one SPEF was not extracted by its database's rules")
            spef_rows.append((Path(folder).name, level, frozen[level], eco[level], drift, verdict))

    lines = []
    if tolerance is not None:
        lines.append(f"hand-off timing against sign-off, tolerance {tolerance * 1000:.1f} ps (2% of the core period)")
    lines.append(f"{'folder':<8} {'figure':<18} {'sign-off ns':>11} {'hand-off ns':>11} {'diff ps':>8}  result")
    for name, label, signoff, own, difference, verdict in rows:
        own_text = f"{own:11.6f}" if own is not None else f"{'none':>11}"
        difference_text = f"{difference * 1000:+8.1f}" if difference is not None else f"{'':>8}"
        lines.append(f"{name:<8} {label:<18} {signoff:11.6f} {own_text} {difference_text}  {verdict}")
    if spef_rows:
        lines.append("")
        lines.append("SPEF capacitance over sign-off's extraction of the same database, pF")
        lines.append(f"{'folder':<8} {'level':<9} {'frozen':>25} {'this folder':>25} {'drift':>7}  result")
        for name, level, frozen_row, eco_row, drift, verdict in spef_rows:
            lines.append(f"{name:<8} {level:<9} {frozen_row[0]:7.3f}/{frozen_row[1]:7.3f}={frozen_row[2]:6.4f} "
                         f"{eco_row[0]:7.3f}/{eco_row[1]:7.3f}={eco_row[2]:6.4f} {drift:+7.2%}  {verdict}")
    faults = list(dict.fromkeys(faults))
    for fault in faults:
        lines.append(f"FAIL {fault}")
    lines.append(f"check-handoff: {'FAIL, ' + str(len(faults)) + ' faults' if faults else 'PASS'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Build and check the hand-off folders of the block.")
    commands = parser.add_subparsers(dest="command", required=True)

    sdc = commands.add_parser("sdc", help="check that written SDC files stand alone")
    sdc.add_argument("files", nargs="+")

    collect = commands.add_parser("collect", help="copy views, sign-off results and own checks into a folder")
    collect.add_argument("--folder", required=True)
    collect.add_argument("--file", nargs="+", required=True, help="a file to carry, as SOURCE or SOURCE=NAME")
    collect.add_argument("--signoff", required=True)
    collect.add_argument("--configurations", nargs="+", required=True)
    collect.add_argument("--check-logs", required=True)
    collect.add_argument("--checks", nargs="+", required=True)

    compare = commands.add_parser("compare", help="compare a plain timer's figures with the sign-off reports")
    compare.add_argument("--timing", required=True)
    compare.add_argument("--frozen", required=True)
    compare.add_argument("--eco", required=True)
    compare.add_argument("--frozen-top", default="lpm_top")
    compare.add_argument("--frozen-lane", default="lpm_lane")
    compare.add_argument("--eco-top", default="lpm_top_kit")
    compare.add_argument("--eco-lane", default="lpm_lane_kit")
    compare.add_argument("--eco1", help="the reset bridges' ECO folder, timed and held to the frozen one as the other is")
    compare.add_argument("--eco1-top", default="lpm_top_eco1")
    compare.add_argument("--eco1-lane", default="lpm_lane_kit")
    compare.add_argument("--r2", help="the re-implemented top's folder, timed and held to the frozen one as the others are")
    compare.add_argument("--r2-top", default="lpm_top_r2")
    compare.add_argument("--r2-lane", default="lpm_lane_kit")
    compare.add_argument("--spef-drift", type=float, default=0.02)
    compare.add_argument("--out")

    args = parser.parse_args()
    try:
        if args.command == "sdc":
            command_sdc(args)
        elif args.command == "collect":
            try:
                command_collect(args)
            finally:
                shutil.rmtree(args.folder + ".part", ignore_errors=True)
        else:
            return command_compare(args)
    except Failure as error:
        print(f"{args.command}: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
