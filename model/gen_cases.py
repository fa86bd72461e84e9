#!/usr/bin/env python3
# Test case generator

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hampi_model as model  # noqa: E402

SAMPLE_RATE = 5.12e6
BIN_HZ = 10e3
BLOCK = model.SAMPLES_PER_BLOCK
SERIES_SAMPLES = BLOCK * model.SERIES_LENGTH
SEED = 20240611
CASE_FILES = ("stim.hex", "host.txt", "phase.hex", "phase_alt.hex", "sums1.hex", "sums.hex", "case.txt")
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_FOLDER = os.path.join(REPOSITORY, "tests", "cases")
TRACE_FOLDER = "/var/cache/hampi/model/trace"


def frequency_word(hertz):
    return round(hertz * (1 << 32) / SAMPLE_RATE) % (1 << 32)


class Tone:
    """One spectral line in both channels, phases in turns."""

    def __init__(self, hertz, amplitudes, phases=(0.0, 0.0)):
        self.hertz = hertz
        self.amplitudes = amplitudes
        self.phases = phases
        self.ramp_per_block = 0.0
        self.steps = []
        self.modulation = None
        self.noise_units = 0.0
        self.pulses = {}

    def frequency(self, sample):
        block = sample // BLOCK
        offset = self.ramp_per_block * sample / BLOCK
        for first_block, hertz in self.steps:
            if block >= first_block:
                offset += hertz
        return self.hertz + offset

    def phase_tracks(self, samples, rng):
        # Draw the block-rate phase noise first so that every tone uses the generator in turn
        blocks = samples // BLOCK + 1
        noise = [rng.gauss(0.0, self.noise_units) / 65536 for _ in range(blocks + 1)]
        tracks = ([], [])
        carrier = 0.0
        for n in range(samples):
            block, within = divmod(n, BLOCK)
            common = carrier + noise[block] + (noise[block + 1] - noise[block]) * within / BLOCK
            common += self.pulses.get(block, 0.0)
            for channel in range(2):
                value = common + self.phases[channel]
                if self.modulation:
                    offset_bin, units, angles = self.modulation
                    value += units[channel] / 65536 * math.cos(
                        2 * math.pi * offset_bin * n / SERIES_SAMPLES + angles[channel])
                tracks[channel].append(value)
            carrier += self.frequency(n) / SAMPLE_RATE
            carrier -= math.floor(carrier)
        return tracks


def synthesize(tones, samples, noise_lsb, rng):
    signal = [[0.0] * samples for _ in range(4)]
    for tone in tones:
        tracks = tone.phase_tracks(samples, rng)
        for channel in range(2):
            amplitude = tone.amplitudes[channel]
            if amplitude == 0:
                continue
            real = signal[2 * channel]
            imag = signal[2 * channel + 1]
            for n, turns in enumerate(tracks[channel]):
                angle = 2 * math.pi * turns
                real[n] += amplitude * math.cos(angle)
                imag[n] += amplitude * math.sin(angle)

    # Quantize with additive noise
    beats = []
    peak = 0
    for n in range(samples):
        beat = 0
        for lane in range(4):
            value = round(signal[lane][n] + rng.gauss(0.0, noise_lsb))
            if not -32768 <= value <= 32767:
                raise ValueError(f"sample {n} clips")
            peak = max(peak, abs(value))
            beat |= (value & 0xFFFF) << (16 * lane)
        beats.append(beat)
    return beats, peak


def check_aliases(tones, table, tone_slots, margin=7):
    # Every other line must land at least margin bins from the slot's centre after decimation
    for slot, hertz in enumerate(table[:tone_slots]):
        for tone in tones:
            if abs(tone.hertz - hertz) < 50e3:
                continue
            offset = round((tone.hertz - hertz) / BIN_HZ) % 64
            offset = offset - 64 if offset >= 32 else offset
            if abs(offset) < margin:
                raise ValueError(f"tone {tone.hertz} aliases {offset} bins from slot {slot}")


def table_writes(table_dut, table_ref, beat=0):
    writes = []
    for slot, hertz in enumerate(table_dut):
        writes.append((beat, model.HOST_TONE_DUT + 4 * slot, frequency_word(hertz)))
    for slot, hertz in enumerate(table_ref):
        writes.append((beat, model.HOST_TONE_REF + 4 * slot, frequency_word(hertz)))
    return writes


