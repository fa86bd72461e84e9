#!/usr/bin/env python3
# Floorplan check faults of the compact derivative

import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

BUILD = os.environ["FLOW_BUILD"]
PLACED_DEF = os.environ.get("CHECK_PLACED_DEF", f"{BUILD}/place.def")
FLOORPLAN_DEF = os.environ.get("CHECK_FLOORPLAN_DEF", f"{BUILD}/floorplan.def")
SCRATCH = os.environ.get("CHECK_FAULTS_SCRATCH", BUILD)
OPENROAD = os.environ.get("OPENROAD", "openroad")
SETTINGS = os.environ.get("FLOW_SETTINGS", "")
SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
FILLER_MASTER = "sky130_fd_sc_hd__decap_12"


def say(message):
    print(f"check_floorplan_faults: {message}", flush=True)


def setting(name):
    # Take the last value that the flow's settings give a variable
    value = None
    for path in ["flow/settings.tcl", SETTINGS]:
        if not path:
            continue
        for line in open(path):
            found = re.match(rf"\s*set {name} (\S+)\s*$", line)
            if found:
                value = float(found.group(1))
    if value is None:
        raise SystemExit(f"check_floorplan_faults: no setting {name}")
    return value


def lef_size(path, master):
    inside = False
    for line in open(path):
        if re.match(rf"\s*MACRO {re.escape(master)}\s*$", line):
            inside = True
        elif inside:
            found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
            if found:
                return float(found.group(1)), float(found.group(2))
    raise SystemExit(f"check_floorplan_faults: no size for {master} in {path}")


def run_check(placed, floorplan):
    """Run the floorplan check and return its failed rules and its log."""
    environment = dict(os.environ, CHECK_PLACED_DEF=placed, CHECK_FLOORPLAN_DEF=floorplan)
    result = subprocess.run([OPENROAD, "-no_init", "-exit", "scripts/check_floorplan.tcl"],
                            env=environment, capture_output=True, text=True)
    log = result.stdout + result.stderr
    failed = set(re.findall(r"^check_floorplan: FAIL (\S+)", log, re.M))
    finished = re.search(r"^check_floorplan: (PASSED|FAILED)", log, re.M) is not None
    return result.returncode, finished, failed, log


