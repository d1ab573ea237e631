import argparse
import fnmatch
import re
import sys


def drop_ports(text, ports):
    header = re.search(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit("netlist_edit: no module header found")
    names = [name.strip() for name in header.group(2).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"netlist_edit: module {header.group(1)} has no port {port}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(2)] + kept + text[header.end(2):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            sys.exit(f"netlist_edit: port {port} is not declared once as an output")
    return text


def drop_instances(text, patterns):
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(.*?\)\s*;\s*\n",
                           re.M | re.S)
    dropped = 0

    def replace(match):
        nonlocal dropped
        if any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in patterns):
            dropped += 1
            return ""
        return match.group(0)

    return statement.sub(replace, text), dropped


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist without some output ports or cells.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--drop-port", action="append", default=[], help="an output port that becomes a wire")
    parser.add_argument("--drop-cell", action="append", default=[], help="a cell name pattern whose instances go")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    if args.drop_port:
        text = drop_ports(text, args.drop_port)
    if args.drop_cell:
        text, dropped = drop_instances(text, args.drop_cell)
        print(f"netlist_edit: {dropped} instances of {' '.join(args.drop_cell)} dropped")
    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
