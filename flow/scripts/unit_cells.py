import re
import sys
from collections import Counter


def read_cells(liberty_path):
    text = open(liberty_path).read()
    cells = {}
    starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)]
    for number, match in enumerate(starts):
        end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
        body = text[match.end():end]
        area = re.search(r'^\s*area\s*:\s*([0-9.eE+-]+)', body, re.M)
        if area is None:
            sys.exit(f"{liberty_path}: cell {match.group(1)} has no area")
        sequential = re.search(r'^\s*(ff|latch)\s*\(', body, re.M) is not None
        cells[match.group(1)] = (float(area.group(1)), sequential)
    if not cells:
        sys.exit(f"{liberty_path}: no cells read")
    return cells


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: unit_cells.py NETLIST LIBERTY INSTANCE")
    netlist_path, liberty_path, instance = sys.argv[1:]
    cells = read_cells(liberty_path)

    # instances of the unit, by master
    prefix = instance + "."
    counts = Counter()
    instance_line = re.compile(r'^\s*(\w+)\s+\\?(\S+)\s*\($')
    for line in open(netlist_path):
        match = instance_line.match(line.rstrip())
        if match is None:
            continue
        master, name = match.groups()
        if not name.startswith(prefix):
            continue
        if master not in cells:
            sys.exit(f"{netlist_path}: {name} is a {master}, which {liberty_path} does not hold")
        counts[master] += 1
    if not counts:
        sys.exit(f"{netlist_path}: no instance under {instance}")

    totals = {True: [0, 0.0], False: [0, 0.0]}
    print(f"{'master':24} {'count':>6} {'area um2':>10}")
    for master in sorted(counts):
        area, sequential = cells[master]
        totals[sequential][0] += counts[master]
        totals[sequential][1] += counts[master] * area
        print(f"{master:24} {counts[master]:6d} {counts[master] * area:10.1f}")
    print(f"{'flops and latches':24} {totals[True][0]:6d} {totals[True][1]:10.1f}")
    print(f"{'other cells':24} {totals[False][0]:6d} {totals[False][1]:10.1f}")
    print(f"{'all cells':24} {totals[True][0] + totals[False][0]:6d} {totals[True][1] + totals[False][1]:10.1f}")


main()
