#!/usr/bin/env python3
# Final DEF of the metal stepping: the start layout with the changed nets

import re
import sys


def say(message):
    print(f"eco_splice: {message}", flush=True)


def fail(message):
    say(f"FAILED, {message}")
    sys.exit(1)


def section(text, name):
    """The lines of a DEF section and where it starts and ends."""
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if start is None or end is None:
        fail(f"no {name} section")
    return start.start(), end.end(), text[start.end():end.start()]


def entries(body):
    """Each entry of a NETS or COMPONENTS body by name, in order."""
    found = {}
    order = []
    for chunk in re.split(r"(?m)^    - ", body)[1:]:
        name = chunk.split(None, 1)[0]
        found[name] = "    - " + chunk
        order.append(name)
    return order, found


def main():
    if len(sys.argv) != 5:
        say("usage: eco_splice.py START.def ROUTED.def NETS.txt OUT.def")
        return 2
    start_text = open(sys.argv[1]).read()
    routed_text = open(sys.argv[2]).read()
    changed = set(open(sys.argv[3]).read().split())

    # Cells, pins and supply wiring must be as they were
    for name in ["VIAS", "COMPONENTS", "PINS"]:
        if section(start_text, name)[2] != section(routed_text, name)[2]:
            fail(f"the {name} section differs from the start layout")

    # Take each changed net from the routed change, and every other net as
    # it was in the start layout
    start_order, start_nets = entries(section(start_text, "NETS")[2])
    begin, end, routed_body = section(routed_text, "NETS")
    routed_order, routed_nets = entries(routed_body)
    _, _, routed_special = section(routed_text, "SPECIALNETS")
    _, special_nets = entries(routed_special)
    missing = [name for name in changed if name not in routed_nets]
    if missing:
        fail(f"changed nets not in the routed change: {' '.join(sorted(missing)[:5])}")
    nets = []
    for name in start_order:
        if name in changed:
            nets.append(routed_nets[name])
        elif name in routed_nets or name in special_nets:
            nets.append(start_nets[name])
        else:
            say(f"net {name} of the start layout is gone from the change")
    added = [name for name in routed_order if name not in start_nets]
    unrouted = [name for name in added if name not in changed]
    if unrouted:
        fail(f"new nets that the change did not route: {' '.join(unrouted[:5])}")
    nets.extend(routed_nets[name] for name in added)

    # Keep the start layout's text around the nets, supply wiring included
    begin, end, _ = section(start_text, "NETS")
    text = start_text[:begin] + f"NETS {len(nets)} ;\n" + "".join(nets) + "END NETS\n" + start_text[end:]
    open(sys.argv[4], "w").write(text)
    kept = len(nets) - len(added) - len([name for name in start_order if name in changed])
    say(f"{len(changed)} nets from the change ({len(added)} new), {kept} as in the start layout, "
        f"{len(start_order) - len(nets) + len(added)} removed, written to {sys.argv[4]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
