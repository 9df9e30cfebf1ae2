#!/usr/bin/env python3
# Medano-FDE test vector generator
#
# Every case is a folder tests/cases/CASE with five files. All .mem files are
# read with $readmemh. Their first line is a comment naming this generator, and
# word 0 is the number of words that follow, so the arrays are indexed from 1.
#
#   smp.mem     13 hex digits a word, {type[3:0], data[47:0]}, the sample link
#   chn.mem     13 hex digits a word, {2'b00, type[1:0], data[47:0]}, the
#               channel link
#   exp.mem     7 hex digits a word, {3'b000, status, data[23:0]}, the south
#               link: the reset packet (code 2) that follows the initial reset,
#               then every frame's 3,780 symbol words and status packet, or the
#               status packet of an aborted frame
#   frames.mem  8 hex digits a word, three words a frame: the index of the
#               frame's first word in smp.mem, in chn.mem and in exp.mem
#   trace.txt   the issue and stall lines of every transform of the case, in
#               order, after one comment line starting with #. Every line has
#               four lane fields, and a lane that is idle, stalled or absent
#               (lane 3 at LANES=3) shows -
#
# Both links offer their words back to back. The order of exp.mem is the one
# the block produces with the south always ready: an abort found on the sample
# link (configuration or sample error) is reported before the output of the
# frame still in process, because the loader takes the next configuration word
# when that frame releases the input store. Channel errors sit late in their
# burst (after 3,700 bins), so their packets follow the previous frame's output.
# A frame that is aborted on its sample link sends no channel burst and gets
# the chn.mem index of the next burst. A descriptor error is placed where no
# frame is in process.
#
# Each good frame has its own channel of L taps: the main path at tap 0 and two
# to five echoes, the last at tap L - 1, scaled for a received rms near 600.
# Noise is added at the SNR that the case gives for antenna 0, and 2 dB lower at
# antenna 1. The header symbols follow one PN sequence per mode from frame to
# frame. --lanes sets the pass count of the PN420 workload frames and the trace.
#
# Cases:
#   workload   three PN420 frames then two PN945 frames, different settings;
#              the first one brings both measured pairs to steady state
#   modes      each PN mode, each constellation, pass counts 1, 3 and 4; the first
#              frame's samples are a full-scale periodic pattern that saturates
#              the transform in every lane
#   malformed  well-formed frames between frames with each error
#   single     one frame, for the reset and back-pressure runs
#
# --revision B writes revision B's expected outputs, into tests/cases/revb by
# default, where a frame may end after a pass whose tail-change energy is below
# 2**exit_exp. Each case keeps its own seed there, so a case does not change
# with the list it is written in. workload and modes are the revision A frames;
# the workload holds exit_exp at 0 so that no frame ends early and both figures
# time full frames. exit holds the early-exit frames, several of them built
# without noise so that the first pass's energy is an exact value.

import argparse
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import medano_model as model

GENERATOR = "model/gen_cases.py"

SMP_CONFIG = 1
SMP_BODY = 2
SMP_TRAIL = 3
SMP_END = 4
CHN_DESC = 0
CHN_TAP = 1
CHN_BIN = 2
CHN_NOISE = 3

TARGET_RMS = 600.0
LATE_BINS = 3700

# Revision whose rules the expected outputs follow, set by --revision
REVISION = "A"


# Channel and noise

def symbol_energy(qam):
    levels = qam_points(qam)
    return float(np.mean((levels ** 2).sum(axis=1))) * model.QAM_GAIN[qam] ** 2


def qam_points(qam):
    top = model.QAM_MAX_LEVEL[qam]
    axis = np.arange(-top, top + 1, 2)
    points = [(i, q) for i in axis for q in axis if not (abs(i) == 5 and abs(q) == 5)]
    return np.array(points, dtype=np.int64)


def random_body(rng, qam):
    points = qam_points(qam)
    levels = points[rng.integers(0, len(points), size=model.BODY)]
    return levels


