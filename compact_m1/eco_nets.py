#!/usr/bin/env python3
# Patch netlist of the metal stepping, on the routed netlist

import argparse
import collections
import random
import re
import sys

POWER_PINS = {"VPWR", "VGND", "VPB", "VNB"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
PATTERNS = 2048


def say(message):
    print(f"eco_nets: {message}", flush=True)


def fail(message):
    say(f"FAILED, {message}")
    sys.exit(1)


# Cell functions from the Liberty file, as expressions over bit vectors
def liberty_functions(path):
    text = open(path).read()
    functions = {}
    starts = [match for match in re.finditer(r'\n\s*cell \("?(\w+)"?\)\s*\{', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        outputs = {}
        for pin in re.finditer(r'pin \("?(\w+)"?\)\s*\{(.*?)\n\s{8}\}', body, re.S):
            if re.search(r'direction : "?output', pin.group(2)):
                found = re.search(r'\n\s*function : "([^"]*)"', pin.group(2))
                if found:
                    outputs[pin.group(1)] = found.group(1)
        functions[match.group(1)] = outputs
    return functions


def python_expression(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|+^()]|\d", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        left = exclusive()
        while peek() in ("|", "+"):
            take()
            left = f"({left}|{exclusive()})"
        return left

    def exclusive():
        left = both()
        while peek() == "^":
            take()
            left = f"({left}^{both()})"
        return left

    def both():
        left = unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() == "&":
                take()
            left = f"({left}&{unary()})"
        return left

    def unary():
        token = take()
        if token == "!":
            return f"(ALL^{unary()})"
        if token == "(":
            inner = either()
            take()
            return inner
        if token == "1":
            return "ALL"
        if token == "0":
            return "0"
        return f'v["{token}"]'

    return either()


class Netlist:
    """Cells and nets of a flat gate netlist."""

    def __init__(self, path, functions):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
            master, name, body = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", body):
                pins[pin.group(1)] = pin.group(2).lstrip("\\")
            name = name.lstrip("\\")
            self.cells[name] = (master, pins)
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in POWER_PINS:
                    continue
                if pin in outputs or pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                    self.outputs[name].append(net)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            if "__sdf" in master and "Q" in pins and not name.startswith("spare_"):
                self.registers[re.sub(r"\$.*", "", name)] = name

    def level(self, net):
        """Logic depth from the registers and ports, the patch's stand-in
        for arrival time."""
        if not hasattr(self, "levels"):
            self.levels = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.levels:
                stack.pop()
                continue
            found = self.driver.get(current)
            master, pins = self.cells[found[0]] if found else (None, {})
            if found is None or "__sdf" in master or "sram" in master or "dlclkp" in master or "conb" in master:
                self.levels[current] = 0
                stack.pop()
                continue
            inputs = [net for pin, net in pins.items() if pin not in POWER_PINS and pin not in OUTPUT_PINS]
            missing = [net for net in inputs if net not in self.levels]
            if missing:
                stack.extend(missing)
                continue
            self.levels[current] = 1 + max((self.levels[net] for net in inputs), default=0)
            stack.pop()
        return self.levels[net]

    def q(self, register):
        if register not in self.registers:
            fail(f"no register {register}")
        return self.cells[self.registers[register]][1]["Q"]

    def pin(self, register, pin):
        return self.cells[self.registers[register]][1][pin]


def fanin(netlist, net):
    """Combinational cells in the fan-in of a net, up to the registers."""
    cells, stack, seen = set(), [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        found = netlist.driver.get(current)
        if not found:
            continue
        master, pins = netlist.cells[found[0]]
        if "__sdf" in master or "__df" in master or "sram" in master or "dlclkp" in master:
            continue
        cells.add(found[0])
        stack.extend(net for pin, net in pins.items() if pin not in POWER_PINS and net not in netlist.outputs[found[0]])
    return cells


def reevaluate(netlist, simulation, net, overrides):
    """The net's value over the patterns with some input pins driven by
    other values, {(cell, pin): value}."""
    cone = fanin(netlist, net)
    affected = set(cell for cell, pin in overrides)
    frontier = list(affected)
    while frontier:
        cell = frontier.pop()
        for output in netlist.outputs[cell]:
            for load, pin in netlist.loads[output]:
                if load in cone and load not in affected:
                    affected.add(load)
                    frontier.append(load)
    memo = {}

    def value(current):
        if current in memo:
            return memo[current]
        found = netlist.driver.get(current)
        if found is None or found[0] not in affected:
            return simulation.values[current]
        cell, output = found
        master, pins = netlist.cells[cell]
        expression = simulation.functions[master][output]
        if expression not in simulation.compiled:
            simulation.compiled[expression] = eval("lambda v, ALL: " + python_expression(expression))
        names = set(re.findall(r"[A-Za-z_]\w*", expression))
        variables = {name: overrides[(cell, name)] if (cell, name) in overrides else value(pins[name])
                     for name in names if name in pins}
        memo[current] = simulation.compiled[expression](variables, simulation.all) & simulation.all
        return memo[current]

    return value(net)


class Simulation:
    """All nets over PATTERNS input patterns at once, flops and SRAM outputs as inputs."""

    def __init__(self, netlist, functions, seed):
        self.netlist = netlist
        self.functions = functions
        self.all = (1 << PATTERNS) - 1
        self.random = random.Random(seed)
        self.values = {}
        self.compiled = {}

    def set(self, net, bits):
        self.values[net] = sum((1 if bit else 0) << index for index, bit in enumerate(bits))

    def set_word(self, nets, words):
        for bit, net in enumerate(nets):
            self.set(net, [word >> bit & 1 for word in words])

    def run(self):
        for net in list(self.netlist.driver):
            self.evaluate(net)
        self.by_value = collections.defaultdict(list)
        for net, value in self.values.items():
            self.by_value[value].append(net)

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            found = self.netlist.driver.get(current)
            master, pins = self.netlist.cells[found[0]] if found else (None, None)
            expression = self.functions.get(master, {}).get(found[1]) if found else None
            if expression is None or "__sdf" in master or "__df" in master or "sram" in master \
                    or "dlclkp" in master or "IQ" in expression:
                self.values[current] = self.random.getrandbits(PATTERNS)
                stack.pop()
                continue
            inputs = set(re.findall(r"[A-Za-z_]\w*", expression))
            missing = [pins[name] for name in inputs if name in pins and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            if expression not in self.compiled:
                self.compiled[expression] = eval("lambda v, ALL: " + python_expression(expression))
            variables = {name: self.values.get(pins.get(name), 0) for name in inputs}
            self.values[current] = self.compiled[expression](variables, self.all) & self.all
            stack.pop()

    def matches(self, bits):
        """Nets equal to the target, as (net, True), or to its complement, as (net, False)."""
        value = sum((1 if bit else 0) << index for index, bit in enumerate(bits))
        if value in (0, self.all):
            fail("a target is constant over the patterns; the stimulus does not reach it")
        return [(net, True) for net in self.by_value.get(value, [])] + \
               [(net, False) for net in self.by_value.get(self.all ^ value, [])]


class Patch:
    """Gates of the patch over literals (net, polarity). Each net has a
    depth: its logic depth in the routed netlist, or one more than the
    deepest input of its patch gate. Trees join the shallowest literals
    first, so that the late ones pass the fewest gates."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.gates = []
        self.rewires = []
        self.flops = []
        self.depths = {}
        self.critical = []

    def depth(self, net):
        if net in self.depths:
            return self.depths[net]
        if net in self.netlist.driver:
            return self.netlist.level(net)
        return 0

    def gate(self, kind, inputs, home):
        name = f"n{len(self.gates)}"
        self.gates.append((name, kind, inputs, home))
        self.depths[name] = 1 + max(self.depth(net) for net in inputs)
        return name

    def positive(self, literal, home):
        net, polarity = literal
        return net if polarity else self.gate("inv", [net], home)

    def negative(self, literal, home):
        net, polarity = literal
        return net if not polarity else self.gate("inv", [net], home)

    def any_of(self, literals, home):
        """OR of the literals, as a literal of either polarity: NAND joins
        two complements, NOR two true literals, and an inverter makes a
        pair where the two shallowest differ."""
        level = sorted(literals, key=lambda literal: self.depth(literal[0]))
        while len(level) > 1:
            first = level.pop(0)
            partner = next((index for index, literal in enumerate(level)
                            if literal[1] == first[1] and self.depth(literal[0]) <= self.depth(level[0][0]) + 1), None)
            if partner is None:
                second = level.pop(0)
                if self.depth(first[0]) <= self.depth(second[0]):
                    first = (self.gate("inv", [first[0]], home), not first[1])
                else:
                    second = (self.gate("inv", [second[0]], home), not second[1])
            else:
                second = level.pop(partner)
            if first[1]:
                joined = (self.gate("nor2", [first[0], second[0]], home), False)
            else:
                joined = (self.gate("nand2", [first[0], second[0]], home), True)
            level.append(joined)
            level.sort(key=lambda literal: self.depth(literal[0]))
        return level[0]

    def all_of(self, literals, home):
        net, polarity = self.any_of([(net, not polarity) for net, polarity in literals], home)
        return (net, not polarity)

    def select(self, choose, when_low, when_high, home):
        """Mux of two nets on a literal, as a net."""
        net, polarity = choose
        if not polarity:
            when_low, when_high = when_high, when_low
        return self.gate("mux2", [when_low, when_high, net], home)


# Stimulus for the targets, from the registers that the RTL names
def stimulus(netlist, simulation, seed):
    generator = random.Random(seed)
    word = lambda base, width: [netlist.q(f"{base}[{bit}]") for bit in range(width)]
    figures = {}

    # Frequency changes near the two thresholds, and at random
    estimates = [generator.getrandbits(32) for _ in range(PATTERNS)]
    ncos = [generator.randrange(16) for _ in range(PATTERNS)]
    tracks = [[generator.getrandbits(32) for _ in range(PATTERNS)] for _ in range(16)]
    changes = []
    for index in range(PATTERNS):
        width = generator.randrange(0, 33)
        change = generator.getrandbits(width) if width else 0
        change = (change << generator.choice([0, 0, 0, generator.randrange(0, 24)])) & 0xFFFFFFFF
        if generator.random() < 0.3:
            change = generator.choice([0x400000, 0x200000, 0x3FFFFF, 0x200001, 0x400001, 0x1FFFFF, 0x600000])
        if generator.random() < 0.5:
            change = -change & 0xFFFFFFFF
        changes.append(change)
        tracks[ncos[index]][index] = (estimates[index] - change) & 0xFFFFFFFF
    simulation.set_word(word("u_unwrap.estimate_freq", 32), estimates)

    # Hold the compare's enable high, since synthesis may join it with the
    # compare's last gate, and then only the lost register's input carries
    # the compare
    simulation.set(netlist.q("u_unwrap.step_compare"), [True] * PATTERNS)
    simulation.set_word(word("u_unwrap.nco", 4), ncos)
    for nco in range(16):
        simulation.set_word(word(f"u_unwrap.g_nco[{nco}].freq_q", 32), tracks[nco])
    figures["change"] = changes

    # Estimates, half of them of NCO 0
    valid = [generator.random() < 0.6 for _ in range(PATTERNS)]
    numbers = [0 if generator.random() < 0.4 else generator.randrange(16) for _ in range(PATTERNS)]
    simulation.set(netlist.q("u_toneest.est_valid"), valid)
    simulation.set_word(word("u_toneest.est_nco", 4), numbers)
    figures["est_valid"], figures["est_nco"] = valid, numbers

    # Register file accesses, biased to the low page and to CONFIG
    addresses = []
    for _ in range(PATTERNS):
        draw = generator.random()
        address = 1 if draw < 0.3 else generator.randrange(32) if draw < 0.7 else generator.getrandbits(14)
        if generator.random() < 0.2:
            address |= 1 << generator.randrange(5, 14)
        addresses.append(address)
    simulation.set_word(word("u_hostif.u_bridge_fab.held_addr", 14), addresses)
    figures["addr"] = addresses
    for name in ["u_xspec.hr_ack", "u_hostif.u_bridge_fab.held_write", "u_hostif.u_bridge_samp.request_delay",
                 "u_hostif.u_bridge_samp.request_seen", "u_hostif.u_bridge_samp.fab_reset_delay",
                 "u_hostif.u_bridge_samp.u_fab_reset_sync.q"]:
        bits = [generator.random() < 0.6 for _ in range(PATTERNS)]
        simulation.set(netlist.q(name), bits)
        figures[name] = bits

    # AHB-Lite address phases, half of them to ID
    ports = {"hsel": [generator.random() < 0.7 for _ in range(PATTERNS)],
             "hready": [generator.random() < 0.7 for _ in range(PATTERNS)]}
    transfers = [generator.randrange(4) for _ in range(PATTERNS)]
    sizes = [2 if generator.random() < 0.6 else generator.randrange(8) for _ in range(PATTERNS)]
    words = [0 if generator.random() < 0.5 else generator.getrandbits(14) for _ in range(PATTERNS)]
    for name, bits in ports.items():
        simulation.set(name, bits)
    for bit in range(2):
        simulation.set(f"htrans[{bit}]", [value >> bit & 1 for value in transfers])
    for bit in range(3):
        simulation.set(f"hsize[{bit}]", [value >> bit & 1 for value in sizes])
    for bit in range(2, 16):
        simulation.set(f"haddr[{bit}]", [value >> (bit - 2) & 1 for value in words])
    figures["address_phase"] = [ports["hsel"][i] and transfers[i] >> 1 and ports["hready"][i] for i in range(PATTERNS)]
    figures["id_cond"] = [figures["address_phase"][i] and sizes[i] == 2 and words[i] == 0 for i in range(PATTERNS)]
    return figures

def layout_places(path):
    """Cell origins from the layout's DEF, in database units."""
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def chain_start(netlist, cell, pin):
    """The input pin at the head of the buffers and inverters that drive a
    pin alone, with True where they do not invert. Antenna diodes on the
    way are not loads."""
    polarity = True
    net = netlist.cells[cell][1][pin]
    while True:
        found = netlist.driver.get(net)
        loads = [load for load in netlist.loads[net] if "__diode_" not in netlist.cells[load[0]][0]]
        if found is None or len(loads) != 1:
            break
        master, pins = netlist.cells[found[0]]
        kind = re.search(r"__(buf|inv|clkbuf|clkinv)_\d+$", master)
        if not kind:
            break
        cell, pin, net = found[0], "A", pins["A"]
        if kind.group(1).endswith("inv"):
            polarity = not polarity
    return cell, pin, net, polarity


def rewire_compare(netlist, simulation, patch, half, low_all, changes, signed):
    """Take the threshold into three inputs of the released compare. With
    the threshold set, the f[21] input of its test of the low bits reads
    f[22], the f[22] input of the gate that joins f[22] to that test reads
    f[22] | f[21], and one input of its test of f[30:22] for all ones also
    needs f[21], so that the same gates give |f| > 0x200000. The three
    pins are found by simulation, whatever gates synthesis chose. Returns
    the pins taken over."""
    everything = simulation.all
    signature = {}
    for number in range(32):
        value = sum((change >> number & 1) << index for index, change in enumerate(changes))
        signature[number] = value
    literal = {}
    for number, value in signature.items():
        for net in simulation.by_value.get(value, []):
            literal[net] = (number, True)
        for net in simulation.by_value.get(everything ^ value, []):
            literal[net] = (number, False)

    def nets_of(number, polarity):
        value = signature[number] if polarity else everything ^ signature[number]
        return [net for net in simulation.by_value.get(value, []) if net in netlist.driver]

    inverted = {}

    def literal_net(number, polarity, home):
        candidates = nets_of(number, polarity)
        if candidates:
            return min(candidates, key=lambda net: (len(netlist.loads[net]), net))
        if (number, polarity) not in inverted:
            source = min(nets_of(number, not polarity), key=lambda net: (len(netlist.loads[net]), net))
            inverted[(number, polarity)] = patch.gate("inv", [source], home)
        return inverted[(number, polarity)]

    def pins_with(cells, number):
        found = []
        for cell in sorted(cells):
            master, pins = netlist.cells[cell]
            for pin, net in sorted(pins.items()):
                if pin in POWER_PINS or net in netlist.outputs[cell]:
                    continue
                if net in literal and literal[net][0] == number:
                    found.append((cell, pin, net, literal[net][1]))
        return found

    compare = fanin(netlist, half[0])

    # Values of each new input over the patterns, with the threshold set
    f21, f22 = signature[21], signature[22]

    def low_value(low_pin, threshold):
        original = simulation.values[low_pin[2]]
        replaced = f22 if low_pin[3] else everything ^ f22
        return replaced if threshold else original

    def join_value(join_pin, threshold):
        value = f22 | (f21 if threshold else 0)
        return value if join_pin[3] else everything ^ value

    def ones_value(candidate, threshold):
        number, polarity = candidate[4], candidate[3]
        value = signature[number] & ((f21 if threshold else 0) | (0 if threshold else everything))
        return value if polarity else everything ^ value

    half_value = simulation.values[half[0]]
    quarter = sum((1 if abs(value) > 0x200000 else 0) << index for index, value in enumerate(signed))
    quarter_value = quarter if half[1] else everything ^ quarter

    # Try every input of the compare that reads f[21] for the low bits'
    # test, every one that reads f[22] for the gate that joins f[22] to it,
    # and every other one that reads a bit of f[30:22] for the all-ones
    # test; keep the sets that give both tests exactly over the patterns
    low_pins = pins_with(compare, 21)
    join_choices = pins_with(compare, 22)
    ones_choices = [(cell, pin, net, polarity, number) for number in range(22, 31)
                    for cell, pin, net, polarity in pins_with(compare, number)]
    say(f"rewire: the compare reads f[21] at {len(low_pins)} pins, f[22] at {len(join_choices)}, "
        f"f[30:22] at {len(ones_choices)}")
    sets = []
    for low_pin in low_pins:
        for join_pin in join_choices:
            for candidate in ones_choices:
                if candidate[:2] in (join_pin[:2], low_pin[:2]):
                    continue
                results = []
                for threshold in (False, True):
                    overrides = {low_pin[:2]: low_value(low_pin, threshold), join_pin[:2]: join_value(join_pin, threshold),
                                 candidate[:2]: ones_value(candidate, threshold)}
                    results.append(reevaluate(netlist, simulation, half[0], overrides))
                if results == [half_value, quarter_value]:
                    sets.append((low_pin, join_pin, candidate))
    if not sets:
        fail("no three inputs of the released compare give the quarter test")

    # Gates from each cell of the compare to its output
    steps = {netlist.driver[half[0]][0]: 0}
    frontier = [netlist.driver[half[0]][0]]
    while frontier:
        cell = frontier.pop(0)
        master, pins = netlist.cells[cell]
        for pin, net in pins.items():
            found = netlist.driver.get(net)
            if pin in POWER_PINS or found is None or found[0] not in compare or found[0] in steps:
                continue
            steps[found[0]] = steps[cell] + 1
            frontier.append(found[0])

    # Where a repair left an inverter ahead of a pin, both serve; take the
    # pair nearest the compare's output
    pairs = sorted({(low_pin, join_pin) for low_pin, join_pin, _ in sets},
                   key=lambda pair: (steps.get(pair[0][0], 99) + steps.get(pair[1][0], 99), pair))
    for low_pin, join_pin in pairs:
        say(f"rewire: low bits at {low_pin[0]}/{low_pin[1]} with the join at {join_pin[0]}/{join_pin[1]} serve")
    low_pin, join_pin = pairs[0]
    sets = [entry for entry in sets if entry[0] == low_pin and entry[1] == join_pin]
    candidates = [candidate for _, _, candidate in sets]

    # Take the one whose bit, through the compare's own gates, reaches the
    # output at the least depth, since f[21] comes late
    for candidate in candidates:
        say(f"rewire: all-ones candidate f[{candidate[4]}] at {candidate[0]}/{candidate[1]}, "
            f"{'inverted' if candidate[3] else 'direct'}, depth {netlist.level(candidate[2])}, "
            f"{steps.get(candidate[0], 99)} gates from the output")
    ones_pin = min(candidates, key=lambda candidate: (netlist.level(candidate[2]) + steps.get(candidate[0], 99) + candidate[3],
                                                      steps.get(candidate[0], 99), candidate[0], candidate[1]))
    say(f"rewire: {len(candidates)} inputs of the all-ones test serve; taking f[{ones_pin[4]}] at {ones_pin[0]}/{ones_pin[1]}")

    # Build the three inputs from spare gates beside the pins they drive.
    # Each late bit passes one or two gates of the island nearest the
    # compare. The threshold's inverter is made first, so that the stage
    # takes it last, from a stand-in, since the threshold is static.
    threshold_net = "quarter_threshold"
    first = len(patch.gates)
    threshold_low = patch.gate("inv", [threshold_net], join_pin[0])

    cell, pin, net, polarity, number = ones_pin
    either = patch.gate("nand2", [literal_net(21, False, cell), threshold_net], cell)
    ones_next = patch.gate("nand2", [literal_net(number, True, cell), either], cell)
    if polarity:
        ones_next = patch.gate("inv", [ones_next], cell)

    # The join of the complement takes two NOR2 rather than an AOI21, which
    # an island holds only one of and the low bits' input needs
    cell, pin, net, polarity = join_pin
    if polarity:
        join_next = patch.gate("oai21", [threshold_low, literal_net(21, False, cell), literal_net(22, False, cell)], cell)
    else:
        both = patch.gate("nor2", [threshold_low, literal_net(21, False, cell)], cell)
        join_next = patch.gate("nor2", [literal_net(22, True, cell), both], cell)

    cell, pin, net, polarity = low_pin
    kept = patch.gate("nor2", [threshold_net, literal_net(21, polarity, cell)], cell)
    low_next = patch.gate("aoi21", [threshold_net, literal_net(22, not polarity, cell), kept], cell)
    patch.critical = [name for name, kind, inputs, home in patch.gates[first:]]
    for name, (cell, pin) in zip(["f[21] of |f[21:0]", "f[22] of the join", f"f[{number}] of the all-ones test"],
                                 [low_pin[:2], join_pin[:2], ones_pin[:2]]):
        say(f"rewire: {name} at {cell}/{pin}")
    say(f"rewire: {len(patch.critical)} gates on the compare's inputs")
    return None, [(low_pin[0], low_pin[1], low_next), (join_pin[0], join_pin[1], join_next),
                  (ones_pin[0], ones_pin[1], ones_next)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--layout", help="DEF of the routed layout, to take the nearest of equal nets")
    parser.add_argument("--form", choices=["rewire", "band", "folded", "select"], default="rewire")
    parser.add_argument("--id-leaving-reset", action="store_true",
                        help="also set the ID bit where the slave loads ID as it leaves reset (the slave of release 1.6)")
    arguments = parser.parse_args()

    functions = liberty_functions(arguments.liberty)
    netlist = Netlist(arguments.netlist, functions)
    say(f"{len(netlist.cells)} cells, {len(netlist.registers)} registers in {arguments.netlist}")
    simulation = Simulation(netlist, functions, arguments.seed)
    figures = stimulus(netlist, simulation, arguments.seed + 1)
    simulation.run()
    say(f"simulated {len(simulation.values)} nets over {PATTERNS} patterns")

    # Take the match nearest the cell it feeds, where that is given, and
    # else the one with the fewest loads, so that the patch adds load where
    # there is room
    found = {}
    places = layout_places(arguments.layout) if arguments.layout else {}

    # A driver of the smallest sizes counts 200 um further away, since a
    # tap's wire slows it most
    def gap(net, near):
        if near is None or not places:
            return 0
        cell = netlist.driver[net][0]
        driver = places.get(cell)
        target = places.get(netlist.registers.get(near, near))
        if driver is None or target is None:
            return 1 << 40
        weak = re.search(r"_[01]$", netlist.cells[cell][0]) is not None
        return abs(driver[0] - target[0]) + abs(driver[1] - target[1]) + (200000 if weak else 0)

    def find(name, bits, required=True, prefer=None, near=None):
        candidates = [match for match in simulation.matches(bits) if match[0] in netlist.driver]
        if not candidates:
            if required:
                fail(f"no net for {name}")
            return None
        best = min(candidates, key=lambda match: (prefer is not None and match[1] != prefer, gap(match[0], near),
                                                  len(netlist.loads[match[0]]), match[0]))
        found[name] = best
        say(f"{name:<22} {'' if best[1] else '!'}{best[0]} ({len(candidates)} matches, {len(netlist.loads[best[0]])} loads)")
        return best

    changes = figures["change"]
    bit = lambda number: [change >> number & 1 for change in changes]
    span = lambda high, low: [(change >> low) & ((1 << (high - low + 1)) - 1) for change in changes]
    signed = [change - (1 << 32) if change >> 31 else change for change in changes]

    # Loss of lock: the released compare, and the bits and spans of the
    # frequency change that the quarter test needs
    half = find("half", [abs(value) > 0x400000 for value in signed])
    bits = {number: find(f"f[{number}]", bit(number)) for number in range(14, 32)}
    lowest = None
    for high in range(20, -1, -1):
        if high == 0:
            lowest = bits.get(0) or find("f[0]", bit(0))
            break
        lowest = find(f"|f[{high}:0]", [value != 0 for value in span(high, 0)], required=False)
        if lowest:
            break
    low_bits = [find(f"f[{number}]", bit(number)) if number not in bits else bits[number]
                for number in range(high + 1, 21)]
    ones = []
    number = 30
    while number >= 22:
        for low in range(22, number + 1):
            width = number - low + 1
            literal = find(f"&f[{number}:{low}]", [value == (1 << width) - 1 for value in span(number, low)],
                           required=False) if width > 1 else bits[number]
            if literal:
                ones.append(literal)
                number = low - 1
                break
    upper = find("|f[30:23]", [value != 0 for value in span(30, 23)], required=False)
    upper = [upper] if upper else [bits[number] for number in range(23, 31)]
    low_all = find("|f[21:0]", [value != 0 for value in span(21, 0)], required=False)

    # The pins that the register read-back and the ID bit take over: the
    # head of the buffers that carry each to its register, so that the
    # patch sits by the logic that it joins and the released buffers carry
    # the result
    read_cell, read_pin, read_back, read_polarity = chain_start(netlist, netlist.registers["u_hostif.u_bridge_samp.held_rdata[8]"], "D")
    id_cell, id_pin, id_bit, id_polarity = chain_start(netlist, netlist.registers["u_hostif.u_ahb.hrdata[0]"], "D")
    say(f"read-back taken over at {read_cell}/{read_pin}, ID bit at {id_cell}/{id_pin}")

    # Estimate of NCO 0, CONFIG decode and the ID read
    config_home = "u_hostif.u_regs.config_dist[0]"
    load_home = "u_unwrap.step_compare"
    read_home = read_cell
    id_home = id_cell
    valid = figures["est_valid"]
    nco_zero = find("est_nco==0", [number == 0 for number in figures["est_nco"]], near=load_home)
    def register(name, near):
        net = netlist.q(name)
        return find(name, [simulation.values[net] >> index & 1 for index in range(PATTERNS)], prefer=True, near=near)

    est_valid = register("u_toneest.est_valid", load_home)
    addresses = figures["addr"]
    config_address = find("addr[4:0]==CONFIG", [address & 31 == 1 for address in addresses], near=read_home)
    low_page = find("low_page", [address >> 5 == 0 for address in addresses], near=read_home)
    access = [figures["u_hostif.u_bridge_samp.u_fab_reset_sync.q"][i] and figures["u_hostif.u_bridge_samp.fab_reset_delay"][i]
              and (figures["u_hostif.u_bridge_samp.request_delay"][i] != figures["u_hostif.u_bridge_samp.request_seen"][i])
              for i in range(PATTERNS)]
    config_write = find("CONFIG write", [access[i] and figures["u_hostif.u_bridge_fab.held_write"][i]
                                         and addresses[i] == 1 for i in range(PATTERNS)], near=config_home)
    id_read = find("ID read", figures["id_cond"], near=id_home)

    # A slave that loads ID as it leaves reset, for an ID access that it
    # owned through the reset or that is taken on that edge, needs that
    # condition in the bit's load as well: out of reset low, and the owned
    # or new data phase an ID word access
    leaving = None
    if arguments.id_leaving_reset:
        held = {name: simulation.values[netlist.q(name)] for name in
                ("u_hostif.u_ahb.owned", "u_hostif.u_ahb.owned_id", "u_hostif.u_ahb.out_of_reset")}
        bit_of = lambda name, index: held[name] >> index & 1
        leaving = find("ID as reset ends", [not bit_of("u_hostif.u_ahb.out_of_reset", i) and
                                            (figures["id_cond"][i] or (not figures["address_phase"][i]
                                                                       and bit_of("u_hostif.u_ahb.owned", i)
                                                                       and bit_of("u_hostif.u_ahb.owned_id", i)))
                                            for i in range(PATTERNS)], near=id_home)
    hr_ack = register("u_xspec.hr_ack", read_home)
    write_data = register("u_hostif.u_bridge_fab.held_wdata[8]", config_home)

    # The released compare's one load, the gate before the lost register,
    # which every form but rewire replaces
    lost_mux = [(cell, pin) for cell, pin in netlist.loads[half[0]]]
    if arguments.form != "rewire":
        if len(lost_mux) != 1:
            fail(f"the released compare {half[0]} has {len(lost_mux)} loads, expected the one before the lost register")
        lost_d = netlist.pin("u_unwrap.lost", "D")
        master, pins = netlist.cells[lost_mux[0][0]]
        if lost_d not in pins.values():
            fail(f"{lost_mux[0][0]}, the load of the released compare, does not drive the lost register")

    # Build the patch. The home of each gate is the cell it serves.
    patch = Patch(netlist)
    threshold_home = "u_unwrap.lost"
    patch.flops = [("lock_quarter", config_home), ("quarter_threshold", load_home)]
    resets = {"lock_quarter": config_home, "quarter_threshold": load_home}

    config_next = patch.select(config_write, "lock_quarter", patch.positive(write_data, config_home), config_home)
    read_term = patch.all_of([config_address, low_page, (hr_ack[0], not hr_ack[1]), ("lock_quarter", True)], read_home)
    if read_polarity:
        read_next = patch.any_of([read_term, (read_back, True)], read_home)
    else:
        read_next = patch.all_of([(read_term[0], not read_term[1]), (read_back, True)], read_home)
    load = patch.all_of([est_valid, nco_zero], load_home)
    threshold_next = patch.select(load, "quarter_threshold", "lock_quarter", load_home)

    # The quarter test in one of four forms. Rewire, the default: three
    # inputs of the released compare take the threshold in, so that its own
    # gates give the quarter test when the threshold is set, and only a few
    # spare gates beside it stand on the late path. Band: the quarter test
    # widens the released one by a band, the changes over a quarter bin and
    # up to half a bin, and the band, the threshold and the released compare
    # meet in one gate ahead of the lost register. Folded: the same band,
    # gated by the threshold early. Select: the whole quarter test, and a
    # mux after the released compare.
    threshold = ("quarter_threshold", True)
    lost_next = None
    taken = []
    if arguments.form == "rewire":
        lost_next, taken = rewire_compare(netlist, simulation, patch, half, low_all, changes, signed)
    else:
        flip = lambda literal: (literal[0], not literal[1])
        low_any = patch.any_of([lowest] + low_bits, threshold_home)
        if low_all is None:
            low_all = patch.any_of([low_any, bits[21]], threshold_home)
        upper_any = patch.any_of(upper, threshold_home)
        ones22 = patch.all_of(ones, threshold_home)
        if arguments.form == "select":
            above = patch.any_of([upper_any, bits[22], patch.all_of([bits[21], low_any], threshold_home)], threshold_home)
            below = patch.all_of([ones22, bits[21]], threshold_home)
            if half[1]:
                positive_side, negative_side = patch.positive(above, threshold_home), patch.negative(below, threshold_home)
            else:
                positive_side, negative_side = patch.negative(above, threshold_home), patch.positive(below, threshold_home)
            quarter = patch.select(bits[31], positive_side, negative_side, threshold_home)
            lost_next = patch.select(threshold, half[0], quarter, threshold_home)
        else:
            just_over = patch.any_of([patch.all_of([flip(bits[22]), bits[21], low_any], threshold_home),
                                      patch.all_of([bits[22], flip(low_all)], threshold_home)], threshold_home)
            gate = [threshold] if arguments.form == "folded" else []
            positive_band = patch.all_of(gate + [flip(bits[31]), flip(upper_any), just_over], threshold_home)
            negative_band = patch.all_of(gate + [bits[31], ones22, flip(bits[21])], threshold_home)
            if arguments.form == "folded":
                lost = patch.any_of([half, positive_band, negative_band], threshold_home)
            else:
                band = patch.positive(patch.any_of([positive_band, negative_band], threshold_home), threshold_home)
                widened = patch.gate("aoi21", ["quarter_threshold", band, patch.positive(half, threshold_home)], threshold_home)
                lost = (widened, False)
            lost_next = patch.positive(lost, threshold_home) if half[1] else patch.negative(lost, threshold_home)
    id_load = patch.any_of([id_read, leaving], id_home) if leaving else id_read
    if id_polarity:
        id_next = patch.any_of([id_load, (id_bit, True)], id_home)
    else:
        id_next = patch.all_of([(id_load[0], not id_load[1]), (id_bit, True)], id_home)

    patch.rewires = taken + ([(lost_mux[0][0], lost_mux[0][1], lost_next)] if lost_next else []) + [
        (read_cell, read_pin, patch.positive(read_next, read_home)),
        (id_cell, id_pin, patch.positive(id_next, id_home)),
    ]
    flop_inputs = {"lock_quarter": config_next, "quarter_threshold": threshold_next}

    # Write the patch for the layout's ECO stage
    with open(arguments.output, "w") as out:
        out.write("# Patch of the metal stepping, written by compact_m1/eco_nets.py\n")
        out.write(f"set eco_registers {{\n")
        for name, home in patch.flops:
            out.write(f"    {name} {{{netlist.registers[home]}}} {{{flop_inputs[name]}}}\n")
        out.write("}\n")
        for name, register in resets.items():
            out.write(f"set eco_reset({name}) {{{netlist.registers[register]}}}\n")
        out.write("set eco_gates {\n")
        for name, kind, inputs, home in patch.gates:
            out.write(f"    {name} {kind} {{{' '.join('{' + net + '}' for net in inputs)}}} {{{netlist.registers.get(home, home)}}}\n")
        out.write("}\n")
        out.write(f"set eco_critical {{{' '.join(patch.critical)}}}\n")
        out.write("set eco_rewires {\n")
        for cell, pin, net in patch.rewires:
            cell = netlist.registers.get(cell, cell)
            out.write(f"    {{{cell}}} {pin} {{{net}}}\n")
        out.write("}\n")
    kinds = collections.Counter(kind for _, kind, _, _ in patch.gates)
    say(f"{len(patch.gates)} gates ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
        f"{len(patch.flops)} registers, {len(patch.rewires)} pins taken over, written to {arguments.output}")


if __name__ == "__main__":
    main()
