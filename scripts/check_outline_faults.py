#!/usr/bin/env python3
# Outline faults of an L with a notch of fixed size

import os
import re
import subprocess
import sys

BUILD = os.environ["FLOW_BUILD"]
PLACED_DEF = os.environ.get("CHECK_PLACED_DEF", f"{BUILD}/place.def")
SCRATCH = os.path.join(BUILD, "outline_faults")
OPENROAD = os.environ.get("OPENROAD", "openroad")


def say(message):
    print(f"check_outline_faults: {message}", flush=True)


def run_check(placed):
    environment = dict(os.environ, CHECK_PLACED_DEF=placed)
    result = subprocess.run([OPENROAD, "-no_init", "-exit", "scripts/check_floorplan.tcl"],
                            env=environment, capture_output=True, text=True)
    log = result.stdout + result.stderr
    failed = set(re.findall(r"^check_floorplan: FAIL (\S+)", log, re.M))
    finished = re.search(r"^check_floorplan: (PASSED|FAILED)", log, re.M) is not None
    return finished, failed, log


def die_points(lines):
    for index, line in enumerate(lines):
        if line.startswith("DIEAREA"):
            points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
            return index, points
    raise SystemExit("check_outline_faults: FAIL, no DIEAREA in the placed DEF")


def write_die(lines, index, points):
    lines[index] = "DIEAREA " + " ".join(f"( {x} {y} )" for x, y in points) + " ;"


# Make the notch 20 um narrower
def narrower_notch(lines):
    index, points = die_points(lines)
    notch_x = sorted({x for x, y in points})[1]
    write_die(lines, index, [(x + 20000 if x == notch_x else x, y) for x, y in points])
    return "notch"


# Drop the top 70 um of rows, so that the core's north edge falls below
# its VGND strap
def lower_core_top(lines):
    rows = [(index, int(line.split()[4])) for index, line in enumerate(lines) if line.startswith("ROW ")]
    top = max(y for index, y in rows)
    for index, y in rows:
        if y > top - 70000:
            lines[index] = ""
    return "core_north"


# Lower the notch corner by 20 um, which puts the notch edge below its
# VGND strap
def lower_notch_edge(lines):
    index, points = die_points(lines)
    notch_y = sorted({y for x, y in points})[1]
    write_die(lines, index, [(x, y - 20000 if y == notch_y else y) for x, y in points])
    return "core_notch"


def main():
    os.makedirs(SCRATCH, exist_ok=True)
    good = open(PLACED_DEF).read().split("\n")
    say(f"checking the good DEF {PLACED_DEF}")
    finished, failed, log = run_check(PLACED_DEF)
    if not finished or failed:
        say(f"FAIL, the good DEF fails {sorted(failed) or 'to finish'}")
        sys.exit(1)
    status = 0
    for fault in (narrower_notch, lower_core_top, lower_notch_edge):
        lines = list(good)
        rule = fault(lines)
        path = os.path.join(SCRATCH, f"{fault.__name__}.def")
        open(path, "w").write("\n".join(lines))
        finished, failed, log = run_check(path)
        if finished and rule in failed:
            say(f"{fault.__name__}: seen by {rule}, failed rules {sorted(failed)}")
        else:
            say(f"FAIL, {fault.__name__} not seen by {rule}: failed rules {sorted(failed)}, finished {finished}")
            status = 1
    say("PASSED" if status == 0 else "FAILED")
    sys.exit(status)


if __name__ == "__main__":
    main()