# Cases
WORKLOAD_TABLE = [-2210e3, -1490e3, -770e3, -50e3, 270e3, 670e3, 1390e3, 2110e3]
FOUR_SLOT_TABLE = [-1570e3, -450e3, 670e3, 1790e3]
BLOCK_COUNT_WORDS = {4: "four", 8: "eight"}


def case_workload(rng):
    table = WORKLOAD_TABLE
    dut = [6700, 6200, 5600, 7300, 5300, 5000, 4800, 4300]
    ref = [4200, 3800, 4500, 5200, 2200, 1200, 2600, 2000]
    tones = [Tone(hertz, (dut[slot], ref[slot]), (rng.random(), rng.random()))
             for slot, hertz in enumerate(table)]
    for tone in tones:
        tone.noise_units = 3.0

    # Modulate at offset bins 1, 8 and 64, and at 1 mrad on bin 1
    tones[0].modulation = (1, (300.0, 180.0), (0.3, 1.2))
    tones[1].modulation = (8, (200.0, 350.0), (2.0, 0.5))
    tones[2].modulation = (64, (250.0, 400.0), (0.7, -0.4))
    milliradian = 65536 / (2 * math.pi * 1000)
    tones[3].modulation = (1, (milliradian, milliradian), (1.0, 1.0))

    # Start 40 Hz off the table and drift another 120 Hz over the series
    tones[4].hertz += 40.0
    tones[4].ramp_per_block = 120.0 / model.SERIES_LENGTH

    # Hit one tone with a phase pulse beyond the detrend clamp
    tones[5].pulses = {70: 0.45, 71: 0.45}

    # Run two series back to back, so that the second pass adds to the first
    check_aliases(tones, table, 8)
    blocks = 2 * model.SERIES_LENGTH + 1
    beats, peak = synthesize(tones, blocks * BLOCK, 20.0, rng)
    writes = table_writes(table, table)
    description = ("eight tones in both channels for two accumulator passes, phase modulation "
                   "at offset bins 1, 8 and 64 and 1 mrad at bin 1, a drifting tone off its "
                   "table entry, a phase pulse beyond the detrend clamp, DUT channel near full "
                   f"scale (peak {peak})")
    return 8, beats, writes, description


def case_tracking(rng):
    table = [-1300e3, -990e3, -500e3, 690e3, 1000e3, 1500e3, -2130e3, -2030e3]
    amplitude = 2500
    tones = []
    for slot, hertz in enumerate(table):
        tones.append(Tone(hertz, (amplitude, 0.6 * amplitude), (rng.random(), rng.random())))

    # Offsets, ramp, step and jump
    tones[0].hertz += 3e3
    tones[1].hertz += 6e3
    tones[2].ramp_per_block = 1e3
    tones[3].steps = [(5, 4e3), (11, 8e3)]

    # Weak slot beside a strong line
    tones[6].amplitudes = (amplitude / math.sqrt(10), 0.6 * amplitude / math.sqrt(10))
    tones[7].amplitudes = (amplitude, 0.6 * amplitude)
    for tone in tones:
        tone.noise_units = 3.0

    check_aliases(tones, table, 8, margin=5)
    blocks = 16
    beats, _ = synthesize(tones, blocks * BLOCK, 20.0, rng)
    writes = [(0, model.HOST_CONFIG, 4)] + table_writes(table, table)
    rewrite_beat = 7 * BLOCK + 256
    writes += [(rewrite_beat - 16, model.HOST_TONE_REF + 16, frequency_word(1200e3)),
               (rewrite_beat, model.HOST_TONE_DUT + 16, frequency_word(1500e3)),
               (rewrite_beat, model.HOST_TONE_REF + 16, frequency_word(1500e3))]
    description = ("tracking: slots 0 and 1 steady 3 and 6 kHz off the table, slot 2 ramps "
                   "1 kHz a block, slot 3 steps 4 kHz at block 5 and jumps 8 kHz at block 11 "
                   "(loss of lock), slot 4 rewritten from 1.0 to 1.5 MHz (the line of slot 5) "
                   "in block 7, slot 6 10 dB below slot 7 and 100 kHz from it with CONFIG D = 4")
    return 8, beats, writes, description


