#!/usr/bin/env python3
# Picture of the spare islands of a placed or routed DEF

import argparse
import hashlib
import re
import struct
import sys
import zlib

import numpy

SCALE = 0.5  # pixels per um
COLOURS = {
    "background": ((255, 255, 255), None),
    "cell": ((205, 215, 230), "logic cells"),
    "macro": ((150, 150, 150), "SRAM macros"),
    "spare": ((210, 40, 40), "unused spare cells"),
    "taken": ((20, 90, 220), "spare cells used by the change"),
}
INK = (30, 30, 30)
RULE = (160, 160, 160)

# Glyphs of 5 by 9 pixels, one number per row from the top, bit 4 on the
# left. Rows 0 to 6 hold the letter and rows 7 and 8 its descender.
FONT = {
    " ": (),
    "A": (0x0E, 0x11, 0x11, 0x11, 0x1F, 0x11, 0x11),
    "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E),
    "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F),
    "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F),
    "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11),
    "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11),
    "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D),
    "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E),
    "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A),
    "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04),
    "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "a": (0x00, 0x00, 0x0E, 0x01, 0x0F, 0x11, 0x0F),
    "b": (0x10, 0x10, 0x16, 0x19, 0x11, 0x11, 0x1E),
    "c": (0x00, 0x00, 0x0E, 0x10, 0x10, 0x11, 0x0E),
    "d": (0x01, 0x01, 0x0D, 0x13, 0x11, 0x11, 0x0F),
    "e": (0x00, 0x00, 0x0E, 0x11, 0x1F, 0x10, 0x0E),
    "f": (0x06, 0x09, 0x08, 0x1C, 0x08, 0x08, 0x08),
    "g": (0x00, 0x00, 0x0F, 0x11, 0x11, 0x11, 0x0F, 0x01, 0x0E),
    "h": (0x10, 0x10, 0x16, 0x19, 0x11, 0x11, 0x11),
    "i": (0x04, 0x00, 0x0C, 0x04, 0x04, 0x04, 0x0E),
    "j": (0x02, 0x00, 0x06, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "k": (0x10, 0x10, 0x12, 0x14, 0x18, 0x14, 0x12),
    "l": (0x0C, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "m": (0x00, 0x00, 0x1A, 0x15, 0x15, 0x11, 0x11),
    "n": (0x00, 0x00, 0x16, 0x19, 0x11, 0x11, 0x11),
    "o": (0x00, 0x00, 0x0E, 0x11, 0x11, 0x11, 0x0E),
    "p": (0x00, 0x00, 0x1E, 0x11, 0x11, 0x11, 0x1E, 0x10, 0x10),
    "q": (0x00, 0x00, 0x0F, 0x11, 0x11, 0x11, 0x0F, 0x01, 0x01),
    "r": (0x00, 0x00, 0x16, 0x19, 0x10, 0x10, 0x10),
    "s": (0x00, 0x00, 0x0F, 0x10, 0x0E, 0x01, 0x1E),
    "t": (0x08, 0x08, 0x1C, 0x08, 0x08, 0x09, 0x06),
    "u": (0x00, 0x00, 0x11, 0x11, 0x11, 0x13, 0x0D),
    "v": (0x00, 0x00, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "w": (0x00, 0x00, 0x11, 0x11, 0x15, 0x15, 0x0A),
    "x": (0x00, 0x00, 0x11, 0x0A, 0x04, 0x0A, 0x11),
    "y": (0x00, 0x00, 0x11, 0x11, 0x11, 0x11, 0x0F, 0x01, 0x0E),
    "z": (0x00, 0x00, 0x1F, 0x02, 0x04, 0x08, 0x1F),
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E),
    "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F),
    "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02),
    "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E),
    "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E),
    "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "_": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x1F),
    ",": (0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x0C, 0x04, 0x08),
    ".": (0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x0C),
    ":": (0x00, 0x0C, 0x0C, 0x00, 0x0C, 0x0C, 0x00),
    "-": (0x00, 0x00, 0x00, 0x1F, 0x00, 0x00, 0x00),
    "+": (0x00, 0x04, 0x04, 0x1F, 0x04, 0x04, 0x00),
    "=": (0x00, 0x00, 0x1F, 0x00, 0x1F, 0x00, 0x00),
    "/": (0x00, 0x01, 0x02, 0x04, 0x08, 0x10, 0x00),
    "%": (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03),
    "#": (0x0A, 0x0A, 0x1F, 0x0A, 0x1F, 0x0A, 0x0A),
    "'": (0x0C, 0x04, 0x08, 0x00, 0x00, 0x00, 0x00),
    "(": (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02),
    ")": (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08),
}
GLYPH_WIDTH, GLYPH_HEIGHT, CAP_HEIGHT = 5, 9, 7
TEXT_SCALE = 2
ADVANCE = (GLYPH_WIDTH + 1) * TEXT_SCALE
LINE_HEIGHT = (GLYPH_HEIGHT + 3) * TEXT_SCALE
SWATCH = CAP_HEIGHT * TEXT_SCALE
LEGEND_GAP = 3 * ADVANCE
MARGIN = 10


def say(message):
    print(f"spare_picture: {message}", flush=True)


def write_png(path, pixels, notes):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        for keyword, value in notes.items():
            out.write(chunk(b"tEXt", keyword.encode("latin-1") + b"\x00" + value.encode("latin-1")))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def glyph(character):
    rows = FONT[character] + (0,) * (GLYPH_HEIGHT - len(FONT[character]))
    bits = numpy.array([[(row >> (GLYPH_WIDTH - 1 - column)) & 1 for column in range(GLYPH_WIDTH)] for row in rows])
    return numpy.kron(bits, numpy.ones((TEXT_SCALE, TEXT_SCALE))).astype(bool)


def draw_text(pixels, x, y, text):
    for character in text:
        mask = glyph(character)
        pixels[y:y + mask.shape[0], x:x + mask.shape[1]][mask] = INK
        x += ADVANCE


def text_width(text):
    return len(text) * ADVANCE - TEXT_SCALE


def wrap(text, width):
    lines = []
    for word in text.split():
        if text_width(word) > width:
            raise ValueError(f"'{word}' is wider than the picture")
        if lines and text_width(lines[-1] + " " + word) <= width:
            lines[-1] += " " + word
        else:
            lines.append(word)
    return lines


def legend_rows(width):
    rows = [[]]
    used = 0
    for name, (colour, label) in COLOURS.items():
        if label is None:
            continue
        entry = SWATCH + ADVANCE + text_width(label)
        if entry > width:
            raise ValueError(f"legend entry '{label}' is wider than the picture")
        if rows[-1] and used + LEGEND_GAP + entry > width:
            rows.append([])
            used = 0
        used += (LEGEND_GAP if rows[-1] else 0) + entry
        rows[-1].append((colour, label))
    return rows


def draw_band(width, title):
    text_room = width - 2 * MARGIN
    title_lines = wrap(title, text_room) if title else []
    legend = legend_rows(text_room)
    height = MARGIN + (len(title_lines) + len(legend)) * LINE_HEIGHT + (TEXT_SCALE * 2 if title_lines else 0) + MARGIN // 2
    band = numpy.zeros((height, width, 3))
    band[:, :] = COLOURS["background"][0]

    # Title lines
    y = MARGIN
    for line in title_lines:
        draw_text(band, MARGIN, y, line)
        y += LINE_HEIGHT
    if title_lines:
        y += TEXT_SCALE * 2

    # Legend swatches, outlined so that the pale ones show on white
    for row in legend:
        x = MARGIN
        for colour, label in row:
            band[y:y + SWATCH, x:x + SWATCH] = INK
            band[y + 1:y + SWATCH - 1, x + 1:x + SWATCH - 1] = colour
            draw_text(band, x + SWATCH + ADVANCE, y, label)
            x += SWATCH + ADVANCE + text_width(label) + LEGEND_GAP
        y += LINE_HEIGHT

    band[-1, :] = RULE
    return band


def main():
    parser = argparse.ArgumentParser(prog="spare_picture.py")
    parser.add_argument("layout", metavar="LAYOUT.def")
    parser.add_argument("sram_lef", metavar="SRAM.lef")
    parser.add_argument("picture", metavar="OUT.png")
    parser.add_argument("--title", help="title line drawn above the die")
    options = parser.parse_args()

    # Refuse text that the font can't draw, before the long DEF read
    labels = [label for _, label in COLOURS.values() if label]
    for what, text in [("title", options.title or "")] + [("legend", label) for label in labels]:
        missing = sorted({character for character in text if character not in FONT})
        if missing:
            say(f"no glyph for {' '.join(repr(character) for character in missing)} in the {what} '{text}'")
            return 1

    say(f"reading {options.layout}")
    raw = open(options.layout, "rb").read()
    digest = hashlib.sha256(raw).hexdigest()
    say(f"layout sha256 {digest}")
    text = raw.decode()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.findall(r"-?\d+", re.search(r"^DIEAREA (.*);", text, re.M).group(1))]
    width, height = max(die[0::2]) / units, max(die[1::2]) / units
    sram = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", open(options.sram_lef).read())
    sram_size = (float(sram.group(1)), float(sram.group(2)))

    # Spares whose output drives a net were taken by a change
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    driven = set(re.findall(r"\( (spare_\S+) (?:X|Y|Q) \)", nets))

    pixels = numpy.zeros((int(height * SCALE) + 1, int(width * SCALE) + 1, 3))
    pixels[:, :] = COLOURS["background"][0]

    def box(x, y, box_width, box_height, colour, grow=0):
        x0, y0 = int(x * SCALE) - grow, int((height - y - box_height) * SCALE) - grow
        x1, y1 = int((x + box_width) * SCALE) + 1 + grow, int((height - y) * SCALE) + 1 + grow
        pixels[max(y0, 0):max(y1, 0), max(x0, 0):max(x1, 0)] = COLOURS[colour][0]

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

    # Title and legend go in a band of their own above the die
    try:
        band = draw_band(pixels.shape[1], options.title)
    except ValueError as error:
        say(str(error))
        return 1
    picture = numpy.concatenate([band, pixels])

    notes = {"Comment": f"Generated by scripts/spare_picture.py from a DEF of sha256 {digest}"}
    if options.title:
        notes["Title"] = options.title
    write_png(options.picture, picture, notes)
    say(f"{counts['spare']} unused and {counts['taken']} taken spare cells, {counts['macro']} macros, "
        f"die {pixels.shape[1]} x {pixels.shape[0]} pixels under a band of {band.shape[0]}, written to {options.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
