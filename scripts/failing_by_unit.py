#!/usr/bin/env python3
"""Failing registers by unit and cause."""

import csv
import sys
from collections import defaultdict

# Read the list of late registers, one row each, times in ps
report_file, title = sys.argv[1], sys.argv[2]
with open(report_file, newline="") as stream:
    rows = list(csv.DictReader(stream, delimiter="\t"))
if rows and "slack" not in rows[0]:
    sys.exit(f"failing_by_unit: no slack column in {report_file}")

# Name each register's unit by its first level of hierarchy
units = defaultdict(list)
for row in rows:
    name = row["register"]
    unit = name.split(".")[0] if name.startswith("u_") else "top level and ports"
    units[unit].append(row)


# Name the cause of each miss: the wire where wires as short and fast as
# the best would close it, the clock where the skew alone is larger than
# the miss, and the logic depth otherwise
def cause(row):
    miss = -float(row["slack"])
    extra_wire = float(row["wire"]) + float(row["buffer"]) - float(row["best_wire"])
    if extra_wire >= miss:
        return "wire"
    if -float(row["skew"]) >= miss:
        return "clock"
    return "logic"


print(f"{title}: {len(rows)} register bits under the listed slack")
print(f"{'unit':<20} {'listed':>7} {'worst_ns':>9} {'failing':>8} {'logic':>6} {'wire':>6} {'clock':>6}")
for unit, members in sorted(units.items(), key=lambda item: min(float(r["slack"]) for r in item[1])):
    worst = min(float(row["slack"]) for row in members) / 1000.0
    failing = [row for row in members if float(row["slack"]) < 0.0]
    counts = defaultdict(int)
    for row in failing:
        counts[cause(row)] += 1
    print(f"{unit:<20} {len(members):>7} {worst:>9.3f} {len(failing):>8} "
          f"{counts['logic']:>6} {counts['wire']:>6} {counts['clock']:>6}")