def case_short(rng, tone_slots=8, blocks=4):
    table = WORKLOAD_TABLE[:tone_slots]
    if tone_slots == 4:
        table = FOUR_SLOT_TABLE
    tones = [Tone(hertz, (3000, 2000), (rng.random(), rng.random())) for hertz in table]
    tones[1].hertz += 2e3
    check_aliases(tones, table, tone_slots)
    beats, _ = synthesize(tones, blocks * BLOCK, 20.0, rng)
    writes = table_writes(table, table)
    if tone_slots == 4:
        writes.insert(0, (0, model.HOST_CONFIG, 0x1F))
        description = (f"{BLOCK_COUNT_WORDS[blocks]} blocks of four tones in both channels at "
                       "TONE_SLOTS = 4, slot 1 2 kHz off its table entry, CONFIG D written as 31 "
                       "(acts as 30)")
    else:
        description = ("four blocks of eight tones in both channels, slot 1 2 kHz off its "
                       "table entry")
    return tone_slots, beats, writes, description


# Patterns of eight reference Q samples, one for each block, that bring a
# zoom point's 35-bit sum near a rounding step, with small constant DUT Q
# values whose bin lies on the imaginary axis
CONSTANT_REF_Q = [[10, -19, -19, 24, -11, -39, -15, 29], [-13, 32, -34, 23, 10, 4, 9, 25],
                  [7, -28, 0, -35, -24, 28, -36, 16], [-19, 26, -8, 13, 28, -4, 23, 29]]
CONSTANT_DUT_Q = [37, 61, 90, 143]


def case_constant(rng, tone_slots=8):
    # Mix constant inputs with every NCO word left at 0, so that each zoom
    # point is the same exact sum. DUT I of 1 puts the sum 8 below the
    # rounding step (real part 0) and reference I of 6 gives a real part of 3.
    beats = []
    for block, dut_q in enumerate(CONSTANT_DUT_Q):
        ref_q = CONSTANT_REF_Q[block]
        for n in range(BLOCK):
            lanes = (1, dut_q, 6, ref_q[n % 8])
            beats.append(sum((value & 0xFFFF) << (16 * lane) for lane, value in enumerate(lanes)))
    # Leave the tone table at its reset value, so the case also checks that a
    # sample reset discards table writes still pending
    writes = []
    description = ("constant inputs with every tone word at its reset value 0: DUT I of 1 "
                   "leaves the real part of "
                   "each zoom point 8 below rounding up, so the peak bin lies on the imaginary "
                   "axis, and the reference Q repeats a pattern of eight per block")
    if tone_slots == 4:
        description += ", at TONE_SLOTS = 4"
    return tone_slots, beats, writes, description


# Loss-of-lock threshold of the metal stepping
LOCK_BLOCKS = 8
LOCK_QUARTER = 1 << model.LOCK_QUARTER_BIT


def lock_tones(rng):
    tones = [Tone(hertz, (2500, 1500), (rng.random(), rng.random())) for hertz in WORKLOAD_TABLE]
    for tone in tones:
        tone.noise_units = 3.0
    tones[0].hertz += 3e3
    return tones


def case_lock_quarter(lock_quarter):
    # Draw both cases from one seed, so that only CONFIG tells them apart
    rng = random.Random(f"{SEED}-lock_quarter")
    tones = lock_tones(rng)

    # Steps either side of a quarter bin in both directions, the 4 kHz step,
    # a ramp and a step beyond half a bin
    tones[1].steps = [(3, 2.2e3)]
    tones[2].steps = [(4, -2.2e3)]
    tones[3].steps = [(3, 4e3)]
    tones[4].steps = [(4, -2.8e3)]
    tones[5].steps = [(3, 2.8e3)]
    tones[6].ramp_per_block = 1e3
    tones[7].steps = [(4, 6e3)]

    check_aliases(tones, WORKLOAD_TABLE, 8)
    beats, _ = synthesize(tones, LOCK_BLOCKS * BLOCK, 20.0, rng)
    config = model.CONFIG_RESET | (LOCK_QUARTER if lock_quarter else 0)
    writes = [(0, model.HOST_CONFIG, config)] + table_writes(WORKLOAD_TABLE, WORKLOAD_TABLE)
    description = (f"loss-of-lock threshold with CONFIG {config:#x} (LOCK_QUARTER "
                   f"{int(lock_quarter)}): slot 0 steady 3 kHz off the table, steps of +2.2 kHz "
                   "(slot 1), -2.2 kHz (slot 2), +4 kHz (slot 3), -2.8 kHz (slot 4), +2.8 kHz "
                   "(slot 5) and +6 kHz (slot 7) in blocks 3 and 4, slot 6 ramps 1 kHz a block")
    return 8, beats, writes, description


