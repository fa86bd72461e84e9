#!/usr/bin/env python3
# Self-test of abstract_outline.py

import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "abstract_outline.py")
BASE_LEF = os.path.join(HERE, "..", "views", "hampi_pna.lef")
LAYERS = ["nwell", "pwell", "li1", "met1", "met2", "met3", "met4", "met5"]

# Small L of 200 x 150 um, notch 80 x 50 um, inner corner at (120, 100)
L_DIE = [(0, 0), (0, 150), (120, 150), (120, 100), (200, 100), (200, 0)]
L_OBS = [(0, 0, 200, 100), (0, 100, 120, 150)]
L_PINS = {
    "hclk": [("met3", (0, 20, 1, 20.3))],
    "s_axis_tdata[0]": [("met2", (150, 99, 150.14, 100))],
    "ph_valid": [("met2", (60, 0, 60.14, 1))],
    "VPWR": [("met5", (0, 40, 200, 43.2)), ("met5", (0, 120, 118.4, 123.2)), ("met5", (198.4, 40, 200, 43.2))],
}

# The base's released abstract and its die
BASE_DIE = [(0, 0), (0, 2720), (1596, 2720), (1596, 1768), (2660, 1768), (2660, 0)]


def say(message):
    print(f"test_abstract_outline: {message}", flush=True)


def write_def(path, points, design="hampi_pna", header=""):
    corners = " ".join(f"( {round(x * 1000)} {round(y * 1000)} )" for x, y in points)
    with open(path, "w") as stream:
        stream.write(f'VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN {design} ;\n{header}'
                     f"UNITS DISTANCE MICRONS 1000 ;\nDIEAREA {corners} ;\nROW ROW_0 unithd 10120 10880 N DO 1 BY 1 STEP 460 0 ;\n")


