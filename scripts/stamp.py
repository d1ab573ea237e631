import argparse
import hashlib
import json
import os
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Write a stamp of input contents and settings, touching it only when they change.")
    parser.add_argument("stamp")
    parser.add_argument("--file", action="append", default=[], help="an input file, or a folder taken whole")
    parser.add_argument("--design", action="append", default=[], help="a design description and the files it lists")
    parser.add_argument("--setting", action="append", default=[], help="a setting that shapes the result")
    args = parser.parse_args()

    paths = list(args.file)
    for design in args.design:
        if not os.path.isfile(design):
            sys.exit(f"stamp: design description {design} is missing")
        with open(design) as handle:
            description = json.load(handle)
        paths.append(design)
        paths.extend(description.get("files") or [])

    lines = []
    for path in paths:
        if os.path.isdir(path):
            for folder, _, names in sorted(os.walk(path)):
                for name in sorted(names):
                    member = os.path.join(folder, name)
                    lines.append(f"file {member} {file_digest(member)}")
        elif os.path.isfile(path):
            lines.append(f"file {path} {file_digest(path)}")
        else:
            sys.exit(f"stamp: input {path} is missing")
    lines.extend(f"setting {setting}" for setting in args.setting)
    text = "\n".join(lines) + "\n"

    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.stamp + ".new", args.stamp)


if __name__ == "__main__":
    main()