def case_lock_midblock(rng):
    tones = lock_tones(rng)

    # Slots 4 and 5 step by 4 kHz in both channels at once
    for slot in (4, 5):
        tones[slot].steps = [(4, 4e3), (7, -4e3), (8, 4e3), (10, -4e3)]
    check_aliases(tones, WORKLOAD_TABLE, 8)
    blocks = 12
    beats, _ = synthesize(tones, blocks * BLOCK, 20.0, rng)

    # Write CONFIG 160 beats into blocks 5 and 9, halfway through the windows
    # of blocks 4 and 8, with D left at 4 so that only LOCK_QUARTER changes
    set_beat = 5 * BLOCK + 160
    clear_beat = 9 * BLOCK + 160
    writes = table_writes(WORKLOAD_TABLE, WORKLOAD_TABLE)
    writes += [(set_beat, model.HOST_CONFIG, model.CONFIG_RESET | LOCK_QUARTER),
               (clear_beat, model.HOST_CONFIG, model.CONFIG_RESET)]
    description = ("LOCK_QUARTER written in mid-window: set at beat 160 of block 5 and cleared "
                   "at beat 160 of block 9, between the DUT and reference estimates of blocks "
                   "4 and 8, while slots 4 and 5 step by +4, -4, +4 and -4 kHz in blocks 4, 7, "
                   "8 and 10 in both channels, so that blocks 7 and 8 are flagged and blocks 4 "
                   "and 10 are not")
    return 8, beats, writes, description


# Four-slot derivative
def case_s4_workload(rng):
    table = FOUR_SLOT_TABLE
    dut = [8000, 7400, 6800, 7600]
    ref = [4200, 3800, 4500, 5200]
    tones = [Tone(hertz, (dut[slot], ref[slot]), (rng.random(), rng.random()))
             for slot, hertz in enumerate(table)]
    for tone in tones:
        tone.noise_units = 3.0

    # Modulate at offset bins 1, 8 and 64, and at 1 mrad on bin 1
    tones[0].modulation = (1, (300.0, 180.0), (0.3, 1.2))
    tones[1].modulation = (8, (200.0, 350.0), (2.0, 0.5))
    tones[2].modulation = (64, (250.0, 400.0), (0.7, -0.4))
    milliradian = 65536 / (2 * math.pi * 1000)
    tones[3].modulation = (1, (milliradian, milliradian), (1.0, 1.0))

    # Drift one tone off its table entry and hit another with a phase pulse
    tones[1].hertz += 40.0
    tones[1].ramp_per_block = 120.0 / model.SERIES_LENGTH
    tones[2].pulses = {70: 0.45, 71: 0.45}

    check_aliases(tones, table, 4)
    blocks = 2 * model.SERIES_LENGTH + 1
    beats, peak = synthesize(tones, blocks * BLOCK, 20.0, rng)
    writes = table_writes(table, table)
    description = ("four tones in both channels at TONE_SLOTS = 4 for two accumulator passes, "
                   "phase modulation at offset bins 1, 8 and 64 and 1 mrad at bin 1, slot 1 "
                   "drifting off its table entry, a phase pulse beyond the detrend clamp on "
                   f"slot 2, DUT channel near full scale (peak {peak})")
    return 4, beats, writes, description


def case_s4_tracking(rng):
    table = [-1300e3, -500e3, 690e3, 1000e3]
    amplitude = 2500
    tones = [Tone(hertz, (amplitude, 0.6 * amplitude), (rng.random(), rng.random())) for hertz in table]

    # Offset, ramp, step and jump
    tones[0].hertz += 3e3
    tones[1].ramp_per_block = 1e3
    tones[2].steps = [(5, 4e3), (11, 8e3)]

    # Slot 3 rewritten onto a line 10 dB below one 100 kHz away
    weak = Tone(1100e3, (amplitude / math.sqrt(10), 0.6 * amplitude / math.sqrt(10)),
                (rng.random(), rng.random()))
    strong = Tone(1200e3, (amplitude, 0.6 * amplitude), (rng.random(), rng.random()))
    tones += [weak, strong]
    for tone in tones:
        tone.noise_units = 3.0

    check_aliases(tones, table, 4, margin=5)
    check_aliases(tones, table[:3] + [weak.hertz], 4, margin=5)
    blocks = 16
    beats, _ = synthesize(tones, blocks * BLOCK, 20.0, rng)
    writes = [(0, model.HOST_CONFIG, 4)] + table_writes(table, table)
    rewrite_beat = 7 * BLOCK + 256
    writes += [(rewrite_beat - 16, model.HOST_TONE_REF + 12, frequency_word(1300e3)),
               (rewrite_beat, model.HOST_TONE_DUT + 12, frequency_word(weak.hertz)),
               (rewrite_beat, model.HOST_TONE_REF + 12, frequency_word(weak.hertz))]
    description = ("tracking at TONE_SLOTS = 4: slot 0 steady 3 kHz off the table, slot 1 ramps "
                   "1 kHz a block, slot 2 steps 4 kHz at block 5 and jumps 8 kHz at block 11 "
                   "(loss of lock), slot 3 rewritten from 1.0 to 1.1 MHz in block 7, onto a "
                   "line 10 dB below one 100 kHz away, with CONFIG D = 4")
    return 4, beats, writes, description


