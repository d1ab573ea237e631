import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

LANES = 8
SRAMS_PER_LANE = 5

RUN_LINE = re.compile(r"^RUN (\S+): .*?, (\d+) beats,", re.MULTILINE)
PACKET_LINE = re.compile(r"^RUN \S+: (\d+) whole packets,", re.MULTILINE)
CHECK_LINE = re.compile(
    r"^SRAM CHECK (PASS|FAIL): (\d+) beats judged, (\d+) dropped by a core reset or scan window, "
    r"(\d+) taken while not judged, (\d+) writes judged, largest write latency by lane((?: \d+){8}), "
    r"(\d+) scan windows of (\d+) cycles, (\d+) SRAMs compared across them, (\d+) errors$", re.MULTILINE)
FIT_LINE = re.compile(
    r"^FIT CHECK (PASS|FAIL): (\d+) amplifier words judged, (\d+) taken in a reset cycle, "
    r"nearest (-?\d+) cycles after a lane 7 end, farthest (-?\d+) cycles after a later end, "
    r"shortest gap (-?\d+) cycles from a lane 7 end to the next, "
    r"(\d+) packets judged, (\d+) unfinished, (\d+) busy readout cycles judged, "
    r"(\d+) span table changes, (\d+) errors$", re.MULTILINE)

# each checker is known by its module's name and prints one result line
CHECKERS = {"lpm_sram_check": "sram", "lpm_fit_check": "fit"}


class CheckError(Exception):
    pass


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(output, returncode, windowed, checkers):
    faults = []
    if returncode != 0:
        faults.append(f"the simulator ended with status {returncode}")
    if not re.search(r"^BENCH PASS$", output, re.MULTILINE):
        faults.append("no BENCH PASS")
    faults += [line for line in output.splitlines()
               if line.startswith("BENCH FAIL") or line.startswith("SRAM FAIL") or line.startswith("FIT FAIL")]

    runs = RUN_LINE.findall(output)
    packets = PACKET_LINE.findall(output)
    if len(runs) != 1 or len(packets) != 1:
        faults.append(f"{len(runs)} RUN lines, one expected")
    lines = {"sram": CHECK_LINE.findall(output), "fit": FIT_LINE.findall(output)}
    for kind, found in lines.items():
        expected = 1 if kind in checkers else 0
        if len(found) != expected:
            faults.append(f"{len(found)} {kind.upper()} CHECK lines, {expected} expected")
    if faults:
        return None, faults

    summaries = []
    if "sram" in checkers:
        summaries.append(judge_sram(lines["sram"][0], int(runs[0][1]), windowed, faults))
    if "fit" in checkers:
        summaries.append(judge_fit(lines["fit"][0], int(packets[0]), faults))
    return "; ".join(summaries), faults


def judge_sram(check, bench_beats, windowed, faults):
    verdict, judged, dropped, exempt, writes, latencies, windows, window_cycles, compared, errors = check
    judged, dropped, exempt, writes = int(judged), int(dropped), int(exempt), int(writes)
    windows, window_cycles, compared, errors = int(windows), int(window_cycles), int(compared), int(errors)
    latencies = [int(value) for value in latencies.split()]

    if verdict != "PASS" or errors != 0:
        faults.append(f"the SRAM check found {errors} errors")
    if judged == 0:
        faults.append("no beat was judged")
    if judged + dropped + exempt != bench_beats:
        faults.append(f"the SRAM check saw {judged + dropped + exempt} beats, the bench took {bench_beats}")
    if writes < 2 * LANES * judged:
        faults.append(f"{writes} writes judged for {judged} beats in {LANES} lanes")
    if windowed and windows == 0:
        faults.append("the run had no scan window")
    if compared != windows * LANES * SRAMS_PER_LANE:
        faults.append(f"{compared} SRAMs compared over {windows} scan windows")

    return (f"{judged} beats judged ({dropped} dropped, {exempt} not judged), {writes} writes, "
            f"largest latency by lane {' '.join(str(value) for value in latencies)}, "
            f"{windows} scan windows of {window_cycles} cycles")