def write_lef(path, size=(200, 150), obstructions=None, pins=None, name="hampi_pna", extra_obs="", cut_end=0):
    obstructions = L_OBS if obstructions is None else obstructions
    pins = L_PINS if pins is None else pins
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {name}", f"  FOREIGN {name} 0 0 ;", "  CLASS BLOCK ;", f"  SIZE {size[0]:g} BY {size[1]:g} ;"]
    for pin, shapes in pins.items():
        lines += [f"  PIN {pin}", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT"]
        for layer, (x1, y1, x2, y2) in shapes:
            lines += [f"      LAYER {layer} ;", f"        RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;"]
        lines += ["    END", f"  END {pin}"]
    if obstructions:
        lines.append("  OBS")
        for layer in LAYERS:
            lines.append(f"    LAYER {layer} ;")
            for x1, y1, x2, y2 in (obstructions.get(layer, L_OBS) if isinstance(obstructions, dict) else obstructions):
                lines.append(f"     RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;")
        lines += [extra_obs, "  END"] if extra_obs else ["  END"]
    lines += [f"END {name}", "END LIBRARY", ""]
    text = "\n".join(lines)
    with open(path, "w") as stream:
        stream.write(text[:len(text) - cut_end])


def run(lef, def_file):
    result = subprocess.run([sys.executable, SCRIPT, lef, def_file], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def base_with(folder, name, old, new):
    """The base abstract with one obstruction rectangle per layer replaced."""
    text = open(BASE_LEF).read()
    changed, count = re.subn(re.escape(old), new, text)
    if count != len(LAYERS):
        raise SystemExit(f"test_abstract_outline: FAILED, '{old}' found {count} times in {BASE_LEF}")
    path = os.path.join(folder, name)
    open(path, "w").write(changed)
    return path


def cases(folder):
    """Name, LEF, DEF, whether the check must pass, and what its output must
    then hold."""
    def path(name):
        return os.path.join(folder, name)

    write_def(path("l.def"), L_DIE)
    write_def(path("rectangle.def"), [(0, 0), (200, 150)])
    write_def(path("base.def"), BASE_DIE)
    write_lef(path("good.lef"))
    write_lef(path("rectangle.lef"), obstructions=[(0, 0, 200, 150)], pins={"hclk": L_PINS["hclk"]})
    write_lef(path("overlapping.lef"), obstructions=[(0, 0, 120, 150), (0, 0, 200, 100), (10, 10, 30, 30)])
    yield "L abstract", path("good.lef"), path("l.def"), True, "8 obstructed layers are the outline exactly"
    yield "rectangle", path("rectangle.lef"), path("rectangle.def"), True, "notch 0 um2"
    yield "L drawn as overlapping rectangles", path("overlapping.lef"), path("l.def"), True, "3 RECT"
    yield "base abstract views/hampi_pna.lef", BASE_LEF, path("base.def"), True, "pins: 238"

    # Outline faults
    write_lef(path("uncut.lef"), obstructions=[(0, 0, 200, 150)])
    yield "uncut obstruction", path("uncut.lef"), path("l.def"), False, "notch obstructed 4,000 um2"
    write_lef(path("shares.lef"), obstructions=[(0, 0, 200, 110), (0, 110, 130, 150)])
    yield "notch cut too small", path("shares.lef"), path("l.def"), False, "met2: 1 shapes inside the obstruction"
    write_lef(path("wide.lef"), obstructions=[(0, 0, 200, 90), (0, 90, 110, 150)])
    yield "notch cut too large", path("wide.lef"), path("l.def"), False, "die left open 1,400 um2"
    write_lef(path("one_layer.lef"), obstructions={"met4": [(0, 0, 200, 150)]})
    yield "one layer uncut", path("one_layer.lef"), path("l.def"), False, "FAILED, obstruction not the outline on met4\n"
    write_lef(path("beyond.lef"), obstructions=L_OBS + [(200, 0, 210, 100)])
    yield "obstruction beyond the die", path("beyond.lef"), path("l.def"), False, "beyond the die 1,000 um2"
    yield "L abstract on a rectangle", path("good.lef"), path("rectangle.def"), False, "die left open 4,000 um2"
    write_lef(path("size.lef"), size=(200, 160))
    yield "SIZE taller than the die", path("size.lef"), path("l.def"), False, "SIZE differs from the die's bounding box"
    write_lef(path("buried.lef"), pins=dict(L_PINS, irq=[("met3", (50, 50, 50.3, 51))]))
    yield "pin inside the block", path("buried.lef"), path("l.def"), False, "pin shapes buried on met3: 1"
    yield "base abstract uncut", base_with(folder, "base_uncut.lef", "RECT  0 0 2660 1768 ;\n     RECT  0 1768 1596 2720 ;",
                                           "RECT  0 0 2660 2720 ;"), path("base.def"), False, "notch obstructed 1,012,928 um2"
    yield "base abstract cut 120 um high", base_with(folder, "base_high.lef", "RECT  0 0 2660 1768 ;\n     RECT  0 1768 1596 2720 ;",
                                                     "RECT  0 0 2660 1888 ;\n     RECT  0 1888 1596 2720 ;"), path("base.def"), False, "68 shapes inside"

    # Inputs that can't be read
    write_lef(path("polygon.lef"), extra_obs="    LAYER met1 ;\n     POLYGON  0 0 10 0 10 10 0 10 ;")
    yield "POLYGON in the obstruction", path("polygon.lef"), path("l.def"), False, "can't read POLYGON"
    write_lef(path("truncated.lef"), cut_end=40)
    yield "truncated abstract", path("truncated.lef"), path("l.def"), False, "unexpected end of file"
    write_lef(path("no_obs.lef"), obstructions=[])
    yield "no obstruction", path("no_obs.lef"), path("l.def"), False, "no obstruction in the abstract"
    write_lef(path("other.lef"), name="hampi_pna_acq")
    yield "another block", path("other.lef"), path("l.def"), False, "is not the layout's design"
    write_def(path("diagonal.def"), [(0, 0), (0, 150), (120, 150), (200, 100), (200, 0)])
    yield "diagonal die edge", path("good.lef"), path("diagonal.def"), False, "is not rectilinear"
    write_def(path("header.def"), L_DIE, header="BLOCKAGES 1 ;\n")
    yield "unknown header statement", path("good.lef"), path("header.def"), False, "can't read 'BLOCKAGES' before DIEAREA"
    with open(path("no_die.def"), "w") as stream:
        stream.write("VERSION 5.8 ;\nDESIGN hampi_pna ;\nUNITS DISTANCE MICRONS 1000 ;\nROW ROW_0 unithd 0 0 N DO 1 BY 1 STEP 460 0 ;\n")
    yield "no DIEAREA", path("good.lef"), path("no_die.def"), False, "no DIEAREA before ROW"
    yield "missing DEF", path("good.lef"), path("missing.def"), False, "No such file"


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, lef, def_file, should_pass, expected in cases(folder):
            status, log = run(lef, def_file)
            verdict = log.strip().splitlines()[-1] if log.strip() else "(no output)"
            verdict = verdict.replace(folder + os.sep, "")
            good = (status == 0 and "abstract_outline: PASSED" in log) if should_pass else \
                (status == 1 and "abstract_outline: FAILED" in log and "PASSED" not in log)
            if good and expected in log:
                passed += 1
                say(f"ok {name}: exit {status}, {verdict}")
            else:
                failed += 1
                say(f"FAILED {name}: exit {status}, expected '{expected}', got:")
                print(log, flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
