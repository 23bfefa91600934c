#!/usr/bin/env python3
"""Molasse-EVM reference model"""

import argparse
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import tables  # noqa: E402

FILTER_COEF = tables.filter_taps()
CORDIC_ANGLE = tables.cordic_angles()
ROTATION_RE, ROTATION_IM = tables.rotation_table()

BRANCHES = 4
DECIMATION = 8
FFT_POINTS = 128
SUBCARRIERS = 12
SYMBOLS = 14
SUBFRAME_SAMPLES = 1920
WINDOW_DELAY = 16
SLOT_SAMPLES = 960

PILOT_SYMBOLS = {5: (0, 6), 6: (3, 9), 12: (0, 6), 13: (3, 9)}
PILOT_FIRST_INDEX = {5: 0, 6: 2, 12: 4, 13: 6}

ADDRESS_CONTROL = 0x004
ADDRESS_NCO_FREQ = 0x00C
ADDRESS_REPETITION = 0x010
ADDRESS_PILOT_PATTERN = 0x014
ADDRESS_GAIN_INIT = 0x018
ADDRESS_LEAK_MEMORY = 0x400

PACKET_SYMBOL = 1
PACKET_EVM = 2

USAGE = """\
Bit-exact model of the molasse_evm data path, from the deskewed four-branch
samples to the symbol and EVM packets on the output stream.

CASE holds lanes.hex and config.hex in the testbench formats. The first
sample with frame_start on all four lanes is taken as the start group, every
configuration write is applied, and the packets are compared with
expected.hex when that file is present. One alignment-acquired packet
(sequence number 0) is assumed ahead of the first symbol packet, and no
packet is dropped.

--dump DIR writes each unit's output as text, one line per value, decimal
columns separated by spaces, in the order in which the unit issues them.
Branch-symbols come symbol by symbol, branch 0 to 3 within a symbol, and
the symbol column counts symbols from the start (14 f + l).

  mixer.txt       branch i q start, every sample, branch 0 to 3 in a group
  decimator.txt   branch i q start, every decimated sample
  filter.txt      branch i q start, every filter output
  fft_input.txt   branch symbol index re im, the 128 window samples after
                  the -7.5 kHz rotation
  fft_memory.txt  branch symbol position re im, the buffer after the four
                  passes, in memory order
  bins.txt        branch symbol subcarrier re im, subcarriers 0 to 11 as
                  handed to the tracker
  tracker.txt     branch symbol subcarrier y_re y_im c_re c_im z_re z_im
                  leak_re leak_im, the leakage after its update
  timing.txt      branch symbol offset gain_re gain_im, the window offset
                  and the gain that equalizes the symbol
  packets.txt     output words {tlast, tdata} as 9 hex digits, without the
                  alignment-acquired packet
"""


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def field(word, high, low, signed=False):
    value = (word >> low) & ((1 << (high - low + 1)) - 1)
    return wrap(value, high - low + 1) if signed else value


# Mixer

