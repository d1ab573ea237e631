import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="List the RTL files or include folders of a design description.")
    parser.add_argument("design")
    parser.add_argument("--include", action="store_true", help="list the include folders instead of the files")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    key = "inc" if args.include else "files"
    entries = design.get(key) or []
    if not args.include and not entries:
        sys.exit(f"{args.design}: no RTL files listed")
    for entry in entries:
        print(entry)


if __name__ == "__main__":
    main()
