#!/usr/bin/env python3
"""Power by group, unit, clock gate and SRAM port."""

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["SRAMs, counted", "SRAM clock pins", "flip-flops", "clock buffers", "clock gates", "other logic"]
TOP_UNIT = "top (clock tree, repair, spares)"
OUTPUTS = ["report.txt", "groups.csv", "units.csv", "gates.csv", "ports.csv"]
BANDS = [("open under 10%", 0.0, 0.10), ("open 10% to 50%", 0.10, 0.50), ("open over 50%", 0.50, math.inf)]

# Cell families by the name after the library prefix, drive strength removed
CLOCK_GATE = re.compile(r"s?dlclkp")
SEQUENTIAL = re.compile(r"s?e?df\w*|dl[rx]\w*|lpflow_inputisolatch")
BUFFER = re.compile(r"(clk)?(buf|bufbuf|bufinv|inv|invlp|dlybuf4s\d+)|dlygate4sd\d|dlymetal6s\d+s")
PHYSICAL = re.compile(r"fill|tap\w*|decap")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}

NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<number>\d+)
  | (?P<mark>[()\[\];,.:={}\#])
  | (?P<other>.)
""", re.X | re.S)
# The sign-off command closes its activity file with the loop that applies it
APPLIER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class Failure(Exception):
    pass


def fail(where, message):
    raise Failure(f"{where}: {message}")


def family_of(cell):
    return re.sub(r"_\d+$", "", cell.rsplit("__", 1)[-1])


def unit_of(instance):
    if instance.startswith("u_") and "." in instance:
        return instance.split(".", 1)[0]
    return TOP_UNIT


def open_input(path):
    if not os.path.isfile(path):
        fail(path, "no such file")
    return open(path, encoding="utf-8")


def number_of(text, where, what):
    if not NUMBER.fullmatch(text) or not math.isfinite(float(text)):
        fail(where, f"{what} '{text}' is not a number")
    return float(text)


def read_table(path):
    rows = {}
    with open_input(path) as stream:
        first = stream.readline()
        if not first:
            fail(path, "empty file")
        header = first.rstrip("\r\n").split("\t")
        if header != HEADER:
            fail(f"{path}:1", f"header is '{' '.join(header)}', expected '{' '.join(HEADER)}'")
        lines = 1
        for lines, line in enumerate(stream, 2):
            where = f"{path}:{lines}"
            fields = line.rstrip("\r\n").split("\t")
            if len(fields) != len(HEADER):
                fail(where, f"{len(fields)} columns, expected {len(HEADER)}")
            name, cell = fields[0], fields[1]
            if not name or not cell:
                fail(where, "instance or cell is empty")
            if name in rows:
                fail(where, f"{name} is listed twice")
            internal, switching, leakage, total = (number_of(text, where, column)
                                                   for text, column in zip(fields[2:], HEADER[2:]))
            parts = internal + switching + leakage
            if abs(total - parts) > 1e-15 + 1e-6 * (abs(internal) + abs(switching) + abs(leakage)):
                fail(where, f"total_w {total:g} is not the sum of its parts {parts:g}")
            rows[name] = {"cell": cell, "line": lines, "internal": internal, "total": total}
    if not rows:
        fail(path, "no instance rows after the header")
    return rows, lines


def read_activity(path):
    entries = {}
    lines = 0
    applier = 0
    with open_input(path) as stream:
        for lines, line in enumerate(stream, 1):
            if not line.strip():
                continue
            where = f"{path}:{lines}"
            match = ACTIVITY.fullmatch(line.rstrip("\r\n"))
            if applier or not match:
                if applier >= len(APPLIER) or line.strip() != APPLIER[applier]:
                    fail(where, "not an activity line")
                applier += 1
                continue
            name = re.sub(r"\\(.)", r"\1", match[1])
            rate = number_of(match[2], where, "rate")
            duty = number_of(match[3], where, "duty")
            if rate < 0 or not 0 <= duty <= 1:
                fail(where, f"rate {rate:g} or duty {duty:g} out of range")
            if name in entries:
                fail(where, f"{name} is listed twice")
            entries[name] = (rate, duty, lines)
    if not entries:
        fail(path, "no activity lines")
    if applier not in (0, len(APPLIER)):
        fail(path, "ends inside the loop that applies the activity")
    return entries, lines


def tokens_of(path):
    with open_input(path) as stream:
        text = stream.read()
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            line += match[0].count("\n")
            continue
        if kind == "other":
            fail(f"{path}:{line}", f"unexpected character '{match[0]}'")
        yield kind, match[0], line


def read_netlist(path):
    tokens = list(tokens_of(path))
    if not tokens:
        fail(path, "empty file")
    instances, ports, aliases = {}, set(), {}
    modules = 0
    place = 0

    def peek():
        if place >= len(tokens):
            fail(path, "ends inside a statement")
        return tokens[place]

    def take(expected=None):
        nonlocal place
        kind, text, line = peek()
        if expected is not None and text != expected:
            fail(f"{path}:{line}", f"expected '{expected}', found '{text}'")
        place += 1
        return kind, text, line

    def skip_statement():
        while take()[1] != ";":
            pass

    def net():
        kind, text, line = take()
        if kind == "constant":
            return None
        if kind not in ("word", "escaped"):
            fail(f"{path}:{line}", f"connection '{text}' can't be read")
        name = text.replace("\\", "")
        if peek()[1] == "[":
            take("[")
            kind, bit, line = take()
            if kind != "number":
                fail(f"{path}:{line}", f"bit select '{bit}' can't be read")
            take("]")
            name += f"[{bit}]"
        return name

    while place < len(tokens):
        kind, text, line = take()
        if text == "module":
            modules += 1
            if modules > 1:
                fail(f"{path}:{line}", "a second module; a flat netlist is expected")
            skip_statement()
        elif text == "endmodule":
            continue
        elif text in DECLARATIONS:
            direction = text
            while True:
                kind, name, _ = take()
                if name == ";":
                    break
                if direction in ("input", "output", "inout") and kind in ("word", "escaped"):
                    ports.add(name.replace("\\", ""))
        elif text == "assign":
            left = net()
            take("=")
            right = net()
            take(";")
            if left is not None and right is not None:
                aliases[left] = right
        elif kind in ("word", "escaped"):
            cell = text
            kind, name, _ = take()
            if kind not in ("word", "escaped"):
                fail(f"{path}:{line}", f"instance of {cell} has no name")
            name = name.replace("\\", "")
            if name in instances:
                fail(f"{path}:{line}", f"{name} is instantiated twice")
            take("(")
            pins = {}
            while peek()[1] != ")":
                take(".")
                _, pin, _ = take()
                take("(")
                if peek()[1] == "{":
                    take("{")
                    bits = [net()]
                    while peek()[1] == ",":
                        take(",")
                        bits.append(net())
                    take("}")
                    pins |= {f"{pin}[{len(bits) - 1 - index}]": bit for index, bit in enumerate(bits)}
                else:
                    pins[pin] = None if peek()[1] == ")" else net()
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            instances[name] = (cell, pins, line)
        else:
            fail(f"{path}:{line}", f"unexpected '{text}'")
    if modules != 1:
        fail(path, "no module")
    return instances, ports, aliases, tokens[-1][2]


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def trace_clocks(instances, ports, aliases, clocks, path):
    pins_on = defaultdict(list)
    for name, (cell, pins, _) in instances.items():
        for pin, net in pins.items():
            if net is not None:
                pins_on[resolve(net, aliases)].append((name, pin))
    buffers, gates, sinks, shared = {}, {}, {}, set()
    owner = {}
    for clock in clocks:
        if clock not in ports:
            fail(path, f"no port named {clock}")
        stack = [(resolve(clock, aliases), None)]
        while stack:
            net, gate = stack.pop()
            if net in owner:
                if owner[net] != clock:
                    shared.add(net)
                continue
            owner[net] = clock
            for instance, pin in pins_on[net]:
                if pin in OUTPUT_PINS:
                    continue
                cell, pins, _ = instances[instance]
                family = family_of(cell)
                if BUFFER.fullmatch(family) and pin == "A":
                    buffers[instance] = (clock, gate)
                    stack += [(resolve(pins[out], aliases), gate) for out in ("X", "Y") if pins.get(out)]
                elif CLOCK_GATE.fullmatch(family) and pin == "CLK":
                    gates[instance] = (clock, gate)
                    if pins.get("GCLK"):
                        stack.append((resolve(pins["GCLK"], aliases), instance))
                else:
                    sinks[(instance, pin)] = (clock, gate)
    return buffers, gates, sinks, shared


def read_macro_power(limits, given):
    milliwatts = {}
    if limits:
        if not os.path.isfile(limits):
            fail(limits, "no such file")
        with open(limits, "rb") as stream:
            try:
                table = tomllib.load(stream)
            except tomllib.TOMLDecodeError as error:
                fail(limits, f"not TOML ({error})")
        for cell, value in table.get("power", {}).get("macro_mw", {}).items():
            if not isinstance(value, (int, float)) or value <= 0:
                fail(limits, f"[power] macro_mw of {cell} is not a power above zero")
            milliwatts[cell] = float(value)
    for item in given:
        cell, _, value = item.partition("=")
        milliwatts[cell] = number_of(value, "--macro-mw", f"power of {cell}")
    return milliwatts


def read_report(path):
    with open_input(path) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            fail(f"{path}:{error.lineno}", f"not JSON ({error.msg})")
    value = report.get("figures", {}).get("power_mw") if isinstance(report, dict) else None
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(path, "no figure power_mw")
    return float(value)


def text_table(headings, rows):
    cells = [headings] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    lines = []
    for number, row in enumerate(cells):
        lines.append("  ".join(value.ljust(widths[0]) if column == 0 else value.rjust(widths[column])
                               for column, value in enumerate(row)).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def write_csv(path, headings, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(headings)
        writer.writerows(rows)


def percent(value):
    return f"{100 * value:.1f}%"


def run(options):
    clock_rates = {}
    for item in options.clock or ["samp_clk=81.92", "fab_clk=50"]:
        name, _, megahertz = item.partition("=")
        clock_rates[name] = 2e6 * number_of(megahertz, "--clock", f"frequency of {name}")
    macro_mw = read_macro_power(options.limits, options.macro_mw or [])

    # Read the three inputs
    print(f"power_groups: reading {options.instances}", flush=True)
    table, table_lines = read_table(options.instances)
    print(f"power_groups: {len(table)} instances in {table_lines} lines", flush=True)
    print(f"power_groups: reading {options.activity}", flush=True)
    activity, activity_lines = read_activity(options.activity)
    print(f"power_groups: {len(activity)} activity entries in {activity_lines} lines", flush=True)
    print(f"power_groups: reading {options.netlist}", flush=True)
    instances, ports, aliases, netlist_lines = read_netlist(options.netlist)
    print(f"power_groups: {len(instances)} netlist instances in {netlist_lines} lines", flush=True)

    # Match the netlist to the power table
    for name, (cell, _, line) in instances.items():
        if name not in table:
            fail(f"{options.netlist}:{line}", f"{name} has no row in {options.instances}")
        if table[name]["cell"] != cell:
            fail(f"{options.instances}:{table[name]['line']}", f"{name} is a {cell} in the netlist")
    physical = 0
    for name, row in table.items():
        if name not in instances:
            if not PHYSICAL.fullmatch(family_of(row["cell"])):
                fail(f"{options.instances}:{row['line']}", f"{name} ({row['cell']}) is not in the netlist")
            physical += 1

    # Trace every clock from its port
    for clock in clock_rates:
        if clock not in activity:
            fail(options.activity, f"no activity for the clock port {clock}")
    buffers, gates, sinks, shared = trace_clocks(instances, ports, aliases, clock_rates, options.netlist)

    # Sort the instances into groups and units
    srams = sorted(name for name, row in table.items() if "sram" in row["cell"] or row["cell"] in macro_mw)
    for cell in macro_mw:
        if not any(table[name]["cell"] == cell for name in srams):
            fail("macro_mw", f"{cell} has no instance in {options.instances}")
    power = defaultdict(float)
    count = defaultdict(int)
    group_of = {}
    for name, row in table.items():
        family = family_of(row["cell"])
        if name in srams:
            group = "SRAM clock pins"
        elif CLOCK_GATE.fullmatch(family):
            group = "clock gates"
        elif SEQUENTIAL.fullmatch(family):
            group = "flip-flops"
        elif name in buffers:
            group = "clock buffers"
        else:
            group = "other logic"
        group_of[name] = group
        unit = unit_of(name)
        for key in (group, (unit, group)):
            power[key] += row["total"] * 1e3
            count[key] += 1
    for name in srams:
        counted = macro_mw.get(table[name]["cell"], 0.0)
        for key in ("SRAMs, counted", (unit_of(name), "SRAMs, counted")):
            power[key] += counted
            count[key] += 1
    total = sum(power[group] for group in GROUPS)

    # Hold the total to the sign-off report
    reported = None
    if options.report:
        reported = read_report(options.report)
        miss = (total - reported) / reported if reported else math.inf
        if abs(miss) > 0.001:
            fail(options.report, f"power_mw {reported:.3f} differs from the table's {total:.3f} mW by {100 * miss:+.3f}%")

    # Open fraction of every clock gate
    gate_rows = []
    for name in sorted(name for name, row in table.items() if CLOCK_GATE.fullmatch(family_of(row["cell"]))):
        where = f"{options.instances}:{table[name]['line']}"
        if name not in gates:
            fail(where, f"clock gate {name} hangs on no clock of {', '.join(clock_rates)}")
        for pin in ("CLK", "GCLK"):
            if f"{name}.{pin}" not in activity:
                fail(where, f"clock gate {name} has no activity for {pin} in {options.activity}")
        clock = gates[name][0]
        gated_rate = activity[f"{name}.GCLK"][0]
        members = [member for member, (_, gate) in buffers.items() if gate == name]
        registers = {instance for (instance, _), (_, gate) in sinks.items()
                     if gate == name and SEQUENTIAL.fullmatch(family_of(table[instance]["cell"]))}
        subtree = sum(table[member]["total"] for member in [name] + members + sorted(registers)) * 1e3
        gate_rows.append([name, unit_of(name), table[name]["cell"], clock, gated_rate,
                          gated_rate / clock_rates[clock], len(registers), len(members), subtree])
    gate_rows.sort(key=lambda row: (-row[5], row[0]))

    # Stream share of the run, when asked for
    stream_share = None
    if options.stream_valid:
        if options.stream_valid not in activity:
            fail(options.activity, f"no activity for {options.stream_valid}")
        stream_share = min(1.0, activity[options.stream_valid][1] * options.beat_cycles)

    # Select duty and edge share of every SRAM port
    port_rows = []
    for name in srams:
        where = f"{options.instances}:{table[name]['line']}"
        if name not in instances:
            fail(where, f"SRAM {name} is not in the netlist")
        numbers = sorted(int(pin[3:]) for pin in instances[name][1] if re.fullmatch(r"clk\d+", pin))
        if not numbers:
            fail(where, f"SRAM {name} has no clock pin in the netlist")
        for port in numbers:
            for pin in (f"csb{port}", f"clk{port}"):
                if f"{name}.{pin}" not in activity:
                    fail(where, f"SRAM {name} has no activity for {pin} in {options.activity}")
            if (name, f"clk{port}") not in sinks:
                fail(where, f"SRAM pin {name}.clk{port} hangs on no clock of {', '.join(clock_rates)}")
            clock = sinks[(name, f"clk{port}")][0]
            duty = activity[f"{name}.csb{port}"][1]
            clock_rate = activity[f"{name}.clk{port}"][0]
            select = 1.0 - duty
            port_rows.append([name, unit_of(name), port, clock, duty, select, clock_rate, clock_rate / clock_rates[clock],
                              select / stream_share if stream_share else None])

    # Registers on the free tree and behind gates
    registers = {instance: (clock, gate) for (instance, _), (clock, gate) in sinks.items()
                 if SEQUENTIAL.fullmatch(family_of(table[instance]["cell"]))}
    gated = sum(1 for _, gate in registers.values() if gate is not None)
    flops = count["flip-flops"]
    unclocked = flops - len(registers)
    other_pins = sorted(f"{instance}.{pin}" for (instance, pin) in sinks
                        if instance not in srams and not SEQUENTIAL.fullmatch(family_of(table[instance]["cell"])))

    # Compose the report
    lines = ["Power by group, unit, clock gate and SRAM port (written by scripts/power_groups.py)", ""]
    lines += [f"Power table: {options.instances} ({len(table)} instances, {table_lines} lines)",
              f"Activity: {options.activity} ({len(activity)} entries, {activity_lines} lines)",
              f"Netlist: {options.netlist} ({len(instances)} instances, {netlist_lines} lines)"]
    if macro_mw:
        lines.append("Counted SRAM power: " + ", ".join(f"{cell} {value:g} mW" for cell, value in macro_mw.items()))
    lines += ["", "Clocks", ""]
    clock_rows = []
    for clock, rate in clock_rates.items():
        measured = activity[clock][0]
        clock_rows.append([clock, f"{rate / 2e6:g}", f"{rate:.6g}", f"{measured:.6g}", f"{100 * (measured / rate - 1):+.3f}%",
                           sum(1 for owner, _ in buffers.values() if owner == clock),
                           sum(1 for owner, _ in gates.values() if owner == clock),
                           sum(1 for owner, _ in registers.values() if owner == clock)])
    lines += text_table(["clock", "MHz", "edges/s", "port edges/s", "port vs MHz", "buffers", "gates", "registers"], clock_rows)
    lines += ["", "Open fractions and edge shares divide by the clock's edges at the MHz given."]

    lines += ["", "Power by group", ""]
    group_rows = [[group, f"{power[group]:.3f}", percent(power[group] / total), f"{count[group]:,}"] for group in GROUPS]
    group_rows.append(["total", f"{total:.3f}", "100.0%", f"{len(table):,}"])
    lines += text_table(["group", "mW", "share", "instances"], group_rows)
    lines += ["",
              "SRAMs, counted: the power per macro that sign-off adds after its per-instance table.",
              "SRAM clock pins: each macro's own table row (internal power on clk0 and clk1, Liberty leakage, output switching).",
              "Flip-flops: cells with a clock pin that are not clock gates (dfxtp, dfrtp, sdfxtp, sdfrtp, sdfstp, latches).",
              "Clock buffers: buffers and inverters on nets that a clock port reaches through buffers, inverters and clock gates.",
              f"Other logic holds {physical:,} fill and tap cells that the netlist does not list."]
    if reported is not None:
        lines += ["", f"Sign-off report: power_mw {reported:.3f}, table total {total:.3f} mW, "
                      f"{100 * (total - reported) / reported:+.4f}% (at most 0.1% allowed)"]

    lines += ["", "Power by unit (mW)", ""]
    units = sorted({unit for unit in (key[0] for key in power if isinstance(key, tuple))},
                   key=lambda unit: -sum(power[(unit, group)] for group in GROUPS))
    unit_rows = []
    for unit in units:
        unit_total = sum(power[(unit, group)] for group in GROUPS)
        unit_rows.append([unit] + [f"{power[(unit, group)]:.3f}" for group in GROUPS]
                         + [f"{unit_total:.3f}", f"{sum(count[(unit, group)] for group in GROUPS[1:]):,}"])
    lines += text_table(["unit", "SRAM counted", "SRAM pins", "flip-flops", "clock buf", "clock gates", "other",
                         "total", "instances"], unit_rows)

    lines += ["", "Clock gates on the workload", ""]
    band_rows = []
    for band, low, high in BANDS:
        members = [row for row in gate_rows if low <= row[5] < high]
        band_rows.append([band, len(members), sum(row[6] for row in members), f"{sum(row[8] for row in members):.3f}"])
    lines += text_table(["band", "gates", "registers", "subtree mW"], band_rows)
    lines += ["", f"{len(registers):,} registers hang on a clock tree, {gated:,} of them behind a clock gate.",
              "A gate's subtree is the gate, the clock buffers below it and the registers it clocks, down to the next gate.", ""]
    lines += text_table(["gate", "unit", "cell", "clock", "GCLK edges/s", "open", "registers", "buffers", "subtree mW"],
                        [[row[0], row[1], row[2].rsplit("__", 1)[-1], row[3],
                          f"{row[4]:.6g}", f"{100 * row[5]:.2f}%", row[6], row[7], f"{row[8]:.3f}"] for row in gate_rows])

    lines += ["", "SRAM ports on the workload", ""]
    headings = ["SRAM", "port", "clock", "csb duty", "selected", "clk edges/s", "edge share"]
    if stream_share:
        headings.append("selected in stream")
    port_text = []
    for row in port_rows:
        port_text.append([row[0], row[2], row[3], f"{row[4]:.6f}", f"{100 * row[5]:.2f}%", f"{row[6]:.6g}",
                          f"{100 * row[7]:.2f}%"] + ([f"{100 * row[8]:.2f}%"] if stream_share else []))
    lines += text_table(headings, port_text)
    lines += ["", "A port is selected while its csb pin is low, so the selected share is 1 - duty."]
    if stream_share:
        lines.append(f"Blocks stream in {percent(stream_share)} of the run ({options.stream_valid} high "
                     f"{100 * activity[options.stream_valid][1]:.4f}% of the time, one beat in {options.beat_cycles} cycles). "
                     "The stream column assumes that no port is selected outside the stream.")

    # Close with what failed to add up, then a line per group
    notes = []
    if unclocked:
        notes.append(f"{unclocked} flip-flops hang on no clock port's tree")
    if shared:
        notes.append(f"{len(shared)} nets are reached from more than one clock")
    if other_pins:
        notes.append(f"clock nets also reach {len(other_pins)} pins of other cells, such as {', '.join(other_pins[:3])}")
    lines += [""] + [f"note: {note}" for note in notes]
    summary = [f"group {group}: {power[group]:.3f} mW, {count[group]:,} instances" for group in GROUPS]
    summary.append(f"power_groups: PASS {table_lines} table lines, {activity_lines} activity lines, {netlist_lines} netlist lines read; "
                   f"total {total:.3f} mW" + (f", {100 * (total - reported) / reported:+.4f}% from power_mw {reported:.3f}"
                                              if reported is not None else ", not compared with a report"))
    lines += summary

    # Write the report and its tables
    os.makedirs(options.out, exist_ok=True)
    write_csv(os.path.join(options.out, "groups.csv"), ["group", "mw", "instances"],
              [[group, f"{power[group]:.6f}", count[group]] for group in GROUPS] + [["total", f"{total:.6f}", len(table)]])
    write_csv(os.path.join(options.out, "units.csv"), ["unit"] + [f"{group} mw" for group in GROUPS] + ["total mw"],
              [[unit] + [f"{power[(unit, group)]:.6f}" for group in GROUPS]
               + [f"{sum(power[(unit, group)] for group in GROUPS):.6f}"] for unit in units])
    write_csv(os.path.join(options.out, "gates.csv"),
              ["gate", "unit", "cell", "clock", "gclk_rate", "open_fraction", "registers", "buffers", "subtree_mw"],
              [row[:4] + [f"{row[4]:.6g}", f"{row[5]:.6f}", row[6], row[7], f"{row[8]:.6f}"] for row in gate_rows])
    write_csv(os.path.join(options.out, "ports.csv"),
              ["sram", "unit", "port", "clock", "csb_duty", "select_duty", "clk_rate", "edge_share", "select_in_stream"],
              [row[:4] + [f"{row[4]:.6f}", f"{row[5]:.6f}", f"{row[6]:.6g}", f"{row[7]:.6f}",
                          "" if row[8] is None else f"{row[8]:.6f}"] for row in port_rows])
    with open(os.path.join(options.out, "report.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for note in notes:
        print(f"power_groups: note: {note}")
    print(f"power_groups: report in {os.path.join(options.out, 'report.txt')}")
    print("\n".join(summary))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="per-instance power table (instances.tsv)")
    parser.add_argument("activity", help="workload activity (activity.tcl)")
    parser.add_argument("out", help="output folder")
    parser.add_argument("--netlist", required=True, help="flat routed netlist, for the clock trees")
    parser.add_argument("--clock", action="append", metavar="PORT=MHZ",
                        help="clock port and its frequency (default samp_clk=81.92 and fab_clk=50)")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw gives the counted SRAM power")
    parser.add_argument("--macro-mw", action="append", metavar="CELL=MW", help="counted power of one macro cell")
    parser.add_argument("--report", help="sign-off report.json whose power_mw the total must meet within 0.1%%")
    parser.add_argument("--stream-valid", metavar="PORT", help="valid input of the sample stream")
    parser.add_argument("--beat-cycles", type=int, default=16, help="cycles between beats at full input rate")
    options = parser.parse_args()
    try:
        run(options)
    except (Failure, OSError, UnicodeDecodeError) as error:
        for name in OUTPUTS:
            stale = os.path.join(options.out, name)
            if os.path.isfile(stale):
                os.remove(stale)
        print(f"power_groups: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