def make_taps(rng, length, energy):
    # Place the main path at tap 0 and the last echo at tap L - 1
    delays = [0]
    if length > 1:
        count = min(length - 1, int(rng.integers(2, 6)))
        inner = rng.choice(np.arange(1, length - 1), size=count - 1, replace=False) if length > 2 else []
        delays += sorted(int(d) for d in inner) + [length - 1]
    gains_db = [0.0] + list(rng.uniform(-18.0, -4.0, size=len(delays) - 1))

    norm = TARGET_RMS * 16.0 / math.sqrt(energy)
    taps = []
    for antenna in range(2):
        h = np.zeros(length, dtype=complex)
        for delay, gain_db in zip(delays, gains_db):
            spread = gain_db + rng.uniform(-3.0, 3.0) if delay else 0.0
            h[delay] += 10 ** (spread / 20) * np.exp(2j * np.pi * rng.uniform())
        h *= norm / np.linalg.norm(h)
        parts = np.stack((np.floor(h.real + 0.5), np.floor(h.imag + 0.5)), axis=-1)
        taps.append(model.sat(parts, 12))
    return np.array(taps, dtype=np.int64)


def spectrum(taps):
    h = taps[:, 0] + 1j * taps[:, 1]
    values = np.fft.fft(h, model.N) / 4
    parts = np.stack((np.floor(values.real + 0.5), np.floor(values.imag + 0.5)), axis=-1)
    return model.sat(parts, 12)


def convolve(taps, symbols):
    real = np.convolve(symbols[:, 0], taps[:, 0]) - np.convolve(symbols[:, 1], taps[:, 1])
    imag = np.convolve(symbols[:, 0], taps[:, 1]) + np.convolve(symbols[:, 1], taps[:, 0])
    return np.stack((real, imag), axis=-1)


def receive(rng, taps, transmitted, energy, snr_db):
    # Received sample n sees transmitted[HEAD + n - l]
    exact = convolve(taps, transmitted)[model.HEAD:model.HEAD + model.SAMPLES]
    clean = model.rnd(exact, 4)
    tap_power = float(model.power(taps).sum())
    sigma2 = energy * tap_power / 256.0 / 10 ** (snr_db / 10)
    noise = rng.normal(0.0, math.sqrt(sigma2 / 2), size=clean.shape)
    r = model.sat(clean + np.floor(noise + 0.5).astype(np.int64), 12)
    v = max(1, int(round(16.0 * sigma2 / energy)))
    return r, v, sigma2


# Frames

def pn_header(position, mode):
    length = model.PN_LENGTH[mode]
    start = position[mode]
    position[mode] = model.pn_advance(start, mode, length)
    tail = model.pn_advance(start, mode, length - model.HEAD)
    return tail, position[mode]


