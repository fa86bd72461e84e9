#!/usr/bin/env python3
# Hampi-PNA reference model

import argparse
import math
import os
import sys

SAMPLES_PER_BLOCK = 512
POINTS_PER_BLOCK = 64
SERIES_LENGTH = 128
HOST_CONFIG = 0x0004
HOST_COMMAND = 0x0008
HOST_TONE_DUT = 0x0040
HOST_TONE_REF = 0x0060
CONFIG_RESET = 4
LOCK_QUARTER_BIT = 8
MASK32 = 0xFFFFFFFF
GRID_MASK = 0xFFC00000
HALF_BIN = 1 << 22
QUARTER_BIN = 1 << 21

# Revisions
STEPPING_REVISION = "hampi_pna_compact_m1"
ID_RELEASED = 0x48500100
ID_STEPPING = 0x48500101

# Beats into a block within which the first estimate of the block before is
# compared, normally and when the window starts with the phase transforms
FIRST_ESTIMATE_BEATS = 64
FIRST_ESTIMATE_BEATS_AFTER_SERIES = 320


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap16(value):
    return wrap(value, 16)


def wrap32(value):
    return wrap(value, 32)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Fixed tables
QUARTER_WAVE = [math.floor(32767 * math.sin(2 * math.pi * j / 1024) + 0.5) for j in range(257)]
TWIDDLE = [(math.floor(32767 * math.cos(2 * math.pi * e / 128) + 0.5),
            -math.floor(32767 * math.sin(2 * math.pi * e / 128) + 0.5)) for e in range(64)]
CORDIC_ANGLE = [math.floor(math.atan(2.0 ** -i) * (1 << 20) / (2 * math.pi) + 0.5) for i in range(16)]
CORDIC_ANGLE_LISTED = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5]


class ModelError(Exception):
    pass


def nco_sin_cos(phase):
    index = phase >> 22
    quadrant = index >> 8
    j = index & 0xFF
    if quadrant == 0:
        return QUARTER_WAVE[j], QUARTER_WAVE[256 - j]
    if quadrant == 1:
        return QUARTER_WAVE[256 - j], -QUARTER_WAVE[j]
    if quadrant == 2:
        return -QUARTER_WAVE[j], -QUARTER_WAVE[256 - j]
    return -QUARTER_WAVE[256 - j], QUARTER_WAVE[j]


def mix_block(samples, word):
    points = []
    sum_r = 0
    sum_q = 0
    for n, (xi, xq) in enumerate(samples):
        sin, cos = nco_sin_cos((n * word) & MASK32)
        sum_r += xi * cos + xq * sin
        sum_q += xq * cos - xi * sin
        if n & 7 == 7:
            zr = (sum_r + (1 << 18)) >> 19
            zq = (sum_q + (1 << 18)) >> 19
            if not (-32768 <= zr <= 32767 and -32768 <= zq <= 32767):
                raise ModelError("zoom point outside 16 bits")
            points.append((zr, zq))
            sum_r = 0
            sum_q = 0
    return points


def butterfly(a, b, twiddle):
    ar, aq = a
    br, bq = b
    wr, wi = twiddle
    upper = ((ar + br + 1) >> 1, (aq + bq + 1) >> 1)
    dr = ar - br
    dq = aq - bq
    tr = dr * wr - dq * wi
    tq = dr * wi + dq * wr
    lower = ((tr + (1 << 15)) >> 16, (tq + (1 << 15)) >> 16)
    return upper, lower


def fft_in_place(points):
    size = len(points)
    stages = size.bit_length() - 1
    for stage in range(stages):
        span = size >> (stage + 1)
        for base in range(0, size, 2 * span):
            for j in range(span):
                position = base + j
                index = (j << stage) * 128 // size
                upper, lower = butterfly(points[position], points[position + span], TWIDDLE[index])
                for re, im in (upper, lower):
                    if not (-32768 <= re <= 32767 and -32768 <= im <= 32767):
                        raise ModelError("butterfly output outside 16 bits")
                points[position] = upper
                points[position + span] = lower
    return points


def bin_at(positions, m):
    return positions[bitrev(m % POINTS_PER_BLOCK, 6)]


def power(point):
    return point[0] * point[0] + point[1] * point[1]


def cordic(xr, xq):
    if xr < 0:
        x, y, z = -xr << 4, -xq << 4, 1 << 19
    else:
        x, y, z = xr << 4, xq << 4, 0
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLE[i]
    return ((z + 8) >> 4) & 0xFFFF


