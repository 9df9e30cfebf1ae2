#!/usr/bin/env python3
# Medano-FDE decision error rate check

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import medano_model as model

# Constellation, SNR in dB at antenna 0 (antenna 1 is 2 dB lower), tap count,
# allowed MER loss in dB
POINTS = ((0, 8.0, 100, 0.25), (1, 15.0, 100, 0.25), (2, 20.0, 100, 0.25), (2, 35.0, 128, 0.5))
PASSES = 2
SER_FACTOR = 1.25
SER_SLACK = 2e-4
WEIGHT_ERROR_DB = -40.0


# Floating-point reference

def complex_of(values):
    values = np.asarray(values, dtype=float)
    return values[..., 0] + 1j * values[..., 1]


def echo_float(h, symbols, preceding):
    n = np.arange(model.HEAD)[:, None]
    l = np.arange(len(h))[None, :]
    if preceding:
        used = l > n
        index = np.where(used, model.HEAD + n - l, 0)
    else:
        used = l <= n
        index = np.where(used, n - l, 0)
    return (h[None, :] * symbols[index] * used).sum(axis=1) / 16.0


def reference_frame(frame, sigma2):
    config = frame["config"]
    mode = config["pn_mode"]
    qam = config["qam"]
    energy = gen_cases.symbol_energy(qam)
    amplitude = gen_cases.header_amplitude(mode, qam)
    pc = amplitude * complex_of(model.pn_symbols(model.pn_bits(config["pn_tail"], mode, model.HEAD)))
    pn = amplitude * complex_of(model.pn_symbols(model.pn_bits(config["pn_next"], mode, model.HEAD)))
    taps = [complex_of(frame["taps"][a]) for a in range(2)]
    samples = [complex_of(frame["samples"][a]) for a in range(2)]

    # Remove the header echo and take the first echo from the trailing samples
    hr = [samples[a][:model.HEAD] - echo_float(taps[a], pc, True) for a in range(2)]
    echo = [samples[a][model.BODY:model.BODY + model.HEAD] - echo_float(taps[a], pn, False)
            for a in range(2)]

    # Form unbiased MMSE weights from the exact channel
    spectra = [np.fft.fft(taps[a], model.N) / 16.0 for a in range(2)]
    gain = sum(np.abs(spectra[a]) ** 2 / sigma2[a] for a in range(2))
    weight = [np.conj(spectra[a]) / sigma2[a] / (gain + 1.0 / energy) for a in range(2)]
    bias = float(np.mean(gain / (gain + 1.0 / energy)))

    for _ in range(config["passes"]):
        combined = 0
        for a in range(2):
            x = samples[a][:model.BODY].copy()
            x[:model.HEAD] = hr[a] + echo[a]
            combined = combined + weight[a] * np.fft.fft(x)
        y = 32.0 * np.fft.ifft(combined) / bias
        parts = np.floor(np.stack((y.real, y.imag), axis=-1)).astype(np.int64)
        levels = model.slice_symbols(parts, qam)
        decisions = complex_of(model.level_symbols(levels[model.TAIL_START:], qam))
        echo = [echo_float(taps[a], decisions, True) for a in range(2)]
    return y, levels


# One point of the curve

def mer_db(y, ideal):
    ideal = np.asarray(ideal, dtype=float)
    error = np.asarray(y, dtype=float) - ideal
    return 10 * math.log10((np.abs(ideal) ** 2).sum() / (np.abs(error) ** 2).sum())


