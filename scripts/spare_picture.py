#!/usr/bin/env python3
# Picture of the spare islands of a placed or routed DEF

import re
import struct
import sys
import zlib

import numpy

SCALE = 0.5  # pixels per um
COLOURS = {
    "background": (255, 255, 255),
    "cell": (205, 215, 230),
    "macro": (150, 150, 150),
    "spare": (210, 40, 40),
    "taken": (20, 90, 220),
}


def say(message):
    print(f"spare_picture: {message}", flush=True)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        say("usage: spare_picture.py LAYOUT.def SRAM.lef OUT.png")
        return 2
    text = open(sys.argv[1]).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.findall(r"-?\d+", re.search(r"^DIEAREA (.*);", text, re.M).group(1))]
    width, height = max(die[0::2]) / units, max(die[1::2]) / units
    sram = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", open(sys.argv[2]).read())
    sram_size = (float(sram.group(1)), float(sram.group(2)))

    # Spares whose output drives a net were taken by a change
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    driven = set(re.findall(r"\( (spare_\S+) (?:X|Y|Q) \)", nets))

    pixels = numpy.zeros((int(height * SCALE) + 1, int(width * SCALE) + 1, 3))
    pixels[:, :] = COLOURS["background"]

    def box(x, y, box_width, box_height, colour, grow=0):
        x0, y0 = int(x * SCALE) - grow, int((height - y - box_height) * SCALE) - grow
        x1, y1 = int((x + box_width) * SCALE) + 1 + grow, int((height - y) * SCALE) + 1 + grow
        pixels[max(y0, 0):max(y1, 0), max(x0, 0):max(x1, 0)] = COLOURS[colour]

    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    spares = []
    counts = {"spare": 0, "taken": 0, "macro": 0}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        x, y = int(x) / units, int(y) / units
        if "sram" in master:
            turned = orient in ("E", "W", "FE", "FW")
            box(x, y, *(sram_size[::-1] if turned else sram_size), "macro")
            counts["macro"] += 1
        elif name.startswith("spare_"):
            spares.append((x, y, name in driven))
        elif not re.search(r"__(fill|decap|tapvpwrvgnd)_", master):
            box(x, y, 2, 2.72, "cell")
    for x, y, taken in spares:
        box(x, y, 3, 3, "taken" if taken else "spare", grow=1)
        counts["taken" if taken else "spare"] += 1
    write_png(sys.argv[3], pixels)
    say(f"{counts['spare']} unused and {counts['taken']} taken spare cells, {counts['macro']} macros, "
        f"{pixels.shape[1]} x {pixels.shape[0]} pixels, written to {sys.argv[3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
