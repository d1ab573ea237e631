import argparse
import math
import sys

from def_shapes import Layout, overlaps


def lattice(low, high, pitch, margin):
    """Positions of a grid of pitch/2 centred between low and high, margin clear of both ends."""
    step = pitch / 2
    count = int(math.floor((high - low - 2 * margin) / step)) + 1
    start = low + (high - low - (count - 1) * step) / 2
    return [start + index * step for index in range(count)]


def main():
    parser = argparse.ArgumentParser(
        description="Write the bump feed points of the supply nets as power.sources for the sign-off configuration.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail in um")
    parser.add_argument("--pad", type=float, default=16.0, help="side of a bump pad in um")
    parser.add_argument("--step", type=float, default=2.0, help="spacing of the feed points along a strap in um")
    args = parser.parse_args()

    layout = Layout(args.def_file)
    die_x0, die_y0, die_x1, die_y1 = layout.die
    keepouts = [box for kind, box in layout.blockages if kind == "placement"]
    if not keepouts:
        sys.exit(f"{args.def_file}: no placement blockage marks the keep-out")

    half = args.pad / 2
    xs = lattice(die_x0, die_x1, args.pitch, half)
    ys = lattice(die_y0, die_y1, args.pitch, half)

    # the power rail takes the even lattice points and the ground rail the odd ones, half a pitch apart on both axes
    sources = {args.power: [], args.ground: []}
    bumps = {args.power: 0, args.ground: 0}
    for column, x in enumerate(xs):
        for row, y in enumerate(ys):
            if column % 2 != row % 2:
                continue
            net = args.power if column % 2 == 0 else args.ground
            pad = (x - half, y - half, x + half, y + half)
            if any(overlaps(pad, keepout) for keepout in keepouts):
                continue
            straps = [box for layer, box in layout.special.get(net, [])
                      if layer == args.layer and box[2] - box[0] < box[3] - box[1]]
            points = []
            for strap in straps:
                centre = (strap[0] + strap[2]) / 2
                if not pad[0] <= centre <= pad[2]:
                    continue
                count = int(math.floor(args.pad / args.step)) + 1
                for index in range(count):
                    point_y = pad[1] + index * args.step
                    if strap[1] <= point_y <= strap[3]:
                        points.append((centre, point_y))
            if not points:
                sys.exit(f"no {args.layer} strap of {net} under the bump at ({x:.3f}, {y:.3f})")
            sources[net].extend(points)
            bumps[net] += 1

    with open(args.output, "w") as handle:
        handle.write(f"# written by scripts/bump_sources.py from {args.def_file}: "
                     f"{bumps[args.power]} {args.power} and {bumps[args.ground]} {args.ground} bumps\n")
        handle.write("[power]\n")
        for net in (args.power, args.ground):
            entries = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in sources[net])
            handle.write(f"sources.{net} = [{entries}]\n")
    print(f"{bumps[args.power]} {args.power} bumps with {len(sources[args.power])} points, "
          f"{bumps[args.ground]} {args.ground} bumps with {len(sources[args.ground])} points")


if __name__ == "__main__":
    main()
