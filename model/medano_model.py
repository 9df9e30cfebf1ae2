# Medano-FDE reference model

import itertools
import math
from collections import deque

import numpy as np

N = 3780
BODY = 3780
TRAIL = 128
SAMPLES = BODY + TRAIL
HEAD = 127
MAX_TAPS = 128
TAIL_START = BODY - HEAD

RADIX = (4, 3, 3, 3, 5, 7)
WEIGHT = (945, 315, 105, 35, 7, 1)
PREFIX = (1, 4, 12, 36, 108, 540)
STAGES = 6
WRITE_DELAY = 12
BANKS = 4

PN_LENGTH = (420, 595, 945)
PN_BITS = (8, 10, 9)
PN_TAPS = ((0, 2, 3, 7), (0, 7), (0, 1, 2, 7))

# Header amplitude word A by PN mode and constellation, the header symbol
# being p * (1 + j) * A / 32
PN_AMPLITUDE = ((362, 405, 429), (256, 286, 304), (362, 405, 429))
PN_SHIFT = 9

QAM_GAIN = (8, 4, 3)
QAM_MAX_LEVEL = (1, 3, 5)

STATUS_DONE = 0
STATUS_ABORT = 1
STATUS_RESET = 2

# Revision A ignores exit_exp, and revision B ends a frame early on it
REVISIONS = ("A", "B")


# Rounding and saturation

def rnd(x, shift):
    return (np.asarray(x, dtype=np.int64) + (1 << (shift - 1))) >> shift


def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(np.asarray(x, dtype=np.int64), low, high)


# Complex integers as arrays whose last axis holds I and Q

def cmul(a, b):
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    real = a[..., 0] * b[..., 0] - a[..., 1] * b[..., 1]
    imag = a[..., 0] * b[..., 1] + a[..., 1] * b[..., 0]
    return np.stack((real, imag), axis=-1)


def conj(a):
    a = np.asarray(a, dtype=np.int64)
    return np.stack((a[..., 0], -a[..., 1]), axis=-1)


def power(a):
    a = np.asarray(a, dtype=np.int64)
    return a[..., 0] * a[..., 0] + a[..., 1] * a[..., 1]


# PN generator

def pn_step(state, mode):
    bit = state & 1
    feedback = 0
    for tap in PN_TAPS[mode]:
        feedback ^= (state >> tap) & 1
    state = (state >> 1) | (feedback << (PN_BITS[mode] - 1))
    return bit, state


def pn_back(state, mode):
    # Recover the bit shifted out from the new top bit and the other taps, one place lower
    top = PN_BITS[mode] - 1
    bit = (state >> top) & 1
    for tap in PN_TAPS[mode][1:]:
        bit ^= (state >> (tap - 1)) & 1
    return ((state << 1) | bit) & ((1 << PN_BITS[mode]) - 1)


def pn_bits(state, mode, count):
    state &= (1 << PN_BITS[mode]) - 1
    bits = []
    for _ in range(count):
        bit, state = pn_step(state, mode)
        bits.append(bit)
    return np.array(bits, dtype=np.int64)


def pn_symbols(bits):
    value = 1 - 2 * np.asarray(bits, dtype=np.int64)
    return np.stack((value, value), axis=-1)


# Tail removal

def echo_sum(taps, symbols, preceding):
    taps = np.asarray(taps, dtype=np.int64)
    symbols = np.asarray(symbols, dtype=np.int64)
    n = np.arange(HEAD)[:, None]
    l = np.arange(len(taps))[None, :]
    if preceding:
        used = l > n
        index = np.where(used, HEAD + n - l, 0)
    else:
        used = l <= n
        index = np.where(used, n - l, 0)
    terms = cmul(taps[None, :, :], symbols[index]) * used[..., None]
    return terms.sum(axis=1)


def header_echo(taps, pc_bits, amplitude):
    return rnd(amplitude * echo_sum(taps, pn_symbols(pc_bits), True), PN_SHIFT)


