#!/usr/bin/env python3
# Medano-FDE model self-check

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import medano_model as model

FAILURES = []


def check(name, passed, detail=""):
    print(f"{'PASS' if passed else 'FAIL'} {name} {detail}")
    if not passed:
        FAILURES.append(name)


def to_complex(values):
    values = np.asarray(values)
    return values[..., 0] + 1j * values[..., 1]


def relative_error(got, reference):
    scale = np.vdot(reference, got) / np.vdot(reference, reference)
    return float(np.linalg.norm(got - scale * reference) / np.linalg.norm(scale * reference)), scale


def check_tables():
    # Compare every twiddle with the exact rotation
    e = np.arange(model.N)
    exact = 2048 * np.exp(-2j * np.pi * e / model.N)
    worst = float(np.abs(to_complex(model.twiddle(e, False)) - exact).max())
    check("forward twiddles within 1.5 LSB", worst <= 1.5, f"(worst {worst:.2f})")
    worst = float(np.abs(to_complex(model.twiddle(e, True)) - np.conj(exact)).max())
    check("inverse twiddles within 1.5 LSB", worst <= 1.5, f"(worst {worst:.2f})")
    check("twiddles fit 12 bits", int(np.abs(model.twiddle(e, False)).max()) <= 2047)

    check("rho is a permutation", sorted(model.RHO.tolist()) == list(range(model.N)))


def check_pn():
    names = ("PN420", "PN595", "PN945")
    for mode, period in enumerate((255, 1023, 511)):
        state = 1
        steps = 0
        while True:
            _, state = model.pn_step(state, mode)
            steps += 1
            if state == 1 or steps > 2000:
                break
        check(f"{names[mode]} period {period}", steps == period, f"(got {steps})")

        # Start from the appendix's first symbols and compare its bytes
        expected = gen_cases.appendix_symbols(mode)
        start = sum(bit << i for i, bit in enumerate(expected[:model.PN_BITS[mode]]))
        got = model.pn_bits(start, mode, len(expected)).tolist()
        wrong = [i for i in range(len(expected)) if got[i] != expected[i]]
        detail = f"(first wrong symbol {wrong[0]} of {len(expected)})" if wrong else f"({len(expected)} symbols)"
        check(f"{names[mode]} generator gives the appendix's header {gen_cases.HEADER_START[mode]}", not wrong, detail)

        # Compare the whole header with the generator of the standard's polynomial
        header = gen_cases.HEADERS[mode]
        got = model.pn_bits(start, mode, len(header))
        check(f"{names[mode]} generator repeats the polynomial's whole header",
              np.array_equal(got, header), f"({int((got != header).sum())} of {len(header)} symbols differ)")

        # Step back from every state
        states = range(1 << model.PN_BITS[mode])
        broken = [s for s in states if model.pn_back(model.pn_step(s, mode)[1], mode) != s]
        check(f"{names[mode]} step back inverts a step", not broken, f"({len(broken)} states fail)")


def check_amplitudes():
    # Hold the table to A = floor(32 * sqrt(k * Pb / 2) + 0.5)
    body_power = (128, 160, 180)
    header_factor = (2, 1, 2)
    for qam, power in enumerate(body_power):
        points = gen_cases.qam_points(qam)
        mean = float((points ** 2).sum(axis=1).mean()) * model.QAM_GAIN[qam] ** 2
        check(f"QAM {qam} body power {power}", mean == power, f"(constellation gives {mean:g})")
    for mode, factor in enumerate(header_factor):
        for qam, power in enumerate(body_power):
            word = math.floor(32 * math.sqrt(factor * power / 2) + 0.5)
            table = model.PN_AMPLITUDE[mode][qam]
            ratio = 2 * (table / 32) ** 2 / (factor * power)
            check(f"header amplitude, PN mode {mode} QAM {qam}", table == word and abs(ratio - 1) < 0.003,
                  f"(table {table}, formula {word}, power ratio {ratio:.4f})")


def check_transforms(rng):
    # Compare with numpy on random input
    x = rng.integers(-1200, 1200, size=(model.N, 2))
    spectrum = to_complex(model.forward_transform(x))[model.RHO]
    error, scale = relative_error(spectrum, np.fft.fft(to_complex(x)))
    check("forward against numpy.fft", error < 4e-3 and abs(scale * 64 - 1) < 2e-3,
          f"(error {error:.2e}, gain {abs(scale) * 64:.5f} of 1/64)")

    y = rng.integers(-1200, 1200, size=(model.N, 2))
    time_values = to_complex(model.inverse_transform(y))
    error, scale = relative_error(time_values, np.fft.ifft(to_complex(y)[model.RHO]))
    check("inverse against numpy.fft.ifft", error < 4e-3 and abs(scale * 64 / model.N - 1) < 2e-3,
          f"(error {error:.2e}, gain {abs(scale) * 64 / model.N:.5f} of N/64)")

    back = to_complex(model.inverse_transform(model.forward_transform(x)))
    error, _ = relative_error(back, to_complex(x))
    check("inverse undoes forward", error < 6e-3, f"(error {error:.2e})")

    # Find each tone at its point
    misplaced = []
    for k in list(range(0, model.N, 97)) + [1, 4, 12, 36, 108, 540, 3779]:
        tone = 300 * np.exp(2j * np.pi * k * np.arange(model.N) / model.N)
        x = np.stack((np.floor(tone.real + 0.5), np.floor(tone.imag + 0.5)), axis=-1)
        peak = int(np.argmax(model.power(model.forward_transform(x))))
        if peak != model.rho(k):
            misplaced.append((k, peak))
    check("bin K found at point rho(K)", not misplaced, f"{misplaced[:3]}")

    # Split into the two work sets
    a = rng.integers(-600, 600, size=(model.N, 2))
    b = rng.integers(-600, 600, size=(model.N, 2))
    check("inverse of A + B", np.array_equal(model.inverse_transform(a, b), model.inverse_transform(a + b)))


