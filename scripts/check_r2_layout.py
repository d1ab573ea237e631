import argparse
import collections
import glob
import os
import re
import subprocess
import sys
import tempfile
import tomllib

from check_kit_eco import Layout, ParseError

ROW = re.compile(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (N|S|FN|FS) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;")
SITE_SIZE = re.compile(r"^SITE (\S+)\s*$(.*?)^END \1\s*$", re.M | re.S)
GROUPS = (("M1 and M2 rails", ("M1", "M2")), ("M7 connectors", ("M7",)), ("M8 and M9 power shapes", ("M8", "M9")))
BUMP_SOURCES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "bump_sources.py")


class Report:
    def __init__(self):
        self.passed = []
        self.failed = []

    def item(self, name, faults, figures):
        print(f"{'FAIL' if faults else 'PASS'} {name}: {figures}")
        for fault in faults:
            print(f"    {fault}")
        (self.failed if faults else self.passed).append(name)


# rows and sites

def read_rows(path):
    rows = collections.Counter()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("COMPONENTS "):
                break
            if not line.startswith("ROW "):
                continue
            match = ROW.fullmatch(line.strip())
            if not match:
                raise ParseError(f"{path}:{number}: unread row {line.strip()!r}")
            site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()[1:]
            rows[(site, int(x), int(y), orient, int(count_x), int(count_y), int(step_x), int(step_y))] += 1
    if not rows:
        raise ParseError(f"{path}: no ROW line")
    return rows


def read_sites(folder):
    sites = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        with open(path) as handle:
            text = handle.read()
        for name, body in SITE_SIZE.findall(text):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    if not sites:
        raise ParseError(f"{folder}: no SITE in any LEF")
    return sites


def core_box(layout, rows, sites):
    boxes = []
    for site, x, y, _, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise ParseError(f"{layout.path}: rows of site {site}, which no LEF defines")
        width, height = (round(value * layout.units) for value in sites[site])
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def box_text(layout, box):
    return f"({layout.microns(box[0])} {layout.microns(box[1])}) ({layout.microns(box[2])} {layout.microns(box[3])})"


def check_outline(report, start, final, start_rows, final_rows, sites):
    faults = []
    if start.units != final.units:
        faults.append(f"database units {final.units}, the kit update's top {start.units}")
    if start.die != final.die:
        faults.append(f"die {final.die}, the kit update's top {start.die}")
    start_core = core_box(start, start_rows, sites)
    final_core = core_box(final, final_rows, sites)
    if start_core != final_core:
        faults.append(f"core {box_text(final, final_core)}, the kit update's top {box_text(start, start_core)}")
    die = " ".join(f"({start.microns(x)} {start.microns(y)})" for x, y in start.die)
    report.item("die and core", faults, f"die {die}, core {box_text(start, start_core)} um, "
                                        f"{sum(final_rows.values()):,} rows against {sum(start_rows.values()):,}")


# lanes

def place_text(layout, entry):
    master, place = entry
    if place is None or place[0] == "UNPLACED":
        return f"{master} unplaced"
    return f"{master} at ({layout.microns(place[1])} {layout.microns(place[2])}) {place[3]}"


def check_lanes(report, start, final, master):
    faults = []
    before = {name: entry for name, entry in start.components.items() if entry[0] == master}
    after = {name: entry for name, entry in final.components.items() if entry[0] == master}
    if not before:
        faults.append(f"{start.path}: no instance of {master}")
    for name in sorted(set(before) - set(after)):
        faults.append(f"{name} is gone, at {place_text(start, before[name])} in the kit update's top")
    for name in sorted(set(after) - set(before)):
        faults.append(f"{name} is new, {place_text(final, after[name])}")
    for name in sorted(set(before) & set(after)):
        old, new = before[name][1], after[name][1]
        if old is None or new is None or old[0] == "UNPLACED" or new[0] == "UNPLACED" or old[1:] != new[1:]:
            faults.append(f"{name}: {place_text(final, after[name])}, the kit update's top {place_text(start, before[name])}")
    report.item("lanes", faults, f"{len(before)} instances of {master}, {len(after)} in the layout, "
                                 f"origin and orientation of each compared")


# special wires by layer

def layer_of(shape):
    return shape[1] if shape[0] in ("rect", "polygon") else shape[2]


def geometry(layout, shape):
    # the routing status and the shape's role are left out, so that a kept wire may be written FIXED or as another role
    kind = shape[0]
    if kind == "wire":
        _, _, layer, width, _, mask, ends = shape
        return ("wire", layer, int(width), mask, tuple(tuple(int(value) for value in end) for end in ends))
    if kind == "via":
        _, _, layer, _, via, orient, array, mask, point = shape
        definition = layout.vias.get(via, f"the kit's {via}")
        return ("via", layer, definition, via, orient, array, mask, tuple(int(value) for value in point))
    if kind == "point":
        _, _, layer, width, _, point = shape
        return ("point", layer, int(width), tuple(int(value) for value in point))
    return (kind, shape[1], tuple(tuple(int(value) for value in point) for point in shape[2]))


def shapes_on(layout, layers):
    shapes = collections.Counter()
    for net, (_, entries) in layout.special.items():
        for shape, count in entries.items():
            if layer_of(shape) in layers:
                shapes[(net,) + geometry(layout, shape)] += count
    return shapes