def head_rows(head, eh):
    return sat(np.asarray(head, dtype=np.int64) - eh, 16)


def first_echo(taps, trailing, pn_bits_next, amplitude):
    header_part = rnd(amplitude * echo_sum(taps, pn_symbols(pn_bits_next), False), PN_SHIFT)
    return sat(np.asarray(trailing, dtype=np.int64)[:HEAD] - header_part, 16)


def regenerated_echo(taps, decisions):
    return sat(rnd(echo_sum(taps, decisions, True), 4), 16)


def corrected_head(hr, echo):
    return sat(np.asarray(hr, dtype=np.int64) + echo, 16)


def tail_energy(regenerated, used):
    total = 0
    for new, old in zip(regenerated, used):
        total += int(power(np.asarray(new, dtype=np.int64) - old).sum())
    return min(total, (1 << 32) - 1)


# Point digits and bin order

def digits(n):
    return tuple((n // WEIGHT[s]) % RADIX[s] for s in range(STAGES))


def rho(bin_index):
    point = 0
    for s in range(STAGES):
        point += (bin_index % RADIX[s]) * WEIGHT[s]
        bin_index //= RADIX[s]
    return point


RHO = np.array([rho(k) for k in range(N)], dtype=np.int64)


def points_from_bins(values):
    values = np.asarray(values)
    points = np.zeros_like(values)
    points[RHO] = values
    return points


def bins_from_points(values):
    return np.asarray(values)[RHO]


# Radix constants and twiddles

def rounded(value):
    return math.floor(value + 0.5)


def radix_constants(radix):
    cos_part = [rounded(2048 * math.cos(2 * math.pi * m / radix)) for m in range(radix)]
    sin_part = [rounded(2048 * math.sin(2 * math.pi * m / radix)) for m in range(radix)]
    return cos_part, sin_part


def twiddle_table(bits=12):
    scale = 1 << (bits - 1)
    cos_part = [min(scale - 1, rounded(scale * math.cos(2 * math.pi * f / N))) for f in range(473)]
    sin_part = [rounded(scale * math.sin(2 * math.pi * f / N)) for f in range(473)]
    return np.array(cos_part, dtype=np.int64), np.array(sin_part, dtype=np.int64)


TC, TS = twiddle_table()


def twiddle_cos_sin(exponent, bits=12):
    cos_table, sin_table = (TC, TS) if bits == 12 else twiddle_table(bits)
    exponent = np.asarray(exponent, dtype=np.int64)
    quadrant, offset = np.divmod(exponent, 945)
    low = offset <= 472
    mirror = np.clip(945 - offset, 0, 472)
    direct = np.clip(offset, 0, 472)
    c = np.where(low, cos_table[direct], sin_table[mirror])
    s = np.where(low, sin_table[direct], cos_table[mirror])

    # Rotate by the quadrant
    cos_value = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c, -s, -c], s)
    sin_value = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s, c, -s], -c)
    return cos_value, sin_value


def twiddle(exponent, inverse, bits=12):
    cos_value, sin_value = twiddle_cos_sin(exponent, bits)
    if not inverse:
        sin_value = -sin_value
    return np.stack((cos_value, sin_value), axis=-1)


