#!/usr/bin/env python3
# Tail and slicer unit vectors from the reference model

import argparse
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import medano_model as m  # noqa: E402

HEAD = m.HEAD
IS_HEAD_ROW = 977
CS_TAP_ROW = 945
CS_ECHO_ROW = 977
TRAIL_ROW = m.BODY // 4

# PN generator taps and header amplitude words of the specification (PN generator,
# Number formats), by PN mode and then constellation
SPEC_PN_TAPS = ((0, 2, 3, 7), (0, 7), (0, 1, 2, 7))
SPEC_AMPLITUDE = ((362, 405, 429), (256, 286, 304), (362, 405, 429))
BODY_POWER = (128, 160, 180)
HEADER_POWER = (2, 1, 2)

# Rows that the tail reads or writes, by store
IS_ROWS = list(range(0, 32)) + list(range(TRAIL_ROW, TRAIL_ROW + 32)) + list(range(IS_HEAD_ROW, IS_HEAD_ROW + 32))
CS_ROWS = list(range(CS_TAP_ROW, CS_TAP_ROW + 32)) + list(range(CS_ECHO_ROW, CS_ECHO_ROW + 32))


def part(value, bits):
    return int(value) & ((1 << bits) - 1)


def pack(parts, bits):
    word = 0
    for index, value in enumerate(parts):
        word |= part(value, bits) << (bits * index)
    return word


def random_levels(rng, qam):
    top = m.QAM_MAX_LEVEL[qam]
    choices = np.arange(-top, top + 1, 2)
    levels = rng.choice(choices, size=(HEAD, 2))
    if qam == 2:
        corner = (np.abs(levels[:, 0]) == 5) & (np.abs(levels[:, 1]) == 5)
        levels[corner, 1] = 3 * np.sign(levels[corner, 1])
    return levels


def level_code(levels):
    # Code each odd level as (level - 1) / 2 in 3 bits, as the slicer sends it
    codes = []
    for l_i, l_q in levels:
        codes.append(part((int(l_i) - 1) >> 1, 3) | (part((int(l_q) - 1) >> 1, 3) << 3))
    return codes


def tail_case(rng, taps_count, pn_mode, qam, scale, bad):
    """One prepare and two regenerations on fresh stores."""
    pn_tail = int(rng.integers(0, 1024))
    pn_next = int(rng.integers(0, 1024))
    amplitude = {"small": 64, "mid": 512, "full": 2048}[scale]
    taps = rng.integers(-amplitude, amplitude, size=(2, taps_count, 2))
    samples = rng.integers(-2048, 2048, size=(2, m.SAMPLES, 2))

    # Stores hold garbage in every row the tail does not own
    is_mem = rng.integers(0, 1 << 63, size=(4, 1024), dtype=np.int64).astype(np.uint64)
    cs_mem = rng.integers(0, 1 << 63, size=(4, 1024), dtype=np.int64).astype(np.uint64)
    for n in range(m.SAMPLES):
        is_mem[n % 4][n >> 2] = pack([samples[0][n][0], samples[0][n][1], samples[1][n][0], samples[1][n][1]], 12)
    for l in range(taps_count):
        tap_word = pack([taps[0][l][0], taps[0][l][1], taps[1][l][0], taps[1][l][1]], 12)
        if bad and l == taps_count - 1:
            tap_word ^= 1 << 5
        cs_mem[l % 4][CS_TAP_ROW + (l >> 2)] = tap_word

    config = {"pn_mode": pn_mode, "qam": qam, "pn_tail": pn_tail, "pn_next": pn_next}
    hr, e1 = m.prepare(config, samples, taps)
    c1 = [m.corrected_head(hr[a], e1[a]) for a in range(2)]

    def write_rows(mem, row, values):
        for n in range(HEAD):
            mem[n % 4][row + (n >> 2)] = pack([values[0][n][0], values[0][n][1],
                                               values[1][n][0], values[1][n][1]], 16)

    expect = []
    is_prep = is_mem.copy()
    cs_prep = cs_mem.copy()
    write_rows(is_prep, 0, hr)
    write_rows(is_prep, IS_HEAD_ROW, c1)
    write_rows(cs_prep, CS_ECHO_ROW, e1)
    expect.append((is_prep, cs_prep, 0))

    # Regenerate with head rows, then again without
    levels_a = random_levels(rng, qam)
    levels_b = random_levels(rng, qam)
    er_a = [m.regenerated_echo(taps[a], m.level_symbols(levels_a, qam)) for a in range(2)]
    energy_a = m.tail_energy(er_a, e1)
    c_a = [m.corrected_head(hr[a], er_a[a]) for a in range(2)]
    is_a = is_prep.copy()
    cs_a = cs_prep.copy()
    write_rows(is_a, IS_HEAD_ROW, c_a)
    write_rows(cs_a, CS_ECHO_ROW, er_a)
    expect.append((is_a, cs_a, energy_a))

    er_b = [m.regenerated_echo(taps[a], m.level_symbols(levels_b, qam)) for a in range(2)]
    energy_b = m.tail_energy(er_b, er_a)
    cs_b = cs_a.copy()
    write_rows(cs_b, CS_ECHO_ROW, er_b)
    expect.append((is_a.copy(), cs_b, energy_b))

    words = []
    words.append(pn_mode | (qam << 2) | (part(taps_count, 8) << 4) | (pn_tail << 12) | (pn_next << 22))
    for row in IS_ROWS:
        words += [int(is_mem[b][row]) for b in range(4)]
    for row in CS_ROWS:
        words += [int(cs_mem[b][row]) for b in range(4)]
    words += level_code(levels_a)
    words += level_code(levels_b)
    for is_after, cs_after, energy in expect:
        for row in IS_ROWS:
            words += [int(is_after[b][row]) for b in range(4)]
        for row in CS_ROWS:
            words += [int(cs_after[b][row]) for b in range(4)]
        words.append(energy)
    return words, (energy_a, energy_b)