def shape_text(layout, shape):
    net, kind, layer = shape[:3]
    if kind == "wire":
        width, mask, ends = shape[3:]
        (x0, y0, *_), (x1, y1, *_) = ends
        text = (f"{net} wire on {layer} width {layout.microns(width)} from ({layout.microns(x0)} {layout.microns(y0)}) "
                f"to ({layout.microns(x1)} {layout.microns(y1)})")
    elif kind == "via":
        _, via, orient, array, mask, (x, y) = shape[3:]
        text = f"{net} via {via} from {layer} at ({layout.microns(x)} {layout.microns(y)})"
        text += "".join(f" {part}" for part in (orient, array) if part)
    elif kind == "point":
        width, (x, y, *_) = shape[3:]
        text = f"{net} point on {layer} width {layout.microns(width)} at ({layout.microns(x)} {layout.microns(y)})"
    else:
        points = " ".join(f"({layout.microns(x)} {layout.microns(y)})" for x, y, *_ in shape[3])
        text = f"{net} {kind} on {layer} {points}"
    mask = shape[4] if kind == "wire" else shape[7] if kind == "via" else ""
    return text + (f" mask {mask}" if mask else "")


def check_layers(report, start, final, name, layers):
    before = shapes_on(start, layers)
    after = shapes_on(final, layers)
    faults = []
    if not before:
        faults.append(f"{start.path}: no special wire or via on {' '.join(layers)}")
    gone = before - after
    new = after - before
    for shape, count in sorted(gone.items()):
        faults.append(f"gone: {shape_text(start, shape)}" + (f" ({count} times)" if count > 1 else ""))
    for shape, count in sorted(new.items()):
        faults.append(f"new: {shape_text(final, shape)}" + (f" ({count} times)" if count > 1 else ""))
    kinds = collections.Counter((shape[0], shape[2], shape[1]) for shape in before.elements())
    figures = ", ".join(f"{net} {layer} {count:,} {kind}s" for (net, layer, kind), count in sorted(kinds.items()))
    summary = f"{sum(gone.values()):,} gone and {sum(new.values()):,} new" if gone or new else "all equal"
    report.item(name, faults, f"{figures or 'none'} in the kit update's top, {summary}")


# bump feed points, as the sign-off configuration takes them

def start_feed_points(path, folder, name):
    output = os.path.join(folder, f"{name}.toml")
    process = subprocess.Popen([sys.executable, BUMP_SOURCES, path, output], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    return process, output


def read_feed_points(process, output, path):
    text, _ = process.communicate()
    if process.returncode != 0:
        raise ParseError(f"no feed points from {path}: {text.strip().splitlines()[-1] if text.strip() else 'no output'} "
                         f"(exit {process.returncode})")
    with open(output, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources or not all(sources.values()):
        raise ParseError(f"{output}: no feed point of some net, from {path}")
    points = collections.Counter()
    for net, entries in sources.items():
        for layer, x, y in entries:
            points[(net, layer, round(x, 3), round(y, 3))] += 1
    return points


def check_feed_points(report, start_points, final_points):
    faults = []
    gone = start_points - final_points
    new = final_points - start_points
    for net, layer, x, y in sorted(gone):
        faults.append(f"gone: {net} on {layer} at ({x:.3f} {y:.3f})")
    for net, layer, x, y in sorted(new):
        faults.append(f"new: {net} on {layer} at ({x:.3f} {y:.3f})")
    nets = collections.Counter(net for net, *_ in start_points.elements())
    report.item("feed points", faults, ", ".join(f"{net} {count:,}" for net, count in sorted(nets.items())) +
                " points on the bump straps in the kit update's top, " +
                (f"{sum(gone.values()):,} gone and {sum(new.values()):,} new" if gone or new else "all equal"))


def main():
    parser = argparse.ArgumentParser(description="Compare the re-implemented top's final layout with the kit update's "
                                                 "final top: die and core, lanes, M1 and M2 rails, M7 connectors, "
                                                 "M8 and M9 power shapes and the bump feed points.")
    parser.add_argument("--start", required=True, help="DEF of the kit update's final top")
    parser.add_argument("--def", dest="final", required=True, help="DEF of the re-implemented top's final layout")
    parser.add_argument("--lane-master", default="lpm_lane")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef"),
                        help="folder of the kit's LEF files, for the row sites")
    args = parser.parse_args()

    report = Report()
    print(f"layout {args.final} against the kit update's top {args.start}")
    runs = []
    with tempfile.TemporaryDirectory() as folder:
        try:
            for path in (args.start, args.final):
                if not os.path.isfile(path):
                    raise ParseError(f"{path}: missing")
            # the feed points take a while on a full DEF, so both run while the layouts are read
            start_run = start_feed_points(args.start, folder, "start")
            runs.append(start_run[0])
            final_run = start_feed_points(args.final, folder, "final")
            runs.append(final_run[0])
            sites = read_sites(args.lef)
            macro = lambda master: master == args.lane_master
            start = Layout(args.start, macro)
            final = Layout(args.final, macro)
            start_rows = read_rows(args.start)
            final_rows = read_rows(args.final)
            start_points = read_feed_points(*start_run, args.start)
            final_points = read_feed_points(*final_run, args.final)
        except (OSError, ParseError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL inputs not read: {error}")
            print("check-r2-layout: FAIL")
            return 1
        finally:
            for run in runs:
                if run.poll() is None:
                    run.kill()
                    run.communicate()

    check_outline(report, start, final, start_rows, final_rows, sites)
    check_lanes(report, start, final, args.lane_master)
    for name, layers in GROUPS:
        check_layers(report, start, final, name, layers)
    check_feed_points(report, start_points, final_points)
    if report.failed:
        print(f"check-r2-layout: FAIL, {len(report.passed)} passed, {len(report.failed)} failed: {', '.join(report.failed)}")
        return 1
    print(f"check-r2-layout: PASS, all {len(report.passed)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