def cordic_rotate(sample_i, sample_q, phase):
    p = (phase >> 14) & 0x3FFFF
    quadrant = p >> 16
    i = sample_i << 2
    q = sample_q << 2
    if quadrant == 0:
        x, y = i, q
    elif quadrant == 1:
        x, y = q, -i
    elif quadrant == 2:
        x, y = -i, -q
    else:
        x, y = -q, i
    x = wrap(x, 21)
    y = wrap(y, 21)
    z = p & 0xFFFF

    for step in range(16):
        if z >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z - CORDIC_ANGLE[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z + CORDIC_ANGLE[step]
        x = wrap(x, 21)
        y = wrap(y, 21)
        z = wrap(z, 20)

    return wrap(x >> 3, 18), wrap(y >> 3, 18)


def mixer(groups, nco_freq):
    """Rotate every group by minus its NCO phase; returns one list per branch."""
    out = [[] for _ in range(BRANCHES)]
    for g, group in enumerate(groups):
        phase = (g * nco_freq) & 0xFFFFFFFF
        for branch in range(BRANCHES):
            out[branch].append(cordic_rotate(group[branch][0], group[branch][1], phase))
    return out


# Decimator

def decimator(samples):
    """Third-order CIC by eight for one branch, first sample is the start."""
    integrator = [[0, 0, 0], [0, 0, 0]]
    comb = [[0, 0, 0], [0, 0, 0]]
    out = []
    for count, sample in enumerate(samples):
        parts = []
        for part in range(2):
            i1, i2, i3 = integrator[part]
            i3 = wrap(i3 + i2, 27)
            i2 = wrap(i2 + i1, 27)
            i1 = wrap(i1 + sample[part], 27)
            integrator[part] = [i1, i2, i3]
            if count % DECIMATION == DECIMATION - 1:
                v_prev, c1_prev, c2_prev = comb[part]
                c1 = wrap(i3 - v_prev, 27)
                c2 = wrap(c1 - c1_prev, 27)
                c3 = wrap(c2 - c2_prev, 27)
                comb[part] = [i3, c1, c2]
                parts.append(wrap(c3 >> 10, 16))
        if parts:
            out.append((parts[0], parts[1]))
    return out


# Channel filter

def channel_filter(samples):
    """Symmetric FIR for one branch; samples before the start count as zero."""
    taps = len(FILTER_COEF)
    half = FILTER_COEF[: taps // 2]
    history = [(0, 0)] * (taps - 1) + list(samples)
    out = []
    for m in range(len(samples)):
        newest = m + taps - 1
        parts = []
        for part in range(2):
            acc = 0
            for n, coef in enumerate(half):
                acc += coef * (history[newest - n][part] + history[newest - taps + 1 + n][part])
            parts.append(sat16(acc >> 15))
        out.append(tuple(parts))
    return out


# FFT

def rotate(value, e):
    if e == 0:
        return value
    re, im = value
    out_re = sat16((re * ROTATION_RE[e] - im * ROTATION_IM[e]) >> 15)
    out_im = sat16((re * ROTATION_IM[e] + im * ROTATION_RE[e]) >> 15)
    return (out_re, out_im)


def fft_passes(buffer):
    """In-place DIF transform: radix-4 passes for L = 128, 32, 8, then radix-2."""
    data = list(buffer)

    for length in (128, 32, 8):
        span = length // 4
        for base in range(0, FFT_POINTS, length):
            for j in range(span):
                x0, x1, x2, x3 = (data[base + j + k * span] for k in range(4))
                a = (x0[0] + x2[0], x0[1] + x2[1])
                b = (x0[0] - x2[0], x0[1] - x2[1])
                c = (x1[0] + x3[0], x1[1] + x3[1])
                d = (x1[0] - x3[0], x1[1] - x3[1])
                y = [
                    (a[0] + c[0], a[1] + c[1]),
                    (b[0] + d[1], b[1] - d[0]),
                    (a[0] - c[0], a[1] - c[1]),
                    (b[0] - d[1], b[1] + d[0]),
                ]
                for k in range(4):
                    shifted = (y[k][0] >> 2, y[k][1] >> 2)
                    e = (k * j * FFT_POINTS // length) % FFT_POINTS
                    data[base + j + k * span] = rotate(shifted, 2 * e)

    for base in range(0, FFT_POINTS, 2):
        x0, x1 = data[base], data[base + 1]
        data[base] = ((x0[0] + x1[0]) >> 1, (x0[1] + x1[1]) >> 1)
        data[base + 1] = ((x0[0] - x1[0]) >> 1, (x0[1] - x1[1]) >> 1)

    return data


def bin_of_position(position):
    """Bin held at a buffer position: base-4, 4, 4, 2 digits reversed."""
    d0 = position // 32
    d1 = (position // 8) % 4
    d2 = (position // 2) % 4
    d3 = position % 2
    return d0 + 4 * d1 + 16 * d2 + 64 * d3


POSITION_OF_BIN = {bin_of_position(position): position for position in range(FFT_POINTS)}


def symbol_start(l):
    s = l % 7
    start = 0 if s == 0 else 138 + 137 * (s - 1)
    cp = 10 if s == 0 else 9
    return SLOT_SAMPLES * (l // 7) + start + cp


def fft_window(samples, useful, offset):
    """Cut and rotate one window; None while the branch has too few samples."""
    first = useful + WINDOW_DELAY + offset
    if first + FFT_POINTS > len(samples):
        return None
    return [rotate(samples[first + m], m) for m in range(FFT_POINTS)]


def subcarrier_bins(memory):
    return [memory[POSITION_OF_BIN[(sc - 6) % FFT_POINTS]] for sc in range(SUBCARRIERS)]


# Tracker and equalizer

class Config:
    def __init__(self):
        self.control = 0
        self.nco_freq = 0
        self.repetition = 0x000F0401
        self.pilot_pattern = 0
        self.gain_init = 0x40000000
        self.leak_memory = [0] * 256

    def write(self, address, data):
        address &= 0xFFC
        if address == ADDRESS_CONTROL:
            self.control = data & 0x7
        elif address == ADDRESS_NCO_FREQ:
            self.nco_freq = data
        elif address == ADDRESS_REPETITION:
            self.repetition = data & 0xF0F7F
        elif address == ADDRESS_PILOT_PATTERN:
            self.pilot_pattern = data & 0xFFFF
        elif address == ADDRESS_GAIN_INIT:
            self.gain_init = data
        elif ADDRESS_LEAK_MEMORY <= address < ADDRESS_LEAK_MEMORY + 0x400:
            self.leak_memory[(address - ADDRESS_LEAK_MEMORY) // 4] = data

    @property
    def leak_adapt(self):
        return bool(self.control & 2)

    @property
    def timing_track(self):
        return bool(self.control & 4)

    @property
    def repetitions(self):
        return max(1, self.repetition & 0x7F)

    @property
    def leak_shift(self):
        return (self.repetition >> 8) & 0xF

    @property
    def eq_shift(self):
        return (self.repetition >> 16) & 0xF


class BranchState:
    def __init__(self, gain_init):
        self.gain = (field(gain_init, 31, 16, True), field(gain_init, 15, 0, True))
        self.err = 0
        self.ref = 0
        self.slope = (0, 0)
        self.offset = 0
        self.pending_steps = {}
        self.pilot_products = []


def pilot_sign(pattern, index):
    s_re = -1 if (pattern >> (2 * index)) & 1 else 1
    s_im = -1 if (pattern >> (2 * index + 1)) & 1 else 1
    return s_re, s_im


def clamp(value, limit):
    return max(-limit, min(limit, value))


def track_symbol(config, state, accumulators, branch, f, l, bins, trace):
    """Equalize and score one branch-symbol; returns the 12 points."""
    r = f % config.repetitions
    shift = r.bit_length()
    gain_re, gain_im = state.gain
    amplitude = min((gain_re * gain_re + gain_im * gain_im) >> (config.eq_shift + 1), 32767)
    memory = config.leak_memory
    points = []
    combined = []

    for sc in range(SUBCARRIERS):
        x_re, x_im = bins[sc]

        # Subtract leakage
        leak_word = memory[16 * branch + sc]
        leak_re = field(leak_word, 31, 16, True)
        leak_im = field(leak_word, 15, 0, True)
        y_re = sat16(x_re - leak_re)
        y_im = sat16(x_im - leak_im)

        # Combine repetitions
        key = (branch, l, sc)
        if r == 0:
            acc_re, acc_im = y_re, y_im
        else:
            acc_re = wrap(accumulators[key][0] + y_re, 32)
            acc_im = wrap(accumulators[key][1] + y_im, 32)
        accumulators[key] = (acc_re, acc_im)
        c_re = sat16(acc_re >> shift)
        c_im = sat16(acc_im >> shift)
        combined.append((c_re, c_im))

        # Equalize and decide
        z_re = sat16((c_re * gain_re + c_im * gain_im) >> config.eq_shift)
        z_im = sat16((c_im * gain_re - c_re * gain_im) >> config.eq_shift)
        d_re = 1 if z_re >= 0 else -1
        d_im = 1 if z_im >= 0 else -1
        points.append((z_re, z_im))

        # Accumulate EVM sums
        e_re = z_re - d_re * amplitude
        e_im = z_im - d_im * amplitude
        state.err = (state.err + e_re * e_re + e_im * e_im) & ((1 << 48) - 1)
        state.ref = (state.ref + 2 * amplitude * amplitude) & ((1 << 48) - 1)

        # Adapt leakage within its limits
        if config.leak_adapt:
            expect_re = (gain_re * d_re - gain_im * d_im) >> 1
            expect_im = (gain_re * d_im + gain_im * d_re) >> 1
            diff_re = c_re - expect_re
            diff_im = c_im - expect_im
            limit_word = memory[64 + 16 * branch + sc]
            limit_re = field(limit_word, 30, 16)
            limit_im = field(limit_word, 14, 0)
            leak_re = clamp(leak_re + (diff_re >> config.leak_shift), limit_re)
            leak_im = clamp(leak_im + (diff_im >> config.leak_shift), limit_im)
            memory[16 * branch + sc] = ((leak_re & 0xFFFF) << 16) | (leak_im & 0xFFFF)

        if trace is not None:
            trace.append((branch, SYMBOLS * f + l, sc, y_re, y_im, c_re, c_im, z_re, z_im, leak_re, leak_im))

    if l in PILOT_SYMBOLS:
        products = []
        for number, sc in enumerate(PILOT_SYMBOLS[l]):
            s_re, s_im = pilot_sign(config.pilot_pattern, PILOT_FIRST_INDEX[l] + number)
            c_re, c_im = combined[sc]
            products.append((c_re * s_re + c_im * s_im, c_im * s_re - c_re * s_im))
        (qa_re, qa_im), (qb_re, qb_im) = products

        # Update gain for the next branch-symbol
        state.gain = (sat16((qa_re + qb_re) >> 1), sat16((qa_im + qb_im) >> 1))

        # Accumulate slope
        slope_re = wrap(state.slope[0] + qb_re * qa_re + qb_im * qa_im, 40)
        slope_im = wrap(state.slope[1] + qb_im * qa_re - qb_re * qa_im, 40)
        state.slope = (slope_re, slope_im)

        if l in (6, 13):
            # Decide timing step, applied two slots later
            if config.timing_track and slope_re > 0:
                slot = 2 * f + l // 7
                if -slope_im > (slope_re >> 2):
                    state.pending_steps[slot + 2] = 1
                elif slope_im > (slope_re >> 2):
                    state.pending_steps[slot + 2] = -1
            state.slope = (0, 0)

    return points


# Packets

def header(kind, branch, r, l, sequence):
    return (kind << 28) | (branch << 26) | ((r & 0x3F) << 20) | (l << 16) | (sequence & 0xFFFF)


def packet_words(words):
    return [((1 if n == len(words) - 1 else 0) << 32) | word for n, word in enumerate(words)]


# Whole data path

def run(groups, config, dump=None):
    """Run the data path on deskewed groups; returns the output words."""
    trace = {} if dump is not None else None

    mixed = mixer(groups, config.nco_freq)
    print(f"model: mixer, {len(groups)} groups")
    decimated = [decimator(mixed[b]) for b in range(BRANCHES)]
    print(f"model: decimator, {len(decimated[0])} samples a branch")
    filtered = [channel_filter(decimated[b]) for b in range(BRANCHES)]
    print(f"model: filter, {len(filtered[0])} samples a branch")

    if trace is not None:
        trace["mixer"] = mixed
        trace["decimator"] = decimated
        trace["filter"] = filtered
        for name in ("fft_input", "fft_memory", "bins", "tracker", "timing"):
            trace[name] = []

    states = [BranchState(config.gain_init) for _ in range(BRANCHES)]
    accumulators = {}
    words = []
    sequence = 1
    symbol_count = 0

    while True:
        f, l = divmod(symbol_count, SYMBOLS)
        useful = SUBFRAME_SAMPLES * f + symbol_start(l)
        slot = 2 * f + l // 7

        # Apply timing steps due in this slot
        if l % 7 == 0:
            for state in states:
                step = state.pending_steps.pop(slot, 0)
                state.offset = max(-8, min(8, state.offset + step))

        windows = [fft_window(filtered[b], useful, states[b].offset) for b in range(BRANCHES)]
        if any(window is None for window in windows):
            break

        r = f % config.repetitions
        for branch in range(BRANCHES):
            state = states[branch]
            memory = fft_passes(windows[branch])
            bins = subcarrier_bins(memory)
            if trace is not None:
                trace["fft_input"] += [(branch, symbol_count, m) + windows[branch][m] for m in range(FFT_POINTS)]
                trace["fft_memory"] += [(branch, symbol_count, m) + memory[m] for m in range(FFT_POINTS)]
                trace["bins"] += [(branch, symbol_count, sc) + bins[sc] for sc in range(SUBCARRIERS)]
                trace["timing"].append((branch, symbol_count, state.offset) + state.gain)

            points = track_symbol(config, state, accumulators, branch, f, l, bins,
                                  trace["tracker"] if trace is not None else None)
            body = [((z_re & 0xFFFF) << 16) | (z_im & 0xFFFF) for z_re, z_im in points]
            words += packet_words([header(PACKET_SYMBOL, branch, r, l, sequence)] + body)
            sequence += 1

            if l == SYMBOLS - 1:
                body = [state.err >> 32, state.err & 0xFFFFFFFF, state.ref >> 32, state.ref & 0xFFFFFFFF]
                words += packet_words([header(PACKET_EVM, branch, r, l, sequence)] + body)
                sequence += 1
                state.err = 0
                state.ref = 0

        symbol_count += 1

    print(f"model: tracker, {symbol_count} symbols, {len(words)} output words")
    if trace is not None:
        trace["packets"] = words
        write_dump(dump, trace)
    return words


def write_dump(directory, trace):
    directory = pathlib.Path(directory)
    directory.mkdir(parents=True, exist_ok=True)

    # Write front-end streams in issue order
    for name in ("mixer", "decimator", "filter"):
        streams = trace[name]
        with open(directory / f"{name}.txt", "w") as out:
            for n in range(len(streams[0])):
                for branch in range(BRANCHES):
                    i, q = streams[branch][n]
                    out.write(f"{branch} {i} {q} {1 if n == 0 else 0}\n")

    # Write per-symbol tables
    for name in ("fft_input", "fft_memory", "bins", "tracker", "timing"):
        with open(directory / f"{name}.txt", "w") as out:
            for row in trace[name]:
                out.write(" ".join(str(value) for value in row) + "\n")

    with open(directory / "packets.txt", "w") as out:
        for word in trace["packets"]:
            out.write(f"{word:09x}\n")
    print(f"model: dump written to {directory}")


# Case files

def read_hex(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def read_case(directory):
    directory = pathlib.Path(directory)
    words = read_hex(directory / "lanes.hex")
    if len(words) % BRANCHES:
        raise ValueError("lanes.hex does not hold whole four-lane samples")

    groups = []
    started = False
    for n in range(0, len(words), BRANCHES):
        lane_words = words[n:n + BRANCHES]
        if not started and all((word >> 33) & 1 for word in lane_words):
            started = True
        if not started:
            continue
        group = []
        for word in lane_words:
            if (word >> 32) & 1:
                group.append((field(word, 31, 16, True), field(word, 15, 0, True)))
            else:
                group.append((0, 0))
        groups.append(group)
    if not started:
        raise ValueError("no sample carries frame_start on all four lanes")

    config = Config()
    writes = read_hex(directory / "config.hex")
    if len(writes) % 2:
        raise ValueError("config.hex does not hold address and data pairs")
    for n in range(0, len(writes), 2):
        config.write(writes[n], writes[n + 1])
    return groups, config


def compare(words, expected):
    for n, (got, want) in enumerate(zip(words, expected)):
        if got != want:
            return f"word {n}: model {got:09x}, expected {want:09x}"
    if len(words) != len(expected):
        return f"model gives {len(words)} words, expected {len(expected)}"
    return None


# Self-checks

def print_fft_order():
    print("position bin")
    for position in range(FFT_POINTS):
        print(f"{position:8d} {bin_of_position(position):3d}")


def fft_error(rng, corrupt=False):
    """Largest difference in LSB between the model FFT and numpy's."""
    samples = rng.integers(-20000, 20000, size=(FFT_POINTS, 2))
    buffer = [(int(re), int(im)) for re, im in samples]
    memory = fft_passes(buffer)
    if corrupt:
        memory[5] = (memory[5][0] + 8, memory[5][1])
    reference = np.fft.fft(samples[:, 0] + 1j * samples[:, 1]) / FFT_POINTS
    worst = 0.0
    for position, (re, im) in enumerate(memory):
        expected = reference[bin_of_position(position)]
        worst = max(worst, abs(re - expected.real), abs(im - expected.imag))
    return worst


def self_check():
    rng = np.random.default_rng(20240611)
    tolerance = 4.0
    worst = max(fft_error(rng) for _ in range(20))
    print(f"self-check: FFT against numpy, worst error {worst:.2f} LSB, tolerance {tolerance}")
    if worst > tolerance:
        print("self-check: FAIL, model FFT differs from numpy")
        return 1

    # Confirm that the comparison sees a corrupted bin
    broken = fft_error(rng, corrupt=True)
    print(f"self-check: corrupted bin gives {broken:.2f} LSB")
    if broken <= tolerance:
        print("self-check: FAIL, comparison missed a corrupted bin")
        return 1

    table = sorted(bin_of_position(position) for position in range(FFT_POINTS))
    if table != list(range(FFT_POINTS)):
        print("self-check: FAIL, position table is not a permutation")
        return 1
    print("self-check: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("case", nargs="?", help="case directory with lanes.hex and config.hex")
    parser.add_argument("--dump", help="directory for the per-unit streams")
    parser.add_argument("--fft-order", action="store_true", help="print buffer position against bin")
    parser.add_argument("--self-check", action="store_true", help="compare the FFT with numpy")
    args = parser.parse_args()

    if args.fft_order:
        print_fft_order()
        return 0
    if args.self_check:
        return self_check()
    if not args.case:
        parser.error("a case directory is needed")

    groups, config = read_case(args.case)
    print(f"model: case {args.case}, {len(groups)} groups from the start")
    words = run(groups, config, args.dump)

    expected_path = pathlib.Path(args.case) / "expected.hex"
    if not expected_path.exists():
        print("model: no expected.hex, nothing compared")
        return 0
    problem = compare(words, read_hex(expected_path))
    if problem:
        print(f"model: FAIL, {problem}")
        return 1
    print(f"model: PASS, {len(words)} words match expected.hex")
    return 0


if __name__ == "__main__":
    sys.exit(main())