def slicer_points(rng, qam):
    """Soft values on and around every threshold, the clip and the corners."""
    thresholds = {0: [0], 1: [0, 256, -256], 2: [0, 192, -192, 384, -384]}[qam]
    values = []
    for threshold in thresholds + [2047, -2048]:
        values += [threshold + offset for offset in (-2, -1, 0, 1, 2)]
    values += [-2049, 2048, -4000, 4000, 32767, -32768]
    points = []
    for index in range(HEAD):
        if index < len(values) * 2:
            value = values[index % len(values)]
            other = int(rng.integers(-600, 600))
            points.append((value, other) if index < len(values) else (other, value))
        else:
            points.append((int(rng.integers(-700, 700)), int(rng.integers(-700, 700))))

    # Corners with |yI| below, equal to and above |yQ|
    corners = [(400, 500), (500, 400), (450, 450), (-400, 500), (400, -500), (-450, -450),
               (-500, -400), (384, 384), (384, 385), (385, 384), (-384, -385), (2047, -2048)]
    for index, pair in enumerate(corners):
        points[HEAD - 1 - index] = pair
    return points


def slicer_case(qam, ib, points, bad):
    z = np.array(points, dtype=np.int64)
    levels = m.slice_symbols(m.soft_symbols(z, ib), qam)
    if bad:
        z[3] = -z[3] - 1
    words = [qam | (ib << 2)]
    words += [part(zi, 16) | (part(zq, 16) << 16) for zi, zq in z]
    words += level_code(levels)
    return words


def random_points(rng):
    return [(int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768))) for _ in range(HEAD)]


def write_words(path, words, count):
    lines = [f"{count:016x}\n"] + [f"{w & ((1 << 64) - 1):016x}\n" for w in words]
    path.write_text("".join(lines))


def check_model_tables():
    """Stop unless the model's PN taps and amplitude words are the specification's."""
    for mode in range(3):
        for qam in range(3):
            formula = math.floor(32 * math.sqrt(HEADER_POWER[mode] * BODY_POWER[qam] / 2) + 0.5)
            if formula != SPEC_AMPLITUDE[mode][qam]:
                sys.exit(f"gen_tail: amplitude table entry {mode},{qam} is {SPEC_AMPLITUDE[mode][qam]}, formula {formula}")
    if tuple(map(tuple, m.PN_TAPS)) != SPEC_PN_TAPS:
        sys.exit(f"gen_tail: the model's PN taps {m.PN_TAPS} are not the specification's {SPEC_PN_TAPS}")
    amplitude = tuple(tuple(row) for row in np.broadcast_to(np.asarray(m.PN_AMPLITUDE), (3, 3)).tolist())
    if amplitude != SPEC_AMPLITUDE:
        sys.exit(f"gen_tail: the model's header amplitudes {m.PN_AMPLITUDE} are not the specification's {SPEC_AMPLITUDE}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bad", action="store_true", help="corrupt one input of the first case")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    check_model_tables()

    # Every tap count, since group lengths follow it, with PN mode, constellation and
    # scale cycling; then all nine mode pairs at 128 taps
    scales = ["full", "mid", "small"]
    cases = []
    for taps_count in range(1, m.MAX_TAPS + 1):
        cases.append((taps_count, taps_count % 3, (taps_count // 3) % 3, scales[(taps_count // 9) % 3]))
    for pn_mode in range(3):
        for qam in range(3):
            cases.append((m.MAX_TAPS, pn_mode, qam, scales[(pn_mode + qam) % 3]))

    tail_words = []
    saturated = 0
    for index, (taps_count, pn_mode, qam, scale) in enumerate(cases):
        words, energies = tail_case(rng, taps_count, pn_mode, qam, scale, args.bad and index == 0)
        tail_words += words
        saturated += sum(energy == (1 << 32) - 1 for energy in energies)
    write_words(out / "tail.mem", tail_words, len(cases))
    print(f"gen_tail: {len(cases)} tail cases, {saturated} saturated energies")

    # Thresholds with ib exact and one off, full-range products, and targeted soft values
    slicer_words = []
    count = 0
    for qam in range(3):
        for ib in (16384, 16383, 16385):
            slicer_words += slicer_case(qam, ib, slicer_points(rng, qam), args.bad and count == 0)
            count += 1
        for ib in (65535, 1, int(rng.integers(2, 65535))):
            slicer_words += slicer_case(qam, ib, random_points(rng), False)
            count += 1
        ib = int(rng.integers(8000, 30000))
        points = [tuple(int(np.clip(round(value * 16384 / ib), -32768, 32767)) for value in pair)
                  for pair in slicer_points(rng, qam)]
        slicer_words += slicer_case(qam, ib, points, False)
        count += 1
    write_words(out / "slicer.mem", slicer_words, count)
    print(f"gen_tail: {count} slicer cases")


if __name__ == "__main__":
    main()