class Layout:
    """The good placed DEF as lines, with the figures the faults need."""

    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", "\n".join(self.lines[:50]), re.M).group(1))
        sram_width, sram_height = lef_size(f"{BUILD}/sram_512x32.lef", SRAM_MASTER)
        self.sram = (round(sram_width * self.dbu), round(sram_height * self.dbu))
        self.macros = {}
        self.rows = []
        for index, line in enumerate(self.lines):
            if line.startswith("DIEAREA"):
                self.die_index = index
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                self.die = (max(numbers[0::2]), max(numbers[1::2]))
            found = re.match(rf"\s*- (\S+) {SRAM_MASTER} \+ FIXED \( (-?\d+) (-?\d+) \) (\S+) ;", line)
            if found:
                name, x, y, orient = found.groups()
                self.macros[name] = {"index": index, "x": int(x), "y": int(y), "orient": orient}
            found = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", line)
            if found:
                x, y, count, step = (int(value) for value in found.groups())
                self.rows.append({"index": index, "x": x, "y": y, "right": x + count * step})
        row_ys = sorted({row["y"] for row in self.rows})
        self.row_height = row_ys[1] - row_ys[0]
        self.core_bottom = row_ys[0]
        self.core_top = row_ys[-1] + self.row_height

    def copy(self):
        return list(self.lines)

    def components(self):
        """Map each placed cell to its line, master and origin."""
        if not hasattr(self, "_components"):
            self._components = {}
            start = self.lines.index(next(line for line in self.lines if line.startswith("COMPONENTS ")))
            for index in range(start + 1, len(self.lines)):
                line = self.lines[index]
                if line.startswith("END COMPONENTS"):
                    break
                found = re.match(r"\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \S+ ;", line)
                if found:
                    name, master, x, y = found.groups()
                    self._components[name] = {"index": index, "master": master, "x": int(x), "y": int(y)}
        return self._components

    def move_component(self, lines, name, x, y):
        index = self.components()[name]["index"]
        lines[index] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {x} {y} )", lines[index], count=1)

    def nets(self):
        """Map each net of the NETS section to its first and last line."""
        if not hasattr(self, "_nets"):
            self._nets = {}
            self.nets_index = next(index for index, line in enumerate(self.lines) if re.match(r"NETS \d+ ;", line))
            name = None
            for index in range(self.nets_index + 1, len(self.lines)):
                line = self.lines[index]
                if line.startswith("END NETS"):
                    self.end_nets_index = index
                    break
                found = re.match(r"    - (\S+)", line)
                if found:
                    name, first = found.group(1), index
                if name and line.rstrip().endswith(";"):
                    self._nets[name] = (first, index)
                    name = None
        return self._nets

    def net_of(self, instance, pin):
        """Return the net that holds a cell's pin, or None."""
        wanted = f"( {instance} {pin} )"
        for name, (first, last) in self.nets().items():
            if any(wanted in self.lines[index] for index in range(first, last + 1)):
                return name
        return None

    def net_pins(self, lines, net):
        first, last = self.nets()[net]
        text = " ".join(lines[first:last + 1]).split(" + ")[0]
        return re.findall(r"\( (\S+) (\S+) \)", text)

    def remove_pin(self, lines, net, instance, pin):
        first, last = self.nets()[net]
        pattern = rf"\( {re.escape(instance)} {re.escape(pin)} \) ?"
        for index in range(first, last + 1):
            lines[index] = re.sub(pattern, "", lines[index])

    def add_pin(self, lines, net, instance, pin):
        first = self.nets()[net][0]
        lines[first] = lines[first].replace(f"- {net} ", f"- {net} ( {instance} {pin} ) ", 1)

    def add_net(self, lines, net, pins):
        """Append a net before END NETS and count it, as the last edit of a copy."""
        self.nets()
        text = " ".join(f"( {instance} {pin} )" for instance, pin in pins)
        lines.insert(self.end_nets_index, f"    - {net} {text} + USE SIGNAL ;")
        count = int(re.match(r"NETS (\d+) ;", lines[self.nets_index]).group(1))
        lines[self.nets_index] = f"NETS {count + 1} ;"

    def islands(self):
        """Group the spare cells by island number."""
        islands = {}
        for name in self.components():
            found = re.match(r"spare_(\d+)_", name)
            if found:
                islands.setdefault(int(found.group(1)), []).append(name)
        if not islands:
            raise SystemExit("check_floorplan_faults: no spare cells in the good DEF")
        return islands

    def spare_flop(self):
        island, names = min(self.islands().items())
        return next(name for name in sorted(names) if "__sdf" in self.components()[name]["master"])

    def micron(self, value):
        return round(value * self.dbu)

    def macro_rows(self):
        """Group macros whose heights overlap into rows, lowest first."""
        rows = []
        for name, macro in sorted(self.macros.items(), key=lambda item: item[1]["y"]):
            if rows and macro["y"] < rows[-1]["top"]:
                rows[-1]["names"].append(name)
                rows[-1]["top"] = max(rows[-1]["top"], macro["y"] + self.sram[1])
            else:
                rows.append({"names": [name], "bottom": macro["y"], "top": macro["y"] + self.sram[1]})
        for row in rows:
            row["names"].sort(key=lambda name: self.macros[name]["x"])
        return rows

    def place_macro(self, lines, name, x=None, y=None, orient=None):
        macro = self.macros[name]
        x = macro["x"] if x is None else x
        y = macro["y"] if y is None else y
        orient = macro["orient"] if orient is None else orient
        lines[macro["index"]] = f"    - {name} {SRAM_MASTER} + FIXED ( {x} {y} ) {orient} ;"

    def pin_lines(self, name):
        """Return the indexes of a pin's layer and placement lines."""
        start = next(index for index, line in enumerate(self.lines) if line.startswith(f"    - {name} + NET "))
        layer = next(index for index in range(start, start + 6) if "+ LAYER " in self.lines[index])
        place = next(index for index in range(start, start + 6) if "+ FIXED (" in self.lines[index] or "+ PLACED (" in self.lines[index])
        return layer, place


# Each fault returns a bad placed DEF as lines, and a floorplan DEF path

def wider_die(layout, scratch):
    lines = layout.copy()
    width = max(layout.die[0], layout.micron(setting("max_die_width"))) + layout.micron(100)
    lines[layout.die_index] = f"DIEAREA ( 0 0 ) ( {width} {layout.die[1]} ) ;"
    return lines, FLOORPLAN_DEF