def estimate(positions, search, word):
    # Search the peak within the distance
    peak = -search
    peak_power = -1
    for m in range(-search, search + 1):
        p = power(bin_at(positions, m))
        if p > peak_power:
            peak = m
            peak_power = p

    # Interpolate from the three complex bins
    lower = bin_at(positions, peak - 1)
    centre = bin_at(positions, peak)
    upper = bin_at(positions, peak + 1)
    nr = lower[0] - upper[0]
    nq = lower[1] - upper[1]
    dr = 2 * centre[0] - lower[0] - upper[0]
    dq = 2 * centre[1] - lower[1] - upper[1]
    numerator = nr * dr + nq * dq
    denominator = dr * dr + dq * dq
    if denominator == 0:
        fraction = 0
    else:
        magnitude = min(abs(numerator) * 4096 // denominator, 2048)
        fraction = -magnitude if numerator < 0 else magnitude
    lower_power = power(lower)
    upper_power = power(upper)

    # Angle of the peak bin and window correction
    xr, xq = bin_at(positions, peak)
    angle = cordic(xr, xq)
    phase = (angle - 448 * peak - ((fraction * 511) >> 6)) & 0xFFFF
    frequency = (word + peak * (1 << 23) + fraction * (1 << 11)) & MASK32
    return {"m": peak, "q": fraction, "z": angle, "phase": phase, "f": frequency,
            "powers": (lower_power, peak_power, upper_power)}


def detrend(value, entry, slope):
    term = ((entry * slope + 128) % (1 << 24)) >> 8
    return wrap16(value - term)


def slope_from(unwrapped):
    return ((unwrapped * 129) >> 6) % (1 << 24)


def cross_products(spectrum, k):
    a, b = spectrum[bitrev(k, 7)]
    c, d = spectrum[bitrev((128 - k) % 128, 7)]
    xr = a + c
    xq = b - d
    yr = b + d
    yq = c - a
    pr = xr * yr + xq * yq
    pq = xq * yr - xr * yq
    return clamp(pr >> 2, -(1 << 31), (1 << 31) - 1), clamp(pq >> 2, -(1 << 31), (1 << 31) - 1)


def phase_word(phase, frequency, slot, channel, unlock, block):
    return (phase | (frequency >> 8) << 16 | slot << 40 | channel << 43
            | unlock << 44 | (block & 7) << 45)


class Nco:
    def __init__(self):
        self.word = 0
        self.epoch = 0
        self.table_pending = None
        self.retune_pending = None

        # Unwrap state
        self.last_block = None
        self.last_epoch = None
        self.last_frequency = 0
        self.last_phase = 0
        self.unwrapped = 0
        self.ramp = 0
        self.slope = 0


class HampiModel:
    def __init__(self, tone_slots=8, trace_folder=None, stepping=False):
        if not 4 <= tone_slots <= 8:
            raise ModelError("TONE_SLOTS must be 4 to 8")
        self.tone_slots = tone_slots
        self.ncos = [Nco() for _ in range(2 * tone_slots)]
        self.search = CONFIG_RESET
        self.stepping = stepping
        self.identification = ID_STEPPING if stepping else ID_RELEASED
        self.lock_quarter = 0
        self.threshold_quarter = 0
        self.start_pending = True
        self.series = 0
        self.sums = None
        self.passes = 0
        self.history = [[0] * SERIES_LENGTH for _ in range(tone_slots)]
        self.phase_transform_pending = None
        self.words = []
        self.unlocked_slots = 0
        self.clamped = 0
        self.fractions = []
        self.trace_folder = trace_folder
        self.trace = None
        if trace_folder:
            os.makedirs(trace_folder, exist_ok=True)
            self.trace = open(os.path.join(trace_folder, "trace.txt"), "w")

    def host_write(self, address, data):
        if address == HOST_CONFIG:
            self.search = min(data & 0x1F, 30)
            if self.stepping:
                self.lock_quarter = (data >> LOCK_QUARTER_BIT) & 1
        elif address == HOST_COMMAND:
            if data & 1:
                self.start_pending = True
        elif HOST_TONE_DUT <= address < HOST_TONE_DUT + 32:
            slot = (address - HOST_TONE_DUT) >> 2
            if slot < self.tone_slots:
                self.ncos[slot].table_pending = data & MASK32
        elif HOST_TONE_REF <= address < HOST_TONE_REF + 32:
            slot = (address - HOST_TONE_REF) >> 2
            if slot < self.tone_slots:
                self.ncos[slot + self.tone_slots].table_pending = data & MASK32

    def block_boundary(self):
        for nco in self.ncos:
            if nco.table_pending is not None:
                nco.word = nco.table_pending & GRID_MASK
                nco.epoch = (nco.epoch + 1) & 3
                nco.table_pending = None
            elif nco.retune_pending is not None:
                nco.word = nco.retune_pending & GRID_MASK
            nco.retune_pending = None

    def log(self, text):
        if self.trace:
            self.trace.write(text + "\n")

    def run(self, beats, writes):
        """Run whole blocks of beats; writes are (beat, address, data) in beat order."""
        blocks = len(beats) // SAMPLES_PER_BLOCK
        write_index = 0

        # Apply the writes made before the first beat
        while write_index < len(writes) and writes[write_index][0] == 0:
            self.host_write(*writes[write_index][1:])
            write_index += 1

        previous = None
        for block in range(blocks):
            self.block_boundary()
            mixed = [(nco.word, nco.epoch) for nco in self.ncos]

            # Mix the block
            first = block * SAMPLES_PER_BLOCK
            chunk = beats[first:first + SAMPLES_PER_BLOCK]
            channels = ([(wrap16(beat), wrap16(beat >> 16)) for beat in chunk],
                        [(wrap16(beat >> 32), wrap16(beat >> 48)) for beat in chunk])
            zoom = [mix_block(channels[k // self.tone_slots], nco.word)
                    for k, nco in enumerate(self.ncos)]

            # Apply the writes made during this block
            # The window below loads its loss-of-lock threshold early in this
            # block, before any LOCK_QUARTER write that the guard allows.
            lock_quarter = self.lock_quarter
            while write_index < len(writes) and writes[write_index][0] < first + SAMPLES_PER_BLOCK:
                beat, address, data = writes[write_index]
                if previous is not None:
                    self.check_lock_write(beat - first, address, data)
                self.host_write(address, data)
                write_index += 1

            # Process the block before in this block's window
            if previous is not None:
                self.window(*previous, lock_quarter)
            previous = (block, zoom, mixed)

        # Finish the last window after the stream ends
        if previous is not None:
            self.window(*previous, self.lock_quarter)
        if self.trace:
            self.trace.close()
        return self.words

    def check_lock_write(self, offset, address, data):
        # Refuse a LOCK_QUARTER change that may land on either side of the
        # first estimate of the window, since the model has no cycle timing
        if not self.stepping or address != HOST_CONFIG:
            return
        if (data >> LOCK_QUARTER_BIT) & 1 == self.lock_quarter:
            return
        guard = FIRST_ESTIMATE_BEATS
        if self.phase_transform_pending is not None:
            guard = FIRST_ESTIMATE_BEATS_AFTER_SERIES
        if offset < guard:
            raise ModelError(f"LOCK_QUARTER write {offset} beats into a block, "
                             f"within the {guard} beats of the window's first estimate")

    def window(self, block, zoom, mixed, lock_quarter=0):
        if self.phase_transform_pending is not None:
            self.accumulate(self.phase_transform_pending)
            self.phase_transform_pending = None
        self.process_block(block, zoom, mixed, lock_quarter)
        if block % SERIES_LENGTH == SERIES_LENGTH - 1:
            self.phase_transform_pending = block

    def process_block(self, block, zoom, mixed, lock_quarter=0):
        entry = block % SERIES_LENGTH
        self.log(f"block {block} entry {entry} search {self.search}"
                 + (f" quarter {lock_quarter}" if self.stepping else ""))
        for k, nco in enumerate(self.ncos):
            # Load the threshold with the first estimate of the block
            if k == 0:
                self.threshold_quarter = lock_quarter
            threshold = QUARTER_BIN if self.threshold_quarter else HALF_BIN

            word, epoch = mixed[k]
            slot = k % self.tone_slots
            channel = k // self.tone_slots

            # Transform and estimate
            positions = fft_in_place(list(zoom[k]))
            result = estimate(positions, self.search, word)
            frequency = result["f"]
            phase = result["phase"]
            self.fractions.append(result["q"])

            # Continue or restart the track
            continued = nco.last_block == block - 1 and nco.last_epoch == epoch
            unlock = 0
            residual = 0
            if continued:
                if abs(wrap32(frequency - nco.last_frequency)) > threshold:
                    unlock = 1
                    self.unlocked_slots |= 1 << slot
                residual = wrap16(phase - nco.last_phase - ((nco.last_frequency >> 7) & 0xFFFF))

            # Update the unwrapped phase
            if entry == 0:
                nco.unwrapped = 0
                nco.ramp = frequency
            elif continued:
                nco.unwrapped = wrap32(nco.unwrapped + wrap(((nco.last_frequency >> 7) - (nco.ramp >> 7)), 25) + residual)
            if entry == SERIES_LENGTH - 1:
                nco.slope = slope_from(nco.unwrapped)

            # Retune two blocks on if the epoch still holds
            if epoch == nco.epoch:
                nco.retune_pending = (frequency + (1 << 21)) & MASK32

            nco.last_block = block
            nco.last_epoch = epoch
            nco.last_frequency = frequency
            nco.last_phase = phase
            self.words.append(phase_word(phase, frequency, slot, channel, unlock, block))

            if self.trace:
                self.log(f"nco {k} word {word:08x} epoch {epoch}")
                self.log("  zoom " + " ".join(f"{r},{q}" for r, q in zoom[k]))
                self.log("  bins " + " ".join(f"{r},{q}" for r, q in
                                              (bin_at(positions, m) for m in range(-32, 32))))
                self.log(f"  m {result['m']} q {result['q']} powers {result['powers'][0]} "
                         f"{result['powers'][1]} {result['powers'][2]} z {result['z']} "
                         f"phase {phase} f {frequency:08x} continued {int(continued)} "
                         f"unlock {unlock} r {residual} U {nco.unwrapped} F {nco.ramp:08x}"
                         + (f" slope {nco.slope:06x}" if entry == SERIES_LENGTH - 1 else ""))

        # Write the phase history entry of every tone
        for slot in range(self.tone_slots):
            dut = self.ncos[slot].unwrapped & 0xFFFF
            ref = self.ncos[slot + self.tone_slots].unwrapped & 0xFFFF
            self.history[slot][entry] = dut | ref << 16

    def accumulate(self, last_block):
        fresh = self.start_pending
        self.start_pending = False
        if fresh or self.sums is None:
            self.sums = [[0, 0] for _ in range(64 * self.tone_slots)]
        self.log(f"pass after block {last_block} fresh {int(fresh)}")
        for slot in range(self.tone_slots):
            dut_slope = self.ncos[slot].slope
            ref_slope = self.ncos[slot + self.tone_slots].slope
            points = []
            for entry in range(SERIES_LENGTH):
                value = self.history[slot][entry]
                deviations = (detrend(value & 0xFFFF, entry, dut_slope),
                              detrend(value >> 16, entry, ref_slope))
                self.clamped += sum(abs(deviation) > 23000 for deviation in deviations)
                points.append(tuple(clamp(deviation, -23000, 23000) for deviation in deviations))
            self.log(f"tone {slot} slopes {dut_slope:06x} {ref_slope:06x}")
            self.log("  input " + " ".join(f"{r},{q}" for r, q in points))
            spectrum = fft_in_place(points)
            self.log("  bins " + " ".join(f"{r},{q}" for r, q in
                                          (spectrum[bitrev(k, 7)] for k in range(128))))
            for k in range(1, 65):
                pr, pq = cross_products(spectrum, k)
                index = 64 * slot + k - 1
                if fresh:
                    self.sums[index] = [pr, pq]
                else:
                    self.sums[index] = [clamp(self.sums[index][0] + pr, -(1 << 31), (1 << 31) - 1),
                                        clamp(self.sums[index][1] + pq, -(1 << 31), (1 << 31) - 1)]
        self.passes += 1
        self.series = 1 if fresh else self.series + 1


# Case files
def read_case(folder):
    with open(os.path.join(folder, "stim.hex")) as handle:
        beats = [int(line, 16) for line in handle if line.strip()]
    writes = []
    host_path = os.path.join(folder, "host.txt")
    if os.path.exists(host_path):
        with open(host_path) as handle:
            for line in handle:
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                beat, address, data = line.split()
                writes.append((int(beat), int(address, 16), int(data, 16)))
    settings = {}
    with open(os.path.join(folder, "case.txt")) as handle:
        for line in handle:
            if "=" in line:
                key, value = line.rstrip("\n").split("=", 1)
                settings[key] = value
    return beats, writes, settings


def format_words(words):
    return "".join(f"{word:012x}\n" for word in words)


def format_sums(sums):
    return "".join(f"{re & MASK32:08x} {im & MASK32:08x}\n" for re, im in sums)


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a case folder.")
    parser.add_argument("case", help="folder with stim.hex, host.txt and case.txt")
    parser.add_argument("--trace", metavar="FOLDER", help="write a per-block trace into FOLDER")
    args = parser.parse_args()

    beats, writes, settings = read_case(args.case)
    writes.sort(key=lambda write: write[0])
    stepping = settings.get("revision") == STEPPING_REVISION
    model = HampiModel(int(settings.get("tone_slots", 8)), args.trace, stepping)
    print(f"model: {len(beats)} beats, {len(writes)} host writes, TONE_SLOTS {model.tone_slots}"
          + (f", {STEPPING_REVISION}" if stepping else ""))
    words = model.run(beats, writes)

    # Compare with the expected files
    failures = 0
    with open(os.path.join(args.case, "phase.hex")) as handle:
        if handle.read() != format_words(words):
            print("model: phase.hex differs")
            failures += 1
    sums_path = os.path.join(args.case, "sums.hex")
    if model.passes:
        if not os.path.exists(sums_path) or open(sums_path).read() != format_sums(model.sums):
            print("model: sums.hex differs")
            failures += 1
    elif os.path.exists(sums_path):
        print("model: sums.hex present but the case completes no pass")
        failures += 1
    print(f"model: {len(words)} phase words, {model.passes} passes, "
          + ("MATCH" if failures == 0 else "MISMATCH"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
