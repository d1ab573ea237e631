import argparse
import os
import random
import re
import shlex
import signal
import subprocess
import sys
from dataclasses import dataclass
from pathlib import Path

HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
FLOP = re.compile(r"^(\d+) (\S+) ([01])$")
PORT = re.compile(r"^\s*(input|output)\s+\[(\d+):0\]\s+(scan_in|scan_out)\s*;", re.MULTILINE)
RESULT = re.compile(r"^CHAIN scan_out\[(\d+)\] listed (\d+) measured (-?\d+) compared (\d+) misses (\d+) (PASS|FAIL)$")

LANES = 8
PATTERN_BITS = 300

# a lone one among zeros and a lone zero among ones ahead of the random bits
MARKERS = [0] * 6 + [1] + [0] * 6 + [1] * 6 + [0] + [1] * 6


class CheckError(Exception):
    pass


@dataclass
class Chain:
    name: str
    in_bit: int
    out_bit: int
    length: int
    inversion: int


def read_chains(path):
    if not path.is_file():
        raise CheckError(f"{path}: no chain file")
    chains = []
    flops = set()
    current = None
    expected_position = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = HEADER.match(line)
        flop = FLOP.match(line)
        if header:
            if current is not None and expected_position != current["length"]:
                raise CheckError(f"{path}:{number}: chain {current['index']} lists {expected_position} flops, "
                                 f"its header {current['length']}")
            index, in_bit, out_bit, length = (int(field) for field in header.groups())
            if index != len(chains):
                raise CheckError(f"{path}:{number}: chain {index} where chain {len(chains)} was due")
            if length == 0:
                raise CheckError(f"{path}:{number}: chain {index} is empty")
            current = {"index": index, "in": in_bit, "out": out_bit, "length": length, "parity": None}
            chains.append(current)
            expected_position = 0
        elif flop and current is not None:
            position, name, parity = int(flop.group(1)), flop.group(2), int(flop.group(3))
            if position != expected_position:
                raise CheckError(f"{path}:{number}: position {position} where {expected_position} was due")
            if position >= current["length"]:
                raise CheckError(f"{path}:{number}: chain {current['index']} runs past its length {current['length']}")
            if name in flops:
                raise CheckError(f"{path}:{number}: {name} stands in a chain twice")
            flops.add(name)
            current["parity"] = parity
            expected_position += 1
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line!r}")
    if current is None:
        raise CheckError(f"{path}: no chain")
    if expected_position != current["length"]:
        raise CheckError(f"{path}: chain {current['index']} lists {expected_position} flops, its header {current['length']}")

    # the last column counts the inversions ahead of each flop, and the last flop's QN inverts once more
    return [Chain(f"chain {entry['index']}", entry["in"], entry["out"], entry["length"], (entry["parity"] + 1) % 2)
            for entry in chains]


def scan_width(netlist, module):
    text = netlist.read_text()
    start = text.find(f"module {module} ")
    if start < 0:
        raise CheckError(f"{netlist}: no module {module}")
    end = text.find("endmodule", start)
    widths = {}
    for direction, high, port in PORT.findall(text[start:end]):
        widths[port] = int(high) + 1
    if set(widths) != {"scan_in", "scan_out"} or widths["scan_in"] != widths["scan_out"]:
        raise CheckError(f"{netlist}: scan ports of {module} not found or of unequal widths: {widths}")
    return widths["scan_in"]


def top_chains(lane_chains, own_chains, lane_width):
    chains = []
    for lane in range(LANES):
        for chain in lane_chains:
            chains.append(Chain(f"lane {lane} {chain.name}", lane * lane_width + chain.in_bit,
                                lane * lane_width + chain.out_bit, chain.length, chain.inversion))
    for chain in own_chains:
        chains.append(Chain(f"top {chain.name}", chain.in_bit, chain.out_bit, chain.length, chain.inversion))
    return chains


def check_coverage(chains, width):
    for side in ("in_bit", "out_bit"):
        bits = sorted(getattr(chain, side) for chain in chains)
        if bits != list(range(width)):
            raise CheckError(f"the chains use {side.replace('_bit', '')} bits {bits}, the ports have {width}")


def patterns(chains, cycles, seed):
    stimulus = {}
    for chain in chains:
        draw = random.Random(seed * 1000 + chain.in_bit)
        bits = MARKERS + [draw.getrandbits(1) for _ in range(cycles - len(MARKERS))]
        stimulus[chain.in_bit] = bits
    return stimulus