def l_shaped_die(layout, scratch):
    lines = layout.copy()
    width, height = layout.die
    notch_x, notch_y = width * 6 // 10, height * 65 // 100
    lines[layout.die_index] = (f"DIEAREA ( 0 0 ) ( {width} 0 ) ( {width} {notch_y} ) ( {notch_x} {notch_y} ) "
                               f"( {notch_x} {height} ) ( 0 {height} ) ;")
    return lines, FLOORPLAN_DEF


def core_on_wrong_phase(layout, scratch):
    # Move the core's north edge out of the VGND to VPWR span, by adding
    # rows where the die has room above, or else by removing the top rows
    lines = layout.copy()
    pitch = layout.micron(setting("strap5_pitch"))
    vgnd = layout.micron(setting("vgnd_strap5_y"))
    vpwr = layout.micron(setting("vpwr_strap5_y"))
    clearance = layout.micron(setting("strap5_width") / 2 + 1.0)
    highest = vpwr + pitch - vgnd - clearance
    top_row = max(layout.rows, key=lambda row: (row["y"], row["right"] - row["x"]))
    top = layout.core_top
    added = []
    while top + layout.row_height <= layout.die[1]:
        top += layout.row_height
        added.append(top - layout.row_height)
        if not clearance <= (top - vgnd) % pitch <= highest:
            template = lines[top_row["index"]]
            for count, y in enumerate(added):
                row = re.sub(r"^ROW \S+", f"ROW ROW_FAULT_{count}", template)
                lines.insert(top_row["index"] + 1 + count, re.sub(r"^(ROW \S+ \S+ -?\d+) -?\d+", rf"\g<1> {y}", row))
            return lines, FLOORPLAN_DEF
    strap_below = vgnd + pitch * ((layout.core_top - vgnd) // pitch)
    cut = {row["index"] for row in layout.rows if row["y"] + layout.row_height > strap_below}
    return [line for index, line in enumerate(lines) if index not in cut], FLOORPLAN_DEF


def utilization_off(layout, scratch):
    # Add filler cells to the floorplan's components, half a point beyond
    # the window, from the good run's own figures
    found = re.search(r"utilization .*?([\d.]+)% of the \S+ core \((\d+) um2\), target ([\d.]+)% within ([\d.]+)",
                      layout.good_log)
    utilization, core_area, target, tolerance = (float(value) for value in found.groups())
    filler_width, filler_height = lef_size(f"{os.environ['FLOW_HOME']}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
                                           FILLER_MASTER)
    extra = (target + tolerance + 0.5 - utilization) / 100 * core_area
    count = math.ceil(extra / (filler_width * filler_height))
    text = open(FLOORPLAN_DEF).read()
    fillers = "".join(f"    - utilization_fault_{index} {FILLER_MASTER} ;\n" for index in range(count))
    text = text.replace("END COMPONENTS", fillers + "END COMPONENTS", 1)
    path = os.path.join(scratch, "utilization_floorplan.def")
    open(path, "w").write(text)
    return layout.copy(), path


def pin_on_east_edge(layout, scratch):
    lines = layout.copy()
    layer, place = layout.pin_lines("irq")
    x, y = (int(value) for value in re.search(r"\( (-?\d+) (-?\d+) \)", lines[place]).groups())
    lines[place] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {layout.die[0] - x} {y} )", lines[place])
    return lines, FLOORPLAN_DEF


def pin_on_met5(layout, scratch):
    lines = layout.copy()
    layer, place = layout.pin_lines("irq")
    lines[layer] = re.sub(r"LAYER met\d", "LAYER met5", lines[layer])
    return lines, FLOORPLAN_DEF


def scan_above_host(layout, scratch):
    # Move scan_en above the highest AHB-Lite pin on the west edge
    lines = layout.copy()
    highest = 0
    for name in ["hsel", "irq", "fab_clk"]:
        layer, place = layout.pin_lines(name)
        highest = max(highest, int(re.search(r"\( -?\d+ (-?\d+) \)", lines[place]).group(1)))
    layer, place = layout.pin_lines("scan_en")
    x = int(re.search(r"\( (-?\d+) -?\d+ \)", lines[place]).group(1))
    lines[place] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {x} {highest + layout.micron(2.72)} )", lines[place])
    return lines, FLOORPLAN_DEF


