#!/usr/bin/env python3
"""Write sign-off configurations that feed the grid at a shifted bump array."""

import argparse
import re
import sys
import tomllib

PAD_POINTS = (-6.0, 0.0, 6.0)


# STRAPS FROM THE ROUTED DEF
def read_straps(def_path, layer):
    straps = {}
    units = None
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if not in_special:
                continue
            if line.startswith("END SPECIALNETS"):
                break
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
                continue
            match = re.search(
                r"\b%s \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)" % layer, line)
            if match and net:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                if x0 == x1:
                    straps.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))
    return straps


def read_die(def_path):
    with open(def_path) as handle:
        text = handle.read(200000)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    return [int(value) / units for value in box.groups()]


# BUMP ARRAY OF THE BASE CONFIGURATION
def lattice(points):
    xs = sorted({round(point[1], 3) for point in points})
    centres = sorted({round(point[2], 3) for point in points})
    rows = [centres[index + 1] for index in range(0, len(centres), len(PAD_POINTS))]
    x_pitch = xs[1] - xs[0]
    y_pitch = rows[1] - rows[0]
    for index in range(1, len(xs)):
        if abs(xs[index] - xs[index - 1] - x_pitch) > 1e-3:
            sys.exit("bump columns are not evenly spaced: %s" % xs)
    for index in range(1, len(rows)):
        if abs(rows[index] - rows[index - 1] - y_pitch) > 1e-3:
            sys.exit("bump rows are not evenly spaced: %s" % rows)
    return xs[0], x_pitch, rows[0], y_pitch


def repeat(start, pitch, low, high):
    first = start - pitch * int((start - low) // pitch + 1)
    values = []
    value = first
    while value <= high + 1e-6:
        if value >= low - 1e-6:
            values.append(round(value, 3))
        value += pitch
    return values


def nearest_straps(x, straps, tie):
    distances = sorted((abs(strap[0] - x), strap) for strap in straps)
    best = distances[0][0]
    equal = [strap for distance, strap in distances if distance - best < 1e-3]
    if len(equal) == 1:
        return equal
    if tie == "west":
        return [min(equal)]
    if tie == "east":
        return [max(equal)]
    sys.exit("unknown tie rule %s" % tie)


def sources(net, base_points, straps, die, shift_x, shift_y, tie):
    x0, x_pitch, y0, y_pitch = lattice(base_points)
    columns = repeat(x0 + shift_x, x_pitch, die[0], die[2])
    reach = max(abs(offset) for offset in PAD_POINTS)
    rows = repeat(y0 + shift_y, y_pitch, die[1] - reach, die[3] + reach)
    points = []
    for column in columns:
        for strap in nearest_straps(column, straps[net], tie):
            for row in rows:
                for offset in PAD_POINTS:
                    y = row + offset
                    if strap[1] <= y <= strap[2]:
                        points.append(["M9", round(strap[0], 3), round(y, 3)])
    return points


# CONFIGURATION TEXT
def power_table(feeds):
    lines = ["[power]"]
    for net, points in feeds.items():
        body = ", ".join('["%s", %.3f, %.3f]' % tuple(point) for point in points)
        lines.append("sources.%s = [%s]" % (net, body))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/bdm.toml")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--shift-x", type=float, default=0.0)
    parser.add_argument("--shift-y", type=float, default=0.0)
    parser.add_argument("--tie", choices=["west", "east"], default="west")
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    with open(args.config) as handle:
        text = handle.read()
    straps = read_straps(args.def_path, "M9")
    die = read_die(args.def_path)

    feeds = {}
    for net, base_points in config["power"]["sources"].items():
        if net not in straps:
            sys.exit("no M9 strap of %s in %s" % (net, args.def_path))
        feeds[net] = sources(net, base_points, straps, die, args.shift_x, args.shift_y, args.tie)
        if not feeds[net]:
            sys.exit("no feed point of %s lies on a strap" % net)

    # The generated file is the base configuration with its power table replaced.
    head, marker, _ = text.partition("\n[power]")
    if not marker:
        sys.exit("%s has no [power] table" % args.config)
    head = re.sub(r"\n# POWER\n(#.*\n)*$", "\n", head + "\n")
    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/bump_configs.py from %s and %s.\n" % (args.config, args.def_path))
        handle.write('name = "%s"\n' % args.name)
        handle.write(head)
        handle.write("\n# POWER\n# The bump array shifted by %.2f um east and %.2f um north; a bump midway between\n"
                     "# two straps of its net feeds the one to its %s.\n" % (args.shift_x, args.shift_y, args.tie))
        handle.write(power_table(feeds))
    for net, points in feeds.items():
        print("%s: %d feed points on straps at x = %s" % (
            net, len(points), " ".join("%.3f" % x for x in sorted({point[1] for point in points}))))


if __name__ == "__main__":
    main()