def write_run_files(chains, width, work, seed):
    cycles = max(chain.length for chain in chains) + PATTERN_BITS
    stimulus = patterns(chains, cycles, seed)
    by_out = {chain.out_bit: chain for chain in chains}

    with open(work / "stimulus.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(stimulus[bit][cycle]) for bit in reversed(range(width))) + "\n")

    # every flop starts unknown, so each output must stay unknown for exactly its chain's length
    with open(work / "expected.mem", "w") as handle:
        for cycle in range(cycles + 1):
            word = []
            for bit in reversed(range(width)):
                chain = by_out[bit]
                if cycle < chain.length:
                    word.append("x")
                else:
                    word.append(str(stimulus[chain.in_bit][cycle - chain.length] ^ chain.inversion))
            handle.write("".join(word) + "\n")

    with open(work / "lengths.mem", "w") as handle:
        for bit in range(width):
            handle.write(f"{by_out[bit].length:04x}\n")
    return cycles


def judge(log, chains, cycles, width, returncode):
    results = {}
    passed_line = False
    for line in log.splitlines():
        match = RESULT.match(line.strip())
        if match:
            results[int(match.group(1))] = match
        elif line.startswith("SCAN PASS"):
            passed_line = True

    faults = []
    rows = []
    for chain in sorted(chains, key=lambda entry: entry.out_bit):
        match = results.get(chain.out_bit)
        if match is None:
            faults.append(f"scan_out[{chain.out_bit}]: no result from the bench")
            rows.append(f"{chain.name:<22} scan_in[{chain.in_bit}] -> scan_out[{chain.out_bit}]  no result  FAIL")
            continue
        listed, measured, compared, misses = (int(match.group(index)) for index in (2, 3, 4, 5))
        verdict = "PASS"
        if listed != chain.length:
            faults.append(f"scan_out[{chain.out_bit}]: the bench read length {listed}, the chain file lists {chain.length}")
            verdict = "FAIL"
        if measured != chain.length:
            faults.append(f"scan_out[{chain.out_bit}]: first known bit after {measured} edges, the chain file lists {chain.length} flops")
            verdict = "FAIL"
        if misses or match.group(6) != "PASS":
            faults.append(f"scan_out[{chain.out_bit}]: {misses} bits differ from the pattern")
            verdict = "FAIL"
        if compared != cycles + 1 - chain.length:
            faults.append(f"scan_out[{chain.out_bit}]: {compared} bits compared, {cycles + 1 - chain.length} due")
            verdict = "FAIL"
        rows.append(f"{chain.name:<22} scan_in[{chain.in_bit}] -> scan_out[{chain.out_bit}]  length {chain.length}  "
                    f"measured {measured}  inversion {chain.inversion}  bits {compared}  misses {misses}  {verdict}")
    if len(results) != width:
        faults.append(f"the bench reported {len(results)} chains, the ports have {width}")
    if returncode != 0:
        faults.append(f"the simulation exited with {returncode}")
    if not passed_line:
        faults.append("the bench printed no pass line")
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a placed netlist and "
                                                 "compare it at scan_out against the chain files.")
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--lane-netlist", type=Path, help="the lane's placed netlist, at the top")
    parser.add_argument("--lane-chains", type=Path, help="the lane's chain file, at the top")
    parser.add_argument("--models", type=Path, required=True, help="option file of the cell models")
    parser.add_argument("--macros", type=Path, nargs="+", required=True, help="SRAM models")
    parser.add_argument("--bench", type=Path, nargs="+", required=True, help="bench sources")
    parser.add_argument("--top", required=True, help="bench module")
    parser.add_argument("--simulator", required=True, help="simulator command line")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        if not args.simulator.strip():
            raise CheckError("no simulator command given")
        sources = [args.netlist] + args.macros + args.bench
        if args.level == "top":
            if args.lane_netlist is None or args.lane_chains is None:
                raise CheckError("the top needs --lane-netlist and --lane-chains")
            sources.insert(1, args.lane_netlist)
        for path in sources + [args.models]:
            if not path.is_file():
                raise CheckError(f"{path}: missing")

        width = scan_width(args.netlist, "lpm_lane" if args.level == "lane" else "lpm_top")
        chains = read_chains(args.chains)
        if args.level == "top":
            lane_width = scan_width(args.lane_netlist, "lpm_lane")
            lane_chains = read_chains(args.lane_chains)
            check_coverage(lane_chains, lane_width)
            chains = top_chains(lane_chains, chains, lane_width)
        check_coverage(chains, width)

        args.work.mkdir(parents=True, exist_ok=True)
        cycles = write_run_files(chains, width, args.work, args.seed)

        command = shlex.split(args.simulator) + ["-f", str(args.models)] + [str(path) for path in sources] + [
            "--top", args.top,
            f"+stimulus={args.work / 'stimulus.mem'}",
            f"+expected={args.work / 'expected.mem'}",
            f"+lengths={args.work / 'lengths.mem'}",
            f"+cycles={cycles}",
            f"+width={width}",
        ]
        (args.work / "command.txt").write_text(shlex.join(command) + "\n")
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       start_new_session=True)
        except OSError as error:
            raise CheckError(f"the simulator did not start: {error}")
        try:
            output, _ = process.communicate(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.communicate()
            raise CheckError(f"the simulation ran out of its {args.timeout} s")
        (args.work / "sim.log").write_text(output)

        rows, faults = judge(output, chains, cycles, width, process.returncode)
    except CheckError as error:
        print(f"scan shift {args.level}: FAIL: {error}")
        return 1

    report = "\n".join(rows + [f"{len(chains)} chains over {cycles} shift cycles"] + faults) + "\n"
    (args.work / "report.txt").write_text(report)
    print(report, end="")
    if faults:
        print(f"scan shift {args.level}: FAIL, log in {args.work / 'sim.log'}")
        return 1
    print(f"scan shift {args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