def macro_turned(layout, scratch):
    lines = layout.copy()
    name = layout.macro_rows()[1]["names"][0]
    layout.place_macro(lines, name, orient="W")
    return lines, FLOORPLAN_DEF


def macro_off_grid(layout, scratch):
    lines = layout.copy()
    name = layout.macro_rows()[1]["names"][0]
    layout.place_macro(lines, name, x=layout.macros[name]["x"] + 1)
    return lines, FLOORPLAN_DEF


def macro_at_core_edge(layout, scratch):
    lines = layout.copy()
    name = layout.macro_rows()[0]["names"][0]
    layout.place_macro(lines, name, y=layout.core_bottom + layout.micron(10))
    return lines, FLOORPLAN_DEF


def cell_in_halo(layout, scratch):
    # Put one placed cell 5 um east of the lowest row's west macro
    lines = layout.copy()
    name = layout.macro_rows()[0]["names"][0]
    macro = layout.macros[name]
    site = 460
    first_x = min(row["x"] for row in layout.rows)
    x = first_x + math.ceil((macro["x"] + layout.sram[0] + layout.micron(5) - first_x) / site) * site
    y = layout.core_bottom + math.ceil((macro["y"] + layout.micron(50) - layout.core_bottom) / layout.row_height) * layout.row_height
    index = next(index for index, line in enumerate(lines) if "+ PLACED (" in line and SRAM_MASTER not in line)
    lines[index] = re.sub(r"\+ PLACED \( -?\d+ -?\d+ \)", f"+ PLACED ( {x} {y} )", lines[index])
    return lines, FLOORPLAN_DEF


def macros_too_close(layout, scratch):
    # Slide the second macro of the lowest row to 10 um from the first
    lines = layout.copy()
    west, east = layout.macro_rows()[0]["names"][:2]
    x = layout.macros[west]["x"] + layout.sram[0] + layout.micron(10)
    layout.place_macro(lines, east, x=x)
    return lines, FLOORPLAN_DEF


def channel_without_vpwr(layout, scratch):
    # Drop every VPWR met5 strap in the channel between the lowest two
    # macro rows
    lines = layout.copy()
    lower, upper = layout.macro_rows()[:2]
    net = None
    dropped = set()
    for index, line in enumerate(lines):
        found = re.match(r"    - (\S+) ", line)
        if found:
            net = found.group(1)
        found = re.match(r"\s+NEW met5 \d+ \+ SHAPE STRIPE \( -?\d+ (-?\d+) \) \( -?\d+ -?\d+ \)", line)
        if found and net == "VPWR" and lower["top"] < int(found.group(1)) < upper["bottom"]:
            dropped.add(index)
    if not dropped:
        raise SystemExit("check_floorplan_faults: no VPWR strap in the lowest channel to drop")
    return [line for index, line in enumerate(lines) if index not in dropped], FLOORPLAN_DEF


def read_data_to_core_edge(layout, scratch):
    # Mirror a lowest-row zoom or phase history bank about its x axis, so
    # that its port 1 read data faces the core's south edge
    lines = layout.copy()
    flipped = {"N": "FS", "FN": "S"}
    name = next(name for name in layout.macro_rows()[0]["names"]
                if re.match(r"u_(zoom|phist)_", name) and layout.macros[name]["orient"] in flipped)
    layout.place_macro(lines, name, orient=flipped[layout.macros[name]["orient"]])
    return lines, FLOORPLAN_DEF


def island_far_away(layout, scratch):
    # Take the island farthest from its neighbours, whose own logic cells
    # then have no island within reach, and set it down beside the island
    # farthest from it
    lines = layout.copy()
    centroids = {}
    for island, names in layout.islands().items():
        points = [(layout.components()[name]["x"], layout.components()[name]["y"]) for name in names]
        centroids[island] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    def gap(island, other):
        return math.dist(centroids[island], centroids[other])

    lonely = max(centroids, key=lambda island: min(gap(island, other) for other in centroids if other != island))
    nearest = min(gap(lonely, other) for other in centroids if other != lonely)
    if nearest < layout.micron(setting("spare_reach") + 25):
        raise SystemExit(f"check_floorplan_faults: every island has a neighbour within {nearest / layout.dbu:.0f} um")
    target = max(centroids, key=lambda other: gap(lonely, other))
    shift_x = round(centroids[target][0] - centroids[lonely][0])
    shift_y = round(centroids[target][1] - centroids[lonely][1]) // layout.row_height * layout.row_height + 3 * layout.row_height
    for name in layout.islands()[lonely]:
        component = layout.components()[name]
        layout.move_component(lines, name, component["x"] + shift_x, component["y"] + shift_y)
    return lines, FLOORPLAN_DEF