# Search distance changed in mid-transform
# The testbench writes CONFIG = 5 and 12 by turns while the window of block
# 1 runs, so each estimate of that window may use either distance.
DISTANCE_SEARCH = 12
DISTANCE_OTHER = 5
DISTANCE_BLOCK = 1


def split_search_peak(beats, block):
    # Zoom transform of NCO 0's DUT channel, whose word is 0
    chunk = beats[block * BLOCK:(block + 1) * BLOCK]
    samples = [(model.wrap16(beat), model.wrap16(beat >> 16)) for beat in chunk]
    positions = model.fft_in_place(model.mix_block(samples, 0))

    # Screen bin 10 with the short distance and bin 11 with the long one
    kept = list(range(-DISTANCE_OTHER, DISTANCE_OTHER + 1)) + [11]
    return max(kept, key=lambda m: model.power(model.bin_at(positions, m)))


def case_search_distance(rng, tone_slots=8):
    # Each slot's word is slot << 28, with a line 10.3 bins above it and a
    # weaker one 3.2 bins below in both channels. Lines of the slots two
    # apart alias onto the same bins through the decimator, far weaker, so
    # the alias check does not apply.
    table = [slot * SAMPLE_RATE / 16 for slot in range(tone_slots)]

    # Draw the phases again until a search that changes distance between
    # bins 10 and 11 finds bin 11, a peak that neither distance gives. The
    # aliases decide whether bin 11 outweighs the weak line's bin -3.
    for _ in range(16):
        tones = []
        for hertz in table:
            tones.append(Tone(hertz + 10.3 * BIN_HZ, (3000, 3000), (rng.random(), rng.random())))
            tones.append(Tone(hertz - 3.2 * BIN_HZ, (1200, 1200), (rng.random(), rng.random())))
        beats, _ = synthesize(tones, 3 * BLOCK, 20.0, rng)
        if split_search_peak(beats, DISTANCE_BLOCK) == 11:
            break
    else:
        raise ValueError("no draw of phases puts the split search's peak on bin 11")
    writes = [(0, model.HOST_CONFIG, DISTANCE_SEARCH)] + table_writes(table, table)
    description = (f"slot words (k mod {tone_slots}) << 28, each with a line 10.3 bins above it "
                   "and one 8 dB weaker 3.2 bins below in both channels, CONFIG D = 12, "
                   "written as 5 and 12 by turns during the window of block 1 by the testbench; "
                   "phase_alt.hex holds the words with D = 5 in that window")
    if tone_slots == 4:
        description += ", at TONE_SLOTS = 4"
    return tone_slots, beats, writes, description


CASES = {
    "workload": case_workload,
    "tracking": case_tracking,
    "short": case_short,
    "slots4": lambda rng: case_short(rng, 4),
    "constant": case_constant,
    "lock_quarter": lambda rng: case_lock_quarter(True),
    "lock_quarter_clear": lambda rng: case_lock_quarter(False),
    "lock_midblock": case_lock_midblock,
    "s4_workload": case_s4_workload,
    "s4_tracking": case_s4_tracking,
    "s4_short": lambda rng: case_short(rng, 4, 8),
    "s4_constant": lambda rng: case_constant(rng, 4),
    "search_distance": case_search_distance,
    "s4_search_distance": lambda rng: case_search_distance(rng, 4),
}
STEPPING_CASES = ("lock_quarter", "lock_quarter_clear", "lock_midblock")
FOUR_SLOT_REVISION = "hampi_pna_s4"

# Cases with a second list of words, from another search distance in one window
ALTERNATES = {
    "search_distance": (DISTANCE_BLOCK, DISTANCE_OTHER),
    "s4_search_distance": (DISTANCE_BLOCK, DISTANCE_OTHER),
}