def run_point(rng, qam, snr_db, taps, frames):
    totals = {"float": 0, "fixed": 0, "wide": 0}
    mer = {"float": [], "fixed": [], "wide": []}
    weight_error = []
    saturated = 0
    for index in range(frames):
        settings = gen_cases.settings(index, index % 3, qam, PASSES, taps, snr_db)
        frame = gen_cases.make_frame(rng, settings)
        sigma2 = [v * gen_cases.symbol_energy(qam) / 16.0 for v in frame["noise"]]
        ideal = 32 * model.level_symbols(frame["levels"], qam)

        y, levels = reference_frame(frame, sigma2)
        totals["float"] += int(np.any(levels != frame["levels"], axis=1).sum())
        mer["float"].append(mer_db(np.stack((y.real, y.imag), axis=-1), ideal))

        for name, bits in (("fixed", 12), ("wide", 16)):
            result = model.run_frame(frame["config"], frame["samples"], frame["taps"],
                                     frame["spectra"], frame["noise"], twiddle_bits=bits)
            levels = model.slice_symbols(result["y"], qam)
            totals[name] += int(np.any(levels != frame["levels"], axis=1).sum())
            mer[name].append(mer_db(result["y"], ideal))
            saturated += int((np.abs(result["y"]) == 2048).sum()) if name == "fixed" else 0

        # Compare the weights with their exact values
        h0 = model.points_from_bins(frame["spectra"][0])
        h1 = model.points_from_bins(frame["spectra"][1])
        iv0 = model.inverse_noise(frame["noise"][0])
        iv1 = model.inverse_noise(frame["noise"][1])
        _, _, _, _, wt0, wt1 = model.bin_weights(h0, h1, iv0, iv1)
        snr = sum(np.abs(complex_of(h)) ** 2 / v for h, v in ((h0, frame["noise"][0]), (h1, frame["noise"][1])))
        for h, v, wt in ((h0, frame["noise"][0], wt0), (h1, frame["noise"][1], wt1)):
            exact = np.conj(complex_of(h)) * 2.0 ** 18 / (v * (snr + 1))
            error = np.linalg.norm(complex_of(wt) - exact) / np.linalg.norm(exact)
            weight_error.append(20 * math.log10(error))
            saturated += int((np.abs(wt) == 32768).sum() + (wt == 32767).sum())
    symbols = frames * model.BODY
    rates = {name: count / symbols for name, count in totals.items()}
    averages = {name: float(np.mean(values)) for name, values in mer.items()}
    return rates, averages, max(weight_error), saturated, totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frames", type=int, default=12)
    parser.add_argument("--seed", type=int, default=9)
    args = parser.parse_args()

    names = ("4-QAM", "16-QAM", "32-QAM")
    rng = np.random.default_rng(args.seed)
    failed = False
    twiddles_keep = True
    weights_keep = True
    print(f"{args.frames} frames a point, {PASSES} passes, antenna 1 at 2 dB below antenna 0")
    print(f"{'point':>16} {'float SER':>10} {'fixed SER':>10} {'16-bit tw':>10} "
          f"{'float MER':>10} {'fixed MER':>10} {'16-bit tw':>10} {'loss dB':>8} {'weight dB':>9}")
    for qam, snr_db, taps, allowed_loss in POINTS:
        rates, mer, weight_error, saturated, totals = run_point(rng, qam, snr_db, taps, args.frames)
        loss = mer["float"] - mer["fixed"]
        twiddle_share = mer["wide"] - mer["fixed"]
        label = f"{names[qam]} {snr_db:.0f} dB"
        print(f"{label:>16} {rates['float']:10.2e} {rates['fixed']:10.2e} {rates['wide']:10.2e} "
              f"{mer['float']:10.2f} {mer['fixed']:10.2f} {mer['wide']:10.2f} {loss:8.2f} {weight_error:9.1f}")
        print(f"{'':>16} errors {totals['float']} / {totals['fixed']} / {totals['wide']}, "
              f"12-bit twiddles cost {twiddle_share:.3f} dB, {saturated} saturated words")

        # Hold the fixed-point rate to the stated factor of the reference
        if rates["fixed"] > SER_FACTOR * rates["float"] + SER_SLACK:
            print(f"  FAIL fixed-point rate above {SER_FACTOR} x reference + {SER_SLACK}")
            failed = True
        if loss > allowed_loss:
            print(f"  FAIL fixed-point MER loss above {allowed_loss} dB")
            failed = True

        # Judge the twiddle width and the weight scaling against the same loss
        if twiddle_share > allowed_loss / 2:
            twiddles_keep = False
        if loss > allowed_loss or saturated or weight_error > WEIGHT_ERROR_DB:
            weights_keep = False

    print(f"12-bit twiddles {'keep' if twiddles_keep else 'exceed'} the error budget")
    print(f"weight scaling {'keeps' if weights_keep else 'exceeds'} the error budget")
    if failed:
        print("SER CHECK FAIL")
        sys.exit(1)
    print("SER CHECK PASS")


if __name__ == "__main__":
    main()