def tie_overloaded(layout, scratch):
    # Move the loads of an island's other low ties onto its first one
    lines = layout.copy()
    island = min(layout.islands())
    first = f"spare_{island}_lo0"
    for tie in range(1, int(setting("spare_ties"))):
        other = f"spare_{island}_lo{tie}"
        for instance, pin in layout.net_pins(lines, other):
            if instance == f"spare_{island}_tie{tie}":
                continue
            layout.remove_pin(lines, other, instance, pin)
            layout.add_pin(lines, first, instance, pin)
    loads = len(layout.net_pins(lines, first)) - 1
    if loads <= setting("fanout_limit"):
        raise SystemExit(f"check_floorplan_faults: {first} reaches only {loads} loads")
    return lines, FLOORPLAN_DEF


def spare_on_gated_clock(layout, scratch):
    lines = layout.copy()
    flop = layout.spare_flop()
    gate = next(name for name, component in sorted(layout.components().items())
                if "__sdlclkp_" in component["master"] and layout.net_of(name, "GCLK"))
    layout.remove_pin(lines, layout.net_of(flop, "CLK"), flop, "CLK")
    layout.add_pin(lines, layout.net_of(gate, "GCLK"), flop, "CLK")
    return lines, FLOORPLAN_DEF


def second_stage_away(layout, scratch):
    # Move the first pair's second stage 200 um along its row, or across
    # rows, to a spot inside the core and clear of every macro halo
    lines = layout.copy()
    first = min(name for name in layout.components() if re.search(r"\.stage1\$", name))
    second = next(instance for instance, pin in layout.net_pins(lines, layout.net_of(first, "Q")) if pin == "D")
    component = layout.components()[second]
    halo = layout.micron(setting("macro_halo")) + layout.micron(20)
    left = min(row["x"] for row in layout.rows)
    right = max(row["right"] for row in layout.rows)
    site = 460
    along = 435 * site
    across = math.ceil(layout.micron(200) / layout.row_height) * layout.row_height
    for x, y in [(component["x"] + along, component["y"]), (component["x"] - along, component["y"]),
                 (component["x"], component["y"] + across), (component["x"], component["y"] - across)]:
        inside = left <= x <= right - layout.micron(20) and layout.core_bottom <= y <= layout.core_top - layout.row_height
        clear = all(not (macro["x"] - halo < x < macro["x"] + layout.sram[0] + halo and
                         macro["y"] - halo < y < macro["y"] + layout.sram[1] + halo)
                    for macro in layout.macros.values())
        if inside and clear:
            layout.move_component(lines, second, x, y)
            return lines, FLOORPLAN_DEF
    raise SystemExit(f"check_floorplan_faults: no free spot 200 um from {first}")


def used_spare_off_chain(layout, scratch):
    # Let a spare flop's output hold its own data input, as a metal change
    # could, without stitching the flop into a chain
    lines = layout.copy()
    flop = layout.spare_flop()
    layout.remove_pin(lines, layout.net_of(flop, "D"), flop, "D")
    layout.add_net(lines, f"{flop}_hold", [(flop, "Q"), (flop, "D")])
    return lines, FLOORPLAN_DEF