def judge_fit(check, bench_packets, faults):
    verdict, reads, reads_in_reset, nearest, farthest, gap, packets, cut, busy, changes, errors = check
    reads, reads_in_reset, nearest, farthest = int(reads), int(reads_in_reset), int(nearest), int(farthest)
    gap, packets, cut, busy, changes, errors = int(gap), int(packets), int(cut), int(busy), int(changes), int(errors)

    if verdict != "PASS" or errors != 0:
        faults.append(f"the fit check found {errors} errors")
    if bench_packets > 0 and packets == 0:
        faults.append(f"the bench took {bench_packets} whole packets and the fit check judged none")
    if packets > 0 and busy == 0:
        faults.append(f"{packets} packets judged with no busy readout cycle")

    settle = f"nearest read {nearest} cycles after a lane 7 end" if nearest >= 0 else "no read after a lane 7 end"
    hold = f"farthest read {farthest} cycles after a later end" if farthest >= 0 else "no read after a later end"
    spacing = f"next end at least {gap} cycles after a lane 7 end" if gap >= 0 else "no end after a lane 7 end"
    return (f"{reads} amplifier words judged ({reads_in_reset} in a reset cycle), {settle}, {hold}, {spacing}, "
            f"{packets} packets ({cut} unfinished), {busy} busy readout cycles, {changes} span table changes")


def main():
    parser = argparse.ArgumentParser(description="Run every bench run with the checkers bound into the top: "
                                                 "each tap beat written into every lane's buffers at the interface's "
                                                 "latency, every SRAM blocked while test_mode is 1, the amplifier "
                                                 "word taken inside the fit's proven window, and the span table "
                                                 "still while the readout is busy.")
    parser.add_argument("--design", type=Path, required=True, help="design description with the bench's runs")
    parser.add_argument("--rtl-root", type=Path, default=Path("."), help="folder that the design's files are read from")
    parser.add_argument("--models", type=Path, required=True, help="option file of the cell models")
    parser.add_argument("--macros", type=Path, nargs="+", required=True, help="SRAM models")
    parser.add_argument("--checker", type=Path, nargs="+", required=True, help="checkers bound into the top")
    parser.add_argument("--extra", nargs="*", default=[], help="more runs, each as its plusargs")
    parser.add_argument("--only", nargs="*", default=None, help="run names to keep")
    parser.add_argument("--simulator", required=True, help="simulator command line")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    args = parser.parse_args()

    try:
        if not args.simulator.strip():
            raise CheckError("no simulator command given")
        design = json.loads(args.design.read_text())
        bench = design.get("bench") or {}
        if not bench.get("plusargs") or not bench.get("files") or not design.get("clocks"):
            raise CheckError(f"{args.design}: no bench runs, bench files or clocks")
        period = design["clocks"][0]["period_ns"]
        sources = [args.rtl_root / name for name in design["files"]] + args.macros
        sources += [Path(name) for name in bench["files"]] + args.checker
        checkers = set()
        for path in args.checker:
            if path.stem not in CHECKERS:
                raise CheckError(f"{path}: no result line is known for this checker")
            checkers.add(CHECKERS[path.stem])
        for path in sources + [args.models]:
            if not path.is_file():
                raise CheckError(f"{path}: missing")
        runs = list(bench["plusargs"]) + args.extra
        if args.only is not None:
            runs = [plusargs for plusargs in runs if run_name(plusargs) in args.only]
            if len(runs) != len(args.only):
                raise CheckError(f"runs {args.only} asked, {len(runs)} found")
        args.work.mkdir(parents=True, exist_ok=True)
        (args.work / "files.f").write_text("".join(f"{path}\n" for path in sources))
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"sram check: FAIL: {error}")
        return 1

    rows = []
    failed = 0
    for plusargs in runs:
        name = run_name(plusargs)
        log = args.work / f"{name}.log"
        command = shlex.split(args.simulator) + ["-f", str(args.models), "-f", str(args.work / "files.f"),
                                                 "--top", bench["top"]] + plusargs.split() + [f"+period_ns={period}"]
        (args.work / f"{name}.cmd").write_text(shlex.join(command) + "\n")
        start = time.monotonic()
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       start_new_session=True)
            output, _ = process.communicate(timeout=args.timeout)
            summary, faults = judge(output, process.returncode, "scan_window" in plusargs, checkers)
        except OSError as error:
            output, summary, faults = "", None, [f"the simulator did not start: {error}"]
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            output, _ = process.communicate()
            summary, faults = None, [f"the run ran out of its {args.timeout} s"]
        seconds = time.monotonic() - start
        log.write_text(output)
        if faults:
            failed += 1
            rows.append(f"sram {name}: FAIL in {seconds:.1f} s, log in {log}")
            rows += [f"  {fault}" for fault in faults[:10]]
        else:
            rows.append(f"sram {name}: PASS in {seconds:.1f} s, {summary}")
        print(rows[-1] if not faults else "\n".join(rows[-1 - len(faults[:10]):]), flush=True)

    verdict = "FAIL" if failed else "PASS"
    rows.append(f"sram check: {verdict}, {len(runs) - failed} of {len(runs)} runs pass")
    (args.work / "report.txt").write_text("\n".join(rows) + "\n")
    print(rows[-1])
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
