import argparse
import os
import re
import sys

from check_floorplan import read_settings

GROUP = re.compile(r"(top|lane(\d+))\s+flops\s+(\d+), arrival (-?[\d.]+) to (-?[\d.]+), mean (-?[\d.]+), "
                   r"([-+][\d.]+) from the top's mean")
SLACK = re.compile(r"flat (setup|hold) slack (-?[\d.]+) at (\S+), total negative (-?[\d.]+)")
TIMEOUT_STATUS = 124


def last_error(log):
    if not os.path.isfile(log):
        return "no log"
    with open(log, errors="replace") as handle:
        lines = [line.strip() for line in handle if line.strip()]
    errors = [line for line in lines if "error" in line.lower()]
    return (errors or lines or ["empty log"])[-1]


def read_status(path):
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing, so the session did not run")
    text = open(path).read().strip()
    if not text.isdigit():
        raise ValueError(f"{path} holds no exit status")
    return int(text)


def read_report(path, lanes):
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    groups = {}
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            group = GROUP.fullmatch(line)
            slack = SLACK.fullmatch(line)
            if group:
                groups[group.group(1)] = {"flops": int(group.group(3)), "low": float(group.group(4)),
                                          "high": float(group.group(5)), "offset": float(group.group(7))}
            elif slack:
                slacks[slack.group(1)] = {"worst": float(slack.group(2)), "endpoint": slack.group(3),
                                          "total": float(slack.group(4))}
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
    wanted = ["top"] + [f"lane{lane}" for lane in range(lanes)]
    missing = [name for name in wanted if name not in groups] + [side for side in ("setup", "hold") if side not in slacks]
    if missing:
        raise ValueError(f"{path}: no line for {', '.join(missing)}")
    extra = sorted(set(groups) - set(wanted))
    if extra:
        raise ValueError(f"{path}: groups {', '.join(extra)} beyond the {lanes} lanes")
    return groups, slacks


def judge(folder, session, lanes, limit):
    faults = []
    try:
        status = read_status(os.path.join(folder, f"flat_{session}.status"))
    except ValueError as error:
        return [str(error)], None
    log = os.path.join(folder, f"flat_{session}.log")
    if status == TIMEOUT_STATUS:
        faults.append(f"the session timed out, see {log}")
    elif status != 0:
        faults.append(f"the session ended with exit {status}: {last_error(log)}")
    try:
        groups, slacks = read_report(os.path.join(folder, f"flat_{session}.rpt"), lanes)
    except (OSError, ValueError) as error:
        faults.append(str(error))
        return faults, None
    for name, group in sorted(groups.items()):
        if name != "top" and abs(group["offset"]) > limit:
            faults.append(f"{name} is clocked {group['offset']:+.1f} ps from the top's registers, over {limit:g} ps")
    for side, slack in slacks.items():
        if slack["worst"] < 0 or slack["total"] < 0:
            faults.append(f"{side} slack {slack['worst']:.1f} ps at {slack['endpoint']}, total {slack['total']:.1f} ps")
    offsets = [group["offset"] for name, group in groups.items() if name != "top"]
    figures = (slacks["setup"]["worst"], slacks["setup"]["total"], slacks["hold"]["worst"], slacks["hold"]["total"],
               min(offsets), max(offsets))
    return faults, figures


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing sessions of the top with the lanes' netlists.")
    parser.add_argument("folder", help="where the sessions left their reports, logs and exit statuses")
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE_CORNER of each session")
    parser.add_argument("--settings", nargs="+", required=True, help="the top's flow settings, which hold the lane offset limit")
    parser.add_argument("--inputs", nargs="+", default=[], help="netlists, wires and databases that the sessions read")
    args = parser.parse_args()

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    for path in missing:
        print(f"FAIL missing input {path}")

    try:
        settings = {}
        for path in args.settings:
            settings.update(read_settings(path))
        limit = float(settings["lane_skew_limit"])
        lanes = int(settings["lane_columns"]) * int(settings["lane_rows"])
    except (KeyError, ValueError) as error:
        sys.exit(f"check-flat: FAIL, settings not read: {error}")

    print(f"flat timing of the top with the lanes' netlists, lane offset limit {limit:g} ps, figures in ps")
    print(f"{'session':10} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10} {'lane offsets':>16}  result")
    failed = []
    for session in args.sessions:
        faults, figures = judge(args.folder, session, lanes, limit)
        if figures:
            setup, setup_total, hold, hold_total, low, high = figures
            print(f"{session:10} {setup:10.1f} {setup_total:10.1f} {hold:10.1f} {hold_total:10.1f} "
                  f"{f'{low:+.1f} to {high:+.1f}':>16}  {'FAIL' if faults else 'PASS'}")
        else:
            print(f"{session:10} {'no figures':>10}{'':55}  FAIL")
        for fault in faults:
            print(f"    {fault}")
        if faults:
            failed.append(session)
    if missing:
        print(f"check-flat: FAIL, {len(missing)} inputs missing")
        sys.exit(1)
    if failed:
        print(f"check-flat: FAIL in {len(failed)} of {len(args.sessions)} sessions: {' '.join(failed)}")
        sys.exit(1)
    print(f"check-flat: PASS in all {len(args.sessions)} sessions")


if __name__ == "__main__":
    main()