FAULTS = [
    ("wider_die", "a die wider than max_die_width", wider_die, "outline"),
    ("l_shaped_die", "an L-shaped die", l_shaped_die, "outline"),
    ("core_phase", "the core's north edge between VPWR and the VGND strap above it", core_on_wrong_phase, "core_north"),
    ("utilization", "fillers half a point beyond the utilization window", utilization_off, "utilization"),
    ("east_pin", "irq on the east edge", pin_on_east_edge, "east_edge"),
    ("met5_pin", "irq on met5", pin_on_met5, "pin_side"),
    ("scan_order", "scan_en above the AHB-Lite pins", scan_above_host, "scan_pins"),
    ("turned_macro", "a macro turned to R90", macro_turned, "orientation"),
    ("off_grid", "a macro 1 nm off the manufacturing grid", macro_off_grid, "grid"),
    ("core_edge", "a macro 10 um from the core edge", macro_at_core_edge, "core_edge"),
    ("halo", "a cell 5 um from a macro", cell_in_halo, "keep_out"),
    ("close_macros", "two macros 10 um apart", macros_too_close, "channel"),
    ("no_vpwr", "a channel without its VPWR strap", channel_without_vpwr, "channel_straps"),
    ("read_edge", "a bank's read data facing the core edge", read_data_to_core_edge, "read_edge"),
]
if setting("spare_island_pitch") > 0:
    FAULTS += [
        ("far_island", "a spare island moved far from its logic", island_far_away, "spare_reach"),
        ("tie_loads", "a tie output with more than the fanout limit", tie_overloaded, "spare_ties"),
        ("gated_spare", "a spare flop clocked by a clock gate", spare_on_gated_clock, "spare_clock"),
        ("used_spare", "a used spare flop on no chain", used_spare_off_chain, "scan_chains"),
    ]
if setting("place_synchronizer_pairs"):
    FAULTS += [
        ("split_pair", "a second synchronizer stage 200 um from its first", second_stage_away, "synchronizer_pair"),
    ]


def main():
    for path in [PLACED_DEF, FLOORPLAN_DEF]:
        if not os.path.isfile(path):
            say(f"FAILED, no file {path}")
            return 1

    say(f"checking the good DEF {PLACED_DEF}")
    returncode, finished, good_failed, good_log = run_check(PLACED_DEF, FLOORPLAN_DEF)
    if not finished:
        print(good_log[-2000:])
        say("FAILED, the check did not finish on the good DEF")
        return 1
    if "outline" not in re.findall(r"^check_floorplan: (?:PASS|FAIL) +(\S+) ", good_log, re.M):
        say("FAILED, the check gave no outline verdict: run with REVISION=hampi_pna_compact")
        return 1
    good_passes = returncode == 0 and not good_failed
    say(f"good DEF: {'PASS' if good_passes else 'FAIL ' + ' '.join(sorted(good_failed))}")

    layout = Layout(PLACED_DEF)
    layout.good_log = good_log
    scratch = tempfile.mkdtemp(prefix="faults_", dir=SCRATCH)
    say(f"writing {len(FAULTS)} bad copies in {scratch}")
    try:
        missed = check_faults(layout, scratch, good_failed)
    finally:
        shutil.rmtree(scratch)

    say(f"{len(FAULTS) - len(missed)} of {len(FAULTS)} bad copies fail on their own rule")
    if missed or not good_passes:
        reasons = []
        if missed:
            reasons.append(f"not caught: {' '.join(missed)}")
        if not good_passes:
            reasons.append(f"the good DEF fails {' '.join(sorted(good_failed)) or 'to run'}")
        say(f"FAILED, {'; '.join(reasons)}")
        return 1
    say("PASSED")
    return 0


def check_faults(layout, scratch, good_failed):
    """Write each bad copy, check four at a time, and return those missed."""
    jobs = []
    for name, description, make_fault, rule in FAULTS:
        lines, floorplan = make_fault(layout, scratch)
        placed = os.path.join(scratch, f"{name}.def")
        open(placed, "w").write("\n".join(lines))
        jobs.append((name, description, rule, placed, floorplan))

    def check_one(job):
        name, description, rule, placed, floorplan = job
        returncode, finished, failed, log = run_check(placed, floorplan)
        caught = finished and returncode != 0 and rule in failed
        others = sorted(failed - {rule} - good_failed)
        items = [line.split(rule, 1)[1].strip() for line in log.splitlines()
                 if line.startswith(f"check_floorplan: FAIL {rule} ")]
        detail = items[0] if items else log.strip().splitlines()[-1]
        verdict = "PASS" if caught else "FAIL"
        also = f", also {' '.join(others)}" if others else ""
        say(f"{verdict} {name:<13} {description}: {'fails ' + rule if caught else 'not caught by ' + rule}{also}")
        say(f"     {'':<13} {detail}")
        return caught

    with ThreadPoolExecutor(max_workers=4) as pool:
        caught = list(pool.map(check_one, jobs))
    return [job[0] for job, ok in zip(jobs, caught) if not ok]


if __name__ == "__main__":
    sys.exit(main())
