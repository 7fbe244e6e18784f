#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^  (\w+) (\\\S+|\w+) +\($")
PIN = re.compile(r"^\s+\.(\w+)\((.*?)\s*\),?$")
TYPE_LINE = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$")
SYNC_INSTANCE = re.compile(r"\b(bdm_sync|bdm_reset_sync)\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", re.S)


class ReportError(Exception):
    pass


def cell_types(path):
    # One line a cell type in the flat cell report: count, area, type.
    counts = {}
    areas = {}
    total = None
    for line in Path(path).read_text().splitlines():
        match = TYPE_LINE.match(line)
        if not match:
            continue
        count, area, name = int(match.group(1)), float(match.group(2)), match.group(3)
        if name == "cells":
            total = count
            continue
        counts[name] = count
        areas[name] = area / count
    if not areas or total != sum(counts.values()):
        raise ReportError(f"{path}: cell types missing or not adding up to the total")
    return counts, areas


def synchronizer_names(rtl):
    names = set()
    for source in sorted(Path(rtl).rglob("*.sv")):
        for match in SYNC_INSTANCE.finditer(source.read_text()):
            names.add(match.group(2))
    if not names:
        raise ReportError(f"{rtl}: no synchronizer instances found")
    return names


def read_netlist(path):
    instances = []
    current = None
    ended = False
    for number, line in enumerate(Path(path).open(), 1):
        if line.startswith("endmodule"):
            ended = True
        if current is None:
            match = INSTANCE.match(line)
            if match:
                current = (match.group(1), match.group(2).lstrip("\\"), {})
            continue
        if line.startswith("  );"):
            instances.append(current)
            current = None
            continue
        match = PIN.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: unparsed pin line {line.strip()!r}")
        current[2][match.group(1)] = match.group(2).strip()
    if current is not None:
        raise ReportError(f"{path}: instance {current[1]} has no end")
    if not instances or not ended:
        raise ReportError(f"{path}: no instances or no end of module")
    return instances


# UNITS
# Lanes and shared units are the top's instances; cells without a unit prefix
# are the top's own glue.
def unit_of(name):
    parts = name.split(".")
    if parts[0].startswith("g_lane["):
        return parts[0]
    if parts[0].startswith("u_") and len(parts) > 1:
        return parts[0]
    return "top"


def lane_part(name):
    parts = name.split(".")
    if len(parts) > 3 and parts[2].startswith("u_"):
        return parts[2]
    return "lane"


def clock_root(net, drivers, ports):
    seen = 0
    while net not in ports:
        if net not in drivers or seen > 32:
            return None
        net = drivers[net]
        seen += 1
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="flat cell report with count, area and type")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--chains", nargs="*", default=[], help="clock=count, for chain lengths")
    args = parser.parse_args()

    counts, areas = cell_types(args.cells)
    syncs = synchronizer_names(args.rtl)
    instances = read_netlist(args.netlist)

    # The netlist must hold exactly the cells that the report counts.
    found = Counter(kind for kind, _, _ in instances)
    for kind in sorted(set(found) | set(counts)):
        if found[kind] != counts.get(kind, 0):
            raise ReportError(f"{kind}: {found[kind]} in the netlist, {counts.get(kind, 0)} in {args.cells}")

    # CLOCK NETS
    # A clock pin reaches its port through clock gates and buffers only.
    ports = {"dsp_clk", "ring_clk"}
    drivers = {}
    for kind, name, pins in instances:
        if "GCLK" in pins:
            drivers[pins["GCLK"]] = pins["CLK"]
        elif kind.startswith(("BUF", "INV")) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = pins["A"]

    cells = Counter()
    area = defaultdict(float)
    registers = Counter()
    lane_cells = Counter()
    lane_registers = Counter()
    lane_area = defaultdict(float)
    by_clock = Counter()
    scan_by_clock = Counter()
    sync_stages = Counter()
    macros = Counter()
    for kind, name, pins in instances:
        if kind not in areas:
            raise ReportError(f"{name}: cell type {kind} has no area in {args.cells}")
        unit = unit_of(name)
        cells[unit] += 1
        area[unit] += areas[kind]
        if unit == "g_lane[0]":
            lane_cells[lane_part(name)] += 1
            lane_area[lane_part(name)] += areas[kind]
        if kind.startswith("fakeram"):
            macros[unit] += 1
            continue
        if "CLK" not in pins or "GCLK" in pins:
            continue
        root = clock_root(pins["CLK"], drivers, ports)
        if root is None:
            raise ReportError(f"{name}: clock pin net {pins['CLK']} reaches no clock port")
        registers[unit] += 1
        by_clock[root] += 1
        if unit == "g_lane[0]":
            lane_registers[lane_part(name)] += 1
        if set(name.split(".")) & syncs:
            sync_stages[root] += 1
        else:
            scan_by_clock[root] += 1

    total_cells = sum(cells.values())
    total_area = sum(area.values())
    print(f"cells {total_cells} area {total_area:.1f} registers {sum(registers.values())}")
    print()
    print(f"{'unit':<14}{'cells':>9}{'registers':>11}{'area':>11}{'macros':>8}")
    for unit in sorted(cells, key=lambda key: (key == "top", key)):
        print(f"{unit:<14}{cells[unit]:>9}{registers[unit]:>11}{area[unit]:>11.1f}{macros[unit]:>8}")
    print()
    print(f"{'part of lane 0':<16}{'cells':>9}{'registers':>11}{'area':>11}")
    for part in sorted(lane_cells):
        print(f"{part:<16}{lane_cells[part]:>9}{lane_registers[part]:>11}{lane_area[part]:>11.1f}")
    print()
    print(f"{'clock':<10}{'registers':>11}{'sync stages':>13}{'scan':>8}")
    for root in sorted(by_clock):
        print(f"{root:<10}{by_clock[root]:>11}{sync_stages[root]:>13}{scan_by_clock[root]:>8}")

    for item in args.chains:
        root, count = item.split("=")
        count = int(count)
        flops = scan_by_clock[root]
        longest = math.ceil(flops / count)
        shortest = flops // count
        print(f"chains {root} {count}: {flops} scan flops, {shortest} to {longest} a chain")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