def make_frame(rng, settings, position):
    mode = settings["pn_mode"]
    qam = settings["qam"]
    pn_tail, pn_next = pn_header(position, mode)
    exit_exp = int(rng.integers(0, 32))
    config = {
        "frame": settings["frame"],
        "pn_mode": mode,
        "passes": settings["passes"],
        "qam": qam,
        "exit_exp": settings.get("exit_exp", exit_exp),
        "pn_tail": pn_tail,
        "pn_next": pn_next,
    }

    # Transmit the header end, the body and the next header start
    energy = symbol_energy(qam)
    levels = random_body(rng, qam)
    transmitted = np.concatenate((
        model.pn_symbols(model.pn_bits(pn_tail, mode, model.HEAD)),
        model.level_symbols(levels, qam),
        model.pn_symbols(model.pn_bits(pn_next, mode, model.TRAIL)),
    ))

    taps = make_taps(rng, settings["taps"], energy)
    samples = []
    noise = []
    snr_db = settings["snr_db"]
    for antenna in range(2):
        r, v, _ = receive(rng, taps[antenna], transmitted, energy, snr_db - 2.0 * antenna)
        samples.append(r)
        noise.append(v)

    # Replace the samples by a full-scale pattern of period 28, whose few strong
    # lines drive every lane's butterfly and multiplier into negative saturation
    for antenna, seed in enumerate(settings.get("overdrive", ())):
        pattern = np.random.default_rng(seed).choice([-2047, 2047], size=(28, 2))
        samples[antenna] = np.tile(pattern, (model.SAMPLES // 28 + 1, 1))[:model.SAMPLES]
    return {
        "config": config,
        "samples": np.array(samples),
        "taps": taps,
        "spectra": np.array([spectrum(taps[a]) for a in range(2)]),
        "noise": noise,
        "levels": levels,
        "settings": settings,
    }


def sample_words(frame):
    config = frame["config"]
    samples = frame["samples"]
    words = [(SMP_CONFIG, model.config_word(**config))]
    for n in range(model.SAMPLES):
        kind = SMP_BODY if n < model.BODY else SMP_TRAIL
        words.append((kind, model.pack_pair(samples[0][n], samples[1][n], 12)))
    words.append((SMP_END, 0))
    return words


def channel_words(frame):
    taps = frame["taps"]
    spectra = frame["spectra"]
    words = [(CHN_DESC, model.descriptor_word(frame["config"]["frame"], len(taps[0])))]
    for l in range(len(taps[0])):
        words.append((CHN_TAP, model.pack_pair(taps[0][l], taps[1][l], 12)))
    for k in range(model.N):
        words.append((CHN_BIN, model.pack_pair(spectra[0][k], spectra[1][k], 12)))
    words.append((CHN_NOISE, model.noise_word(*frame["noise"])))
    return words


def packet_words(packet):
    return [(1, word) for word in packet]


def abort_packet(frame_number):
    return packet_words(model.status_packet(model.STATUS_ABORT, frame_number))


# Case assembly

def new_case():
    return {
        "revision": REVISION,
        "smp": [],
        "chn": [],
        "exp": packet_words(model.status_packet(model.STATUS_RESET)),
        "frames": [],
        "kinds": [],
        "pending": None,
        "summary": [],
        "notes": [],
    }


def open_frame(case, smp, chn):
    entry = [len(case["smp"]) + 1, len(case["chn"]) + 1, 0]
    case["smp"] += smp
    case["chn"] += chn
    case["frames"].append(entry)
    return entry


def flush_pending(case):
    if case["pending"] is not None:
        entry, words = case["pending"]
        entry[2] = len(case["exp"]) + 1
        case["exp"] += words
        case["pending"] = None


def emit(case, entry, words):
    entry[2] = len(case["exp"]) + 1
    case["exp"] += words


def add_good(case, frame, smp=None, chn=None):
    result = model.run_frame(frame["config"], frame["samples"], frame["taps"],
                             frame["spectra"], frame["noise"], revision=case["revision"])
    words = [(0, word) for word in result["symbols"]] + packet_words(result["status"])
    entry = open_frame(case, sample_words(frame) if smp is None else smp,
                       channel_words(frame) if chn is None else chn)
    flush_pending(case)
    case["pending"] = (entry, words)
    case["kinds"] += result["kinds"]

    # Count decision errors against the transmitted body
    levels = model.slice_symbols(result["y"], frame["config"]["qam"])
    errors = int(np.any(levels != frame["levels"], axis=1).sum())
    case["summary"].append((frame["config"]["frame"], errors, result["energies"], result["ib"]))
    return result


def add_sample_abort(case, frame_number, smp):
    entry = open_frame(case, smp, [])
    emit(case, entry, abort_packet(frame_number))


def add_channel_abort(case, frame_number, smp, chn):
    entry = open_frame(case, smp, chn)
    flush_pending(case)
    emit(case, entry, abort_packet(frame_number))


def close_case(case):
    flush_pending(case)


# Settings

def settings(frame, pn_mode, qam, passes, taps, snr_db):
    return {"frame": frame, "pn_mode": pn_mode, "qam": qam, "passes": passes,
            "taps": taps, "snr_db": snr_db}


def pn420_passes(lanes):
    return 2 if lanes == 4 else 1


def workload_plan(lanes):
    passes = pn420_passes(lanes)
    return [
        settings(9, 0, 2, passes, 24, 24.0),
        settings(10, 0, 0, passes, 40, 12.0),
        settings(11, 0, 1, passes, 128, 20.0),
        settings(12, 2, 2, 2, 90, 25.0),
        settings(13, 2, 1, 2, 70, 18.0),
    ]


def workload_case(rng, lanes, position):
    case = new_case()
    for entry in workload_plan(lanes):
        add_good(case, make_frame(rng, entry, position))
    close_case(case)
    return case


def modes_case(rng, lanes, position):
    case = new_case()
    plan = [
        dict(settings(20, 1, 0, 1, 60, 10.0), overdrive=(328, 1019)),
        settings(21, 2, 1, 3, 100, 20.0),
        settings(22, 0, 2, 4, 128, 26.0),
    ]
    for entry in plan:
        add_good(case, make_frame(rng, entry, position))
    close_case(case)
    return case


def single_case(rng, lanes, position):
    case = new_case()
    add_good(case, make_frame(rng, settings(30, 0, 1, 1, 50, 22.0), position))
    close_case(case)
    return case


def short_frame(config, body_words, last=None):
    words = [(SMP_CONFIG, model.config_word(**config))]
    words += [(SMP_BODY, 0x123456789AB) for _ in range(body_words)]
    if last is not None:
        words.append(last)
    return words


def malformed_case(rng, lanes, position):
    case = new_case()

    def frame(number, pn_mode=0, qam=1, taps=64, snr_db=20.0):
        return make_frame(rng, settings(number, pn_mode, qam, 1, taps, snr_db), position)

    # Descriptor errors, first in the case so that no frame is in process
    bad = frame(40)
    descriptor = [(CHN_DESC, model.descriptor_word(41, 64))]
    add_channel_abort(case, 40, sample_words(bad), descriptor)
    for number, taps in ((42, 0), (43, 129)):
        bad = frame(number)
        descriptor = [(CHN_DESC, model.descriptor_word(number, taps))]
        add_channel_abort(case, number, sample_words(bad), descriptor)

    add_good(case, frame(44, pn_mode=1, qam=0, taps=33, snr_db=12.0))

    # Malformed configuration fields
    base = frame(45)["config"]
    for number, change in ((45, {"pn_mode": 3}), (46, {"passes": 0}),
                           (47, {"passes": 5}), (48, {"qam": 3})):
        config = dict(base, frame=number, **change)
        add_sample_abort(case, number, short_frame(config, 4))

    # Sample link errors
    config = dict(base, frame=49)
    add_sample_abort(case, 49, short_frame(config, 200, (9, 0x0)))
    config = dict(base, frame=50)
    add_sample_abort(case, 50, short_frame(config, 300, (SMP_END, 0)))

    # Configuration word in the middle of a frame
    config = dict(base, frame=51)
    add_sample_abort(case, 51, short_frame(config, 250))
    add_good(case, frame(52, pn_mode=2, qam=2, taps=100, snr_db=24.0))

    # Channel errors late in the burst
    bad = frame(53)
    chn = channel_words(bad)
    chn = chn[:1 + 64 + LATE_BINS] + [chn[-1]]
    add_channel_abort(case, 53, sample_words(bad), chn)

    bad = frame(54)
    bad["noise"][1] = 0
    add_channel_abort(case, 54, sample_words(bad), channel_words(bad))

    bad = frame(55)
    chn = channel_words(bad)
    chn = chn[:1 + 64 + LATE_BINS] + [(CHN_TAP, chn[1][1])] + chn[1 + 64 + LATE_BINS:]
    add_channel_abort(case, 55, sample_words(bad), chn)

    # Descriptor in the middle of a burst
    bad = frame(56)
    good = frame(57, pn_mode=0, qam=0, taps=128, snr_db=14.0)
    chn = channel_words(bad)[:1 + 64 + LATE_BINS] + channel_words(good)
    add_channel_abort(case, 56, sample_words(bad), chn[:1 + 64 + LATE_BINS])
    add_good(case, good, chn=chn[1 + 64 + LATE_BINS:])

    close_case(case)
    return case


CASES = {
    "workload": workload_case,
    "modes": modes_case,
    "malformed": malformed_case,
    "single": single_case,
}


# Revision B frames

def transmitted_symbols(frame):
    config = frame["config"]
    mode = config["pn_mode"]
    return np.concatenate((
        model.pn_symbols(model.pn_bits(config["pn_tail"], mode, model.HEAD)),
        model.level_symbols(frame["levels"], config["qam"]),
        model.pn_symbols(model.pn_bits(config["pn_next"], mode, model.TRAIL)),
    ))


def rebuild(frame, taps):
    # Receive the same symbols through new taps, without noise
    symbols = transmitted_symbols(frame)
    samples = []
    for antenna in range(2):
        exact = convolve(taps[antenna], symbols)[model.HEAD:model.HEAD + model.SAMPLES]
        samples.append(model.sat(model.rnd(exact, 4), 12))
    frame["taps"] = np.array(taps, dtype=np.int64)
    frame["samples"] = np.array(samples)
    frame["spectra"] = np.array([spectrum(taps[a]) for a in range(2)])
    return frame


# Even taps turn every header product into a multiple of 16, so that the
# rounding of a trailing sample splits exactly into header and body parts. The
# first-pass echo then equals the regenerated one once the tail decisions are
# right, and the first pass's energy is 0.
def clean_frame(rng, settings, position):
    frame = make_frame(rng, settings, position)

    # Scale the taps by 0.75, which keeps the trailing samples clear of clipping, and make them even
    taps = np.clip(2 * np.floor(0.75 * frame["taps"] / 2 + 0.5), -2048, 2046).astype(np.int64)
    rebuild(frame, taps)
    trailing = frame["samples"][:, model.BODY:model.BODY + model.HEAD]
    if np.abs(trailing).max() >= 2047:
        raise ValueError(f"frame {settings['frame']}: a trailing sample clips")
    return frame


# Spread the change thinly over the trailing samples. The corrected head carries
# it into the first pass, and concentrated it moves tail decisions, which sit
# next to the head in the circular transform.
def add_energy(frame, target):
    # Raise the first pass's energy by exactly target, one trailing sample part at a time
    remaining = target
    largest = math.isqrt(target // 400) + 1
    for n in range(model.HEAD - 1, -1, -1):
        for antenna in range(2):
            for part in range(2):
                if remaining == 0:
                    return frame
                step = min(largest, math.isqrt(remaining))
                if (n + antenna + part) % 2:
                    step = -step
                value = int(frame["samples"][antenna, model.BODY + n, part])
                if abs(value + step) > 2047:
                    step = -step
                frame["samples"][antenna, model.BODY + n, part] = value + step
                remaining -= step * step
    if remaining:
        raise ValueError(f"energy {target} does not fit the trailing samples")
    return frame


def saturated_frame(rng, settings, position):
    # Full-scale taps clip every received sample, so the echoes differ by far more than 2**32 allows
    frame = make_frame(rng, settings, position)
    taps = rng.integers(-2047, 2048, size=(2, settings["taps"], 2))
    return rebuild(frame, taps)


def threshold_settings(frame, pn_mode, qam, passes, taps, snr_db, exit_exp):
    return dict(settings(frame, pn_mode, qam, passes, taps, snr_db), exit_exp=exit_exp)


def exit_case(rng, lanes, position):
    case = new_case()

    # Frame, how it is built, first-pass energy wanted, passes expected
    plan = [
        (threshold_settings(60, 0, 1, 2, 48, 24.0, 31), "natural", None, 1),
        (threshold_settings(61, 1, 0, 3, 64, 30.0, 20), "clean", 1 << 20, 2),
        (threshold_settings(62, 2, 2, 2, 40, 30.0, 0), "clean", 0, 1),
        (threshold_settings(63, 0, 1, 4, 128, 30.0, 12), "clean", (1 << 12) - 1, 1),
        (threshold_settings(64, 1, 0, 2, 20, 30.0, 0), "clean", 1, 2),
        (threshold_settings(65, 2, 2, 2, 128, 20.0, 31), "saturated", (1 << 32) - 1, 2),
    ]
    frames = []
    for entry, build, energy, passes in plan:
        if build == "natural":
            frame = make_frame(rng, entry, position)
        elif build == "saturated":
            frame = saturated_frame(rng, entry, position)
        else:
            frame = add_energy(clean_frame(rng, entry, position), energy)
        result = add_good(case, frame)
        first = result["energies"][0]
        if (energy is not None and first != energy) or result["passes_run"] != passes:
            raise ValueError(f"frame {entry['frame']}: first-pass energy {first} and {result['passes_run']} "
                             f"passes, planned {energy} and {passes}")
        frames.append(frame)

    # Show which frames a neighbour's threshold would end at another pass
    for index, frame in enumerate(frames):
        config = frame["config"]
        own = case["summary"][index][2]
        for other in (index - 1, index + 1):
            if 0 <= other < len(frames):
                changed = dict(config, exit_exp=frames[other]["config"]["exit_exp"])
                result = model.run_frame(changed, frame["samples"], frame["taps"], frame["spectra"],
                                         frame["noise"], revision="B")
                if result["passes_run"] != len(own):
                    case["notes"].append(f"frame {config['frame']} would run {result['passes_run']} passes "
                                         f"with frame {frames[other]['config']['frame']}'s exit_exp")
    close_case(case)
    return case


def revb_workload_case(rng, lanes, position):
    case = new_case()
    for entry in workload_plan(lanes):
        result = add_good(case, make_frame(rng, dict(entry, exit_exp=0), position))
        if result["passes_run"] != entry["passes"]:
            raise ValueError(f"workload frame {entry['frame']} ends early")
    close_case(case)
    return case


# Revision B cases and the seed offset of each
REVB_CASES = {
    "workload": (revb_workload_case, 0),
    "modes": (modes_case, 0),
    "malformed": (malformed_case, 2),
    "single": (single_case, 3),
    "exit": (exit_case, 4),
}
REVB_DEFAULT = ["workload", "modes", "exit"]


# Writers

def write_mem(path, words, digits, note):
    with open(path, "w") as out:
        out.write(f"// Generated by {GENERATOR}, {note}\n")
        out.write(f"{len(words):0{digits}x}\n")
        for word in words:
            out.write(f"{word:0{digits}x}\n")


def write_case(root, name, case, lanes):
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    note = f"case {name}, LANES={lanes}"
    if case["revision"] != "A":
        note += f", revision {case['revision']}"
    write_mem(os.path.join(folder, "smp.mem"), [(t << 48) | d for t, d in case["smp"]], 13, note)
    write_mem(os.path.join(folder, "chn.mem"), [(t << 48) | d for t, d in case["chn"]], 13, note)
    write_mem(os.path.join(folder, "exp.mem"), [(s << 24) | d for s, d in case["exp"]], 7, note)
    indices = [index for entry in case["frames"] for index in entry]
    write_mem(os.path.join(folder, "frames.mem"), indices, 8, note)

    with open(os.path.join(folder, "trace.txt"), "w") as out:
        out.write(f"# Generated by {GENERATOR}, {note}\n")
        for index, kind in enumerate(case["kinds"]):
            out.write("\n".join(model.trace_lines(index, kind, lanes)) + "\n")


def main():
    global REVISION
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=4, choices=(3, 4))
    parser.add_argument("--revision", default="A", choices=model.REVISIONS)
    parser.add_argument("--out")
    parser.add_argument("--seed", type=int, default=3780)
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    REVISION = args.revision
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    if REVISION == "B":
        out = args.out or os.path.join(root, "revb")
        names = args.cases or REVB_DEFAULT
        unknown = [name for name in names if name not in REVB_CASES]
    else:
        out = args.out or root
        names = args.cases or list(CASES)
        unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"no revision {REVISION} case {', '.join(unknown)}")

    for index, name in enumerate(names):
        started = time.time()
        if REVISION == "B":
            builder, offset = REVB_CASES[name]
        else:
            builder, offset = CASES[name], index
        rng = np.random.default_rng(args.seed + offset)
        position = {0: 0x01, 1: 0x001, 2: 0x001}
        case = builder(rng, args.lanes, position)
        write_case(out, name, case, args.lanes)
        good = ", ".join(f"frame {f}: {e} errors, E {energies}" for f, e, energies, _ in case["summary"])
        print(f"{name}: {len(case['frames'])} frames, {len(case['smp'])} sample words, "
              f"{len(case['chn'])} channel words, {len(case['exp'])} output words, "
              f"{len(case['kinds'])} transforms, {time.time() - started:.1f} s")
        print(f"  {good}")
        for note in case["notes"]:
            print(f"  {note}")


if __name__ == "__main__":
    main()