def check_tail(rng):
    # Take a noiseless 32-QAM frame and compare the corrected body with a cyclic convolution
    mode = 2
    qam = 2
    state = 0x15
    taps = rng.integers(-300, 300, size=(2, 128, 2))
    body = model.level_symbols(gen_cases.random_body(rng, qam), qam)
    pc = model.pn_bits(state, mode, model.HEAD)
    pn = model.pn_bits(state ^ 0x3, mode, model.HEAD + 1)
    amplitude = model.PN_AMPLITUDE[mode][qam]

    # Carry every symbol times 32, so that the header symbols are integers
    stream = np.concatenate((amplitude * model.pn_symbols(pc), 32 * body, amplitude * model.pn_symbols(pn)))
    config = {"pn_mode": mode, "qam": qam, "pn_tail": state, "pn_next": state ^ 0x3}

    worst = 0
    samples = []
    for antenna in range(2):
        h = taps[antenna]
        r = np.zeros((model.SAMPLES, 2), dtype=np.int64)
        for n in range(model.SAMPLES):
            r[n] = model.rnd(model.cmul(h, stream[model.HEAD + n - np.arange(128)]).sum(axis=0), 9)
        samples.append(r)
    hr, e1 = model.prepare(config, samples, taps)
    for antenna in range(2):
        h = taps[antenna]
        head = model.corrected_head(hr[antenna], e1[antenna])
        cyclic = [model.cmul(h, body[(n - np.arange(128)) % model.BODY]).sum(axis=0) / 16.0
                  for n in range(model.HEAD)]
        worst = max(worst, float(np.abs(head - np.array(cyclic)).max()))

        decisions = body[model.TAIL_START:]
        er = model.regenerated_echo(h, decisions)
        check(f"regenerated echo equals first echo, antenna {antenna}",
              float(np.abs(er - e1[antenna]).max()) <= 1.0)
    # Allow the four roundings in the head and trailing samples and in both header echoes
    check("corrected head is cyclic within 2 LSB", worst < 2.0, f"(worst {worst:.2f})")


def check_weights(rng):
    # Equalize a noiseless two-tap channel and expect y near 32 v
    h = np.zeros((2, 2, 2), dtype=np.int64)
    h[0] = [[700, 100], [-200, 150]]
    h[1] = [[500, -300], [100, 250]]
    spectra = []
    for antenna in range(2):
        values = np.fft.fft(to_complex(h[antenna]), model.N) / 4
        spectra.append(np.stack((np.floor(values.real + 0.5), np.floor(values.imag + 0.5)), axis=-1))
    h0 = model.points_from_bins(spectra[0])
    h1 = model.points_from_bins(spectra[1])
    wt0, wt1, ib = model.weights(h0, h1, 40, 60)

    v = 4 * (2 * rng.integers(-1, 3, size=(model.BODY, 2)) - 1)
    outputs = []
    for antenna, wt in ((0, wt0), (1, wt1)):
        r = np.zeros((model.BODY, 2), dtype=np.int64)
        for n in range(model.BODY):
            r[n] = model.rnd(model.cmul(h[antenna], v[(n - np.arange(2)) % model.BODY]).sum(axis=0), 4)
        outputs.append(model.forward_transform(r, wt))
    y = model.soft_symbols(model.inverse_transform(outputs[0], outputs[1]), ib)
    error = float(np.sqrt(((y - 32 * v) ** 2).sum() / ((32 * v) ** 2).sum()))
    check("weights give y near 32 v", error < 0.06, f"(relative error {error:.3f}, ib {ib})")
    levels = model.slice_symbols(y, 1)
    check("16-QAM decisions of a noiseless frame", np.array_equal(model.level_symbols(levels, 1), v))


def check_schedule():
    for lanes, cycles in ((4, 5673), (3, 7560)):
        for inverse in (False, True):
            plan = model.issue_schedule(lanes, inverse)
            stalls = sum(1 for _, issued, _ in plan if not issued)
            check(f"schedule LANES={lanes} {'IV' if inverse else 'F'}",
                  len(plan) == cycles and stalls == 0, f"({len(plan)} cycles, {stalls} stalls)")

            # Count every point read once a stage
            reads = {}
            for stage, issued, points in plan:
                reads.setdefault(stage, []).extend(points)
            complete = all(sorted(points) == list(range(model.N)) for points in reads.values())
            check(f"schedule LANES={lanes} reads each point once a stage", complete)

    # Reverse every other stage's enumeration, which must stall at the boundaries
    saved = model.butterfly_bases

    def reversed_even(stage, lanes):
        bases = saved(stage, lanes)
        return bases[::-1] if stage % 2 == 0 else bases

    model.butterfly_bases = reversed_even
    try:
        plan = model.issue_schedule(4, False)
    finally:
        model.butterfly_bases = saved
    stalls = sum(1 for _, issued, _ in plan if not issued)
    check("in-flight comparison stalls a reversed enumeration", stalls > 0, f"({stalls} stalls)")


def main():
    rng = np.random.default_rng(945)
    print("checking tables")
    check_tables()
    print("checking PN generators and header amplitudes")
    check_pn()
    check_amplitudes()
    print("checking transforms")
    check_transforms(rng)
    print("checking tail removal")
    check_tail(rng)
    print("checking weights")
    check_weights(rng)
    print("checking issue schedule")
    check_schedule()
    if FAILURES:
        print(f"MODEL CHECK FAIL: {len(FAILURES)} failed")
        sys.exit(1)
    print("MODEL CHECK PASS")


if __name__ == "__main__":
    main()
