#!/usr/bin/env python3
# Compare the SIZE and PIN sections of two abstracts of one block

import re
import sys


def say(message):
    print(f"abstract_compare: {message}", flush=True)


def sections(path):
    """The macro's SIZE line and each PIN section, split into its pin
    geometry and its antenna figures."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", text, re.M)
    if size is None:
        say(f"FAILED, no SIZE in {path}")
        sys.exit(1)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        lines = [line.strip() for line in body.splitlines() if line.strip()]
        antenna = [line for line in lines if line.startswith("ANTENNA")]
        shape = [line for line in lines if not line.startswith("ANTENNA")]
        pins[name] = (shape, antenna)
    if not pins:
        say(f"FAILED, no PIN section in {path}")
        sys.exit(1)
    return size.group(1), pins


def main():
    if len(sys.argv) != 3:
        say("usage: abstract_compare.py COMMITTED.lef BUILT.lef")
        return 2
    committed_size, committed = sections(sys.argv[1])
    built_size, built = sections(sys.argv[2])
    failed = False

    say(f"SIZE {committed_size} and {built_size}: {'same' if committed_size == built_size else 'DIFFERENT'}")
    failed |= committed_size != built_size

    missing = sorted(set(committed) - set(built))
    added = sorted(set(built) - set(committed))
    say(f"{len(committed)} and {len(built)} pins, {len(missing)} missing, {len(added)} added")
    failed |= bool(missing or added)

    order_same = [name for name in committed if name in built] == [name for name in built if name in committed]
    say(f"pin order: {'same' if order_same else 'DIFFERENT'}")
    failed |= not order_same

    shapes = [name for name in sorted(set(committed) & set(built)) if committed[name][0] != built[name][0]]
    antennas = [name for name in sorted(set(committed) & set(built)) if committed[name][1] != built[name][1]]
    say(f"pin direction, use and shapes: {len(shapes)} pins differ" + (f" ({', '.join(shapes[:5])})" if shapes else ""))
    say(f"pin antenna figures: {len(antennas)} pins differ" + (f" ({', '.join(antennas[:5])})" if antennas else ""))
    failed |= bool(shapes)
    for name in antennas[:10]:
        say(f"  {name}: {' | '.join(committed[name][1])}  ->  {' | '.join(built[name][1])}")

    if failed:
        say("FAILED, the outline, the pin order or a pin's shape changed")
        return 1
    say(f"PASSED, outline, pin order and pin shapes unchanged{', antenna figures changed on ' + str(len(antennas)) + ' pins' if antennas else ', antenna figures too'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