class RecordingModel(model.HampiModel):
    """The reference model, keeping a copy of the sums after each pass."""

    def __init__(self, tone_slots, trace_folder, stepping=False):
        super().__init__(tone_slots, trace_folder, stepping)
        self.pass_sums = []

    def accumulate(self, last_block):
        super().accumulate(last_block)
        self.pass_sums.append([list(pair) for pair in self.sums])


class DistanceModel(model.HampiModel):
    """The reference model with another search distance in the window of one block."""

    def __init__(self, tone_slots, block, distance):
        super().__init__(tone_slots)
        self.block = block
        self.distance = distance

    def process_block(self, block, zoom, mixed, lock_quarter=0):
        held = self.search
        if block == self.block:
            self.search = self.distance
        super().process_block(block, zoom, mixed, lock_quarter)
        self.search = held


def write_case(name, folder, trace):
    start = time.time()
    rng = random.Random(f"{SEED}-{name}")
    tone_slots, beats, writes, description = CASES[name](rng)
    trace_folder = os.path.join(TRACE_FOLDER, name) if trace else None
    stepping = name in STEPPING_CASES
    reference = RecordingModel(tone_slots, trace_folder, stepping)
    words = reference.run(beats, writes)

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stim.hex"), "w") as handle:
        handle.write("".join(f"{beat:016x}\n" for beat in beats))
    with open(os.path.join(folder, "host.txt"), "w") as handle:
        handle.write("# Generated by model/gen_cases.py\n# beat address data\n")
        handle.write("".join(f"{beat} {address:04x} {data:08x}\n" for beat, address, data in writes))
    with open(os.path.join(folder, "phase.hex"), "w") as handle:
        handle.write(model.format_words(words))
    alternate_path = os.path.join(folder, "phase_alt.hex")
    alternate = ALTERNATES.get(name)
    if alternate:
        other = DistanceModel(tone_slots, *alternate).run(beats, writes)
        with open(alternate_path, "w") as handle:
            handle.write(model.format_words(other))
    elif os.path.exists(alternate_path):
        os.remove(alternate_path)
    # Keep the first pass's sums when a later pass adds to them
    first_path = os.path.join(folder, "sums1.hex")
    if reference.passes > 1:
        with open(first_path, "w") as handle:
            handle.write(model.format_sums(reference.pass_sums[0]))
    elif os.path.exists(first_path):
        os.remove(first_path)
    sums_path = os.path.join(folder, "sums.hex")
    if reference.passes:
        with open(sums_path, "w") as handle:
            handle.write(model.format_sums(reference.sums))
    elif os.path.exists(sums_path):
        os.remove(sums_path)
    with open(os.path.join(folder, "case.txt"), "w") as handle:
        handle.write(f"beats={len(beats)}\ntone_slots={tone_slots}\nwords={len(words)}\n"
                     f"passes={reference.passes}\n")
        if stepping:
            handle.write(f"revision={model.STEPPING_REVISION}\n")
        elif name.startswith("s4_"):
            handle.write(f"revision={FOUR_SLOT_REVISION}\n")
        if alternate:
            handle.write(f"alternate_block={alternate[0]}\nalternate_search={alternate[1]}\n")
        handle.write(f"description={description}\n")
    print(f"gen_cases: {name}: {len(beats)} beats, {len(words)} words, "
          f"{reference.passes} passes, {time.time() - start:.1f} s")


def compare(name, expected, actual):
    differences = 0
    for file_name in CASE_FILES:
        left = os.path.join(expected, file_name)
        right = os.path.join(actual, file_name)
        if os.path.exists(left) != os.path.exists(right):
            print(f"gen_cases: {name}/{file_name} present in only one of the two")
            differences += 1
        elif os.path.exists(left) and not filecmp.cmp(left, right, shallow=False):
            print(f"gen_cases: {name}/{file_name} differs from the regenerated file")
            differences += 1
    return differences


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases with the reference model.")
    parser.add_argument("names", nargs="*", default=list(CASES), help="cases to generate")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with tests/cases")
    parser.add_argument("--trace", action="store_true", help=f"write model traces under {TRACE_FOLDER}")
    parser.add_argument("--cases", default=CASES_FOLDER, help="case folder (default tests/cases)")
    args = parser.parse_args()

    if not args.check:
        for name in args.names:
            write_case(name, os.path.join(args.cases, name), args.trace)
        return 0

    # Regenerate and compare
    differences = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name in args.names:
            write_case(name, os.path.join(scratch, name), args.trace)
            differences += compare(name, os.path.join(args.cases, name), os.path.join(scratch, name))
    print("gen_cases: check " + ("PASS" if differences == 0 else f"FAIL ({differences} files differ)"))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