def stage_exponent(stage, points=None):
    n = np.arange(N, dtype=np.int64) if points is None else np.asarray(points, dtype=np.int64)
    digit = (n // WEIGHT[stage]) % RADIX[stage]
    return digit * (n % WEIGHT[stage]) * PREFIX[stage]


# Butterfly

def butterfly(radix, inverse, points):
    x = np.asarray(points, dtype=np.int64)
    cos_part, sin_part = radix_constants(radix)
    sign = 1 if inverse else -1
    outputs = []
    for k in range(radix):
        real = 0
        imag = 0
        for j in range(radix):
            m = (j * k) % radix
            c = cos_part[m]
            s = sign * sin_part[m]
            real = real + x[j, ..., 0] * c - x[j, ..., 1] * s
            imag = imag + x[j, ..., 0] * s + x[j, ..., 1] * c
        outputs.append(np.stack((real, imag), axis=-1))
    return sat(rnd(np.stack(outputs), 12), 16)


def coefficient_multiply(values, coefficients, shift):
    return sat(rnd(cmul(values, coefficients), shift), 16)


def transform_stage(work, stage, inverse):
    grid = np.asarray(work, dtype=np.int64).reshape(RADIX + (2,))
    grid = np.moveaxis(grid, stage, 0)
    out = butterfly(RADIX[stage], inverse, grid)
    return np.moveaxis(out, 0, stage).reshape(N, 2)


# Transforms on arrays indexed by point n

def forward_stage(work, stage, weights=None, twiddle_bits=12):
    work = transform_stage(work, stage, False)
    if stage < STAGES - 1:
        coefficients = twiddle(stage_exponent(stage), False, twiddle_bits)
        return coefficient_multiply(work, coefficients, twiddle_bits - 1)
    if weights is not None:
        return coefficient_multiply(work, weights, 10)
    return work


def inverse_stage(work, stage, twiddle_bits=12):
    work = transform_stage(work, stage, True)
    if stage > 0:
        coefficients = twiddle(stage_exponent(stage - 1), True, twiddle_bits)
        return coefficient_multiply(work, coefficients, twiddle_bits - 1)
    return work


def forward_transform(x, weights=None, twiddle_bits=12):
    work = np.array(x, dtype=np.int64).reshape(N, 2)
    for stage in range(STAGES):
        work = forward_stage(work, stage, weights, twiddle_bits)
    return work


def inverse_transform(a, b=None, twiddle_bits=12):
    work = np.array(a, dtype=np.int64).reshape(N, 2)
    if b is not None:
        work = sat(work + np.asarray(b, dtype=np.int64), 16)
    for stage in range(STAGES - 1, -1, -1):
        work = inverse_stage(work, stage, twiddle_bits)
    return work


# Weights

def inverse_noise(v):
    if v == 0:
        raise ValueError("zero noise variance aborts the frame")
    return (1 << 36) // int(v)


# Rc keeps 24 fraction bits, because 16 bits leave only a few significant bits
# above a bin SNR of 30 dB and the decisions fail there.
def bin_weights(h0, h1, iv0, iv1):
    h0 = np.asarray(h0, dtype=np.int64)
    h1 = np.asarray(h1, dtype=np.int64)
    gain = np.minimum((1 << 24) - 1, (power(h0) * iv0 + power(h1) * iv1) >> 28)
    rc = np.minimum((1 << 24) - 1, (1 << 32) // (gain + 256))
    m0 = rnd(iv0 * rc, 28)
    m1 = rnd(iv1 * rc, 28)
    wt0 = sat(rnd(conj(h0) * m0[..., None], 14), 16)
    wt1 = sat(rnd(conj(h1) * m1[..., None], 14), 16)
    return gain, rc, m0, m1, wt0, wt1


def bias_inverse(bias_sum):
    if bias_sum == 0:
        return 65535
    return min(65535, (1 << 49) // int(bias_sum))


def weights(h0, h1, v0, v1):
    iv0 = inverse_noise(v0)
    iv1 = inverse_noise(v1)
    _, rc, _, _, wt0, wt1 = bin_weights(h0, h1, iv0, iv1)
    bias_sum = int(((1 << 24) - rc).sum())
    return wt0, wt1, bias_inverse(bias_sum)


# Soft symbols and slicer

def soft_symbols(z, ib):
    return sat(rnd(np.asarray(z, dtype=np.int64) * int(ib), 14), 12)


def slice_symbols(y, qam):
    y = np.asarray(y, dtype=np.int64)
    step = 64 * QAM_GAIN[qam]
    top = QAM_MAX_LEVEL[qam]
    levels = np.clip(2 * (y // step) + 1, -top, top)

    # Move 32-QAM corners to the nearer allowed point
    if qam == 2:
        corner = (np.abs(levels[..., 0]) == 5) & (np.abs(levels[..., 1]) == 5)
        i_moves = corner & (np.abs(y[..., 0]) < np.abs(y[..., 1]))
        q_moves = corner & ~i_moves
        levels[..., 0] = np.where(i_moves, 3 * np.sign(levels[..., 0]), levels[..., 0])
        levels[..., 1] = np.where(q_moves, 3 * np.sign(levels[..., 1]), levels[..., 1])
    return levels


def level_symbols(levels, qam):
    return QAM_GAIN[qam] * np.asarray(levels, dtype=np.int64)


# Words

def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def pack_pair(value0, value1, bits):
    mask = (1 << bits) - 1
    parts = [int(v) for v in list(value0) + list(value1)]
    word = 0
    for index, part in enumerate(parts):
        word |= (part & mask) << (bits * index)
    return word


def unpack_pair(word, bits):
    parts = []
    for index in range(4):
        part = field(word, bits * index, bits)
        if part >= 1 << (bits - 1):
            part -= 1 << bits
        parts.append(part)
    return (parts[0], parts[1]), (parts[2], parts[3])


def config_word(frame, pn_mode, passes, qam, exit_exp, pn_tail, pn_next):
    word = frame & 0xFF
    word |= (pn_mode & 0x3) << 8
    word |= (passes & 0x7) << 10
    word |= (qam & 0x3) << 13
    word |= (exit_exp & 0x1F) << 15
    word |= (pn_tail & 0x3FF) << 20
    word |= (pn_next & 0x3FF) << 30
    return word


def config_fields(word):
    return {
        "frame": field(word, 0, 8),
        "pn_mode": field(word, 8, 2),
        "passes": field(word, 10, 3),
        "qam": field(word, 13, 2),
        "exit_exp": field(word, 15, 5),
        "pn_tail": field(word, 20, 10),
        "pn_next": field(word, 30, 10),
    }


def config_malformed(fields):
    return fields["pn_mode"] == 3 or not 1 <= fields["passes"] <= 4 or fields["qam"] == 3


def descriptor_word(frame, taps):
    return (frame & 0xFF) | ((taps & 0xFF) << 8)


def noise_word(v0, v1):
    return (v0 & 0xFFFFFF) | ((v1 & 0xFFFFFF) << 24)


def symbol_word(value):
    return (int(value[0]) & 0xFFF) | ((int(value[1]) & 0xFFF) << 12)


def status_packet(code, frame=0, passes=0, qam=0, pn_mode=0, energies=()):
    head = code | (frame << 4) | (passes << 12) | (qam << 15) | (pn_mode << 17)
    reported = [min(energy >> 8, (1 << 24) - 1) for energy in energies]
    reported += [0] * (4 - len(reported))
    return [head] + reported


# Whole frame

def prepare(config, samples, taps):
    pc = pn_bits(config["pn_tail"], config["pn_mode"], HEAD)
    pn = pn_bits(config["pn_next"], config["pn_mode"], HEAD)
    amplitude = PN_AMPLITUDE[config["pn_mode"]][config["qam"]]
    hr = []
    e1 = []
    for antenna in range(2):
        r = np.asarray(samples[antenna], dtype=np.int64)
        eh = header_echo(taps[antenna], pc, amplitude)
        hr.append(head_rows(r[:HEAD], eh))
        e1.append(first_echo(taps[antenna], r[BODY:BODY + HEAD], pn, amplitude))
    return hr, e1


def transform_input(samples, head):
    x = np.array(samples, dtype=np.int64)[:BODY].copy()
    x[:HEAD] = head
    return x


def ends_early(energy, exit_exp):
    return energy < (1 << exit_exp)


def run_frame(config, samples, taps, spectra, noise, twiddle_bits=12, revision="A"):
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision}")
    qam = config["qam"]
    hr, echo = prepare(config, samples, taps)

    # Weights over the spectra in point order
    h0 = points_from_bins(spectra[0])
    h1 = points_from_bins(spectra[1])
    wt0, wt1, ib = weights(h0, h1, noise[0], noise[1])

    energies = []
    kinds = []
    for number in range(1, config["passes"] + 1):
        heads = [corrected_head(hr[a], echo[a]) for a in range(2)]
        spectrum0 = forward_transform(transform_input(samples[0], heads[0]), wt0, twiddle_bits)
        spectrum1 = forward_transform(transform_input(samples[1], heads[1]), wt1, twiddle_bits)
        z = inverse_transform(spectrum0, spectrum1, twiddle_bits)
        kinds += ["F0", "F1", "IV"]

        # Slice the tail and regenerate the echo
        levels = slice_symbols(soft_symbols(z[TAIL_START:], ib), qam)
        decisions = level_symbols(levels, qam)
        regenerated = [regenerated_echo(taps[a], decisions) for a in range(2)]
        energies.append(tail_energy(regenerated, echo))
        echo = regenerated

        # End the frame early in revision B, on the full 32-bit energy
        if revision == "B" and number < config["passes"] and ends_early(energies[-1], config["exit_exp"]):
            break

    y = soft_symbols(z, ib)
    status = status_packet(STATUS_DONE, config["frame"], len(energies), qam,
                           config["pn_mode"], energies)
    return {
        "y": y,
        "z": z,
        "ib": ib,
        "energies": energies,
        "passes_run": len(energies),
        "kinds": kinds,
        "symbols": [symbol_word(value) for value in y],
        "status": status,
    }


# Issue schedule

def lane_digit(stage, lanes):
    if lanes == 4:
        return 5 if stage == 0 else 0
    return 0 if stage == 1 else 1


def butterfly_bases(stage, lanes):
    lane = lane_digit(stage, lanes)
    order = [d for d in range(STAGES) if d not in (stage, lane)] + [lane]
    bases = []
    for values in itertools.product(*[range(RADIX[d]) for d in order]):
        bases.append(sum(v * WEIGHT[d] for v, d in zip(values, order)))
    return bases


def issue_schedule(lanes, inverse):
    stages = range(STAGES - 1, -1, -1) if inverse else range(STAGES)
    in_flight = [deque([None] * WRITE_DELAY, maxlen=WRITE_DELAY) for _ in range(BANKS)]
    cycles = []
    for stage in stages:
        bases = butterfly_bases(stage, lanes)
        for first in range(0, len(bases), lanes):
            group = bases[first:first + lanes]
            for j in range(RADIX[stage]):
                reads = [base + j * WEIGHT[stage] for base in group]
                banks = [n % BANKS for n in reads]
                assert len(set(banks)) == len(banks), (stage, reads)

                # Stall while any lane's row is in flight to its bank
                while any((n >> 2) in in_flight[n % BANKS] for n in reads):
                    cycles.append((stage, False, ()))
                    for table in in_flight:
                        table.appendleft(None)

                cycles.append((stage, True, tuple(reads)))
                issued = {n % BANKS: n >> 2 for n in reads}
                for bank, table in enumerate(in_flight):
                    table.appendleft(issued.get(bank))
    return cycles


SCHEDULES = {}


def schedule(lanes, inverse):
    key = (lanes, inverse)
    if key not in SCHEDULES:
        SCHEDULES[key] = issue_schedule(lanes, inverse)
    return SCHEDULES[key]


def trace_lines(index, kind, lanes):
    lines = []
    for cycle, (stage, issued, reads) in enumerate(schedule(lanes, kind == "IV")):
        lanes_text = [str(reads[l]) if l < len(reads) else "-" for l in range(4)]
        state = "I" if issued else "S"
        lines.append(f"X{index} {kind} {cycle} {stage} {state} " + " ".join(lanes_text))
    return lines
