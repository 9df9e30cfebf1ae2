#!/usr/bin/env python3
# Medano-FDE test vector generator
#
# Every case is a folder tests/cases/CASE with five files, and a sixth where
# the bench checks decisions. All .mem files are read with $readmemh. Their
# first line is a comment naming this generator, and word 0 is the number of
# words that follow, so the arrays are indexed from 1.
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
#   sent.mem    4 hex digits a word, {lI[7:0], lQ[7:0]}, the levels sent in
#               the body of every frame that produces symbols, 3,780 words a
#               frame in the order of frames.mem. Only the headers case has it,
#               and every soft symbol of its frames must decide to these levels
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
# A frame that is aborted on its sample link, or whose burst is lost, sends no
# channel burst and gets the chn.mem index of the next burst. A burst whose
# samples are lost comes in chn.mem ahead of the next frame's burst and belongs
# to that frame's entry. A descriptor error is placed where no frame is in
# process.
#
# Each good frame has its own channel of L taps: the main path at tap 0 and two
# to five echoes, the last at tap L - 1, scaled for a received rms near 600.
# Noise is added at the SNR that the case gives for antenna 0, and 2 dB lower at
# antenna 1. Every frame is sent between two copies of the DTMB standard's
# phase-0 header of its PN mode, at twice the body's average power for PN420
# and PN945 and at the body's power for PN595, with the ideal amplitude rather
# than the block's rounded word. The headers come from the standard's
# polynomials, not from the model's taps, and the generator stops unless they
# begin with the bytes of the standard's appendix. --lanes sets the pass count
# of the PN420 workload frames and the trace.
#
# Cases:
#   workload   three PN420 frames then two PN945 frames, different settings;
#              the first one brings both measured pairs to steady state
#   modes      each PN mode, each constellation, pass counts 1, 3 and 4; the first
#              frame's samples are a full-scale periodic pattern that saturates
#              the transform in every lane
#   malformed  well-formed frames between frames with each error
#   single     one frame, for the reset and back-pressure runs
#   headers    PN595 4-QAM, PN420 32-QAM and PN945 16-QAM at 35 dB through 128
#              taps, one pass each, with sent.mem
#   pairing    frame 254, then the last 24 body words, the trailing words and
#              the end word of frame 0 without its configuration word, then
#              frame 1 behind the stale bursts 255 and 0, then frame 2 whose
#              burst is lost, so that burst 3 aborts it and opens frame 3, then
#              frame 4
#
# Each case keeps its own seed, so a case does not change with the list it is
# written in. --revision B writes revision B's expected outputs, into
# tests/cases/revb by default, where a frame may end after a pass whose
# tail-change energy is below 2**exit_exp. workload and modes are the revision A
# frames; the workload holds exit_exp at 0 so that no frame ends early and both
# figures time full frames. exit holds the early-exit frames, several of them
# built without noise so that the first pass's energy is an exact value.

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

# Standard frame headers: the delays of each polynomial's terms, the first
# eight bytes of the appendix's header (most significant bit first), and the
# header's power over the body's average power
HEADER_POLYNOMIAL = {0: (1, 5, 6, 8), 1: (3, 10), 2: (2, 7, 8, 9)}
HEADER_START = {0: "B0A5E9FEA1CF0D9A", 1: "004934D7CC7C8EFC", 2: "FB946DFF3259AD7E"}
HEADER_POWER = {0: 2.0, 1: 1.0, 2: 2.0}

# Revision whose rules the expected outputs follow, set by --revision
REVISION = "A"


# Standard headers

def appendix_symbols(mode):
    text = HEADER_START[mode]
    value = int(text, 16)
    count = 4 * len(text)
    return [(value >> (count - 1 - i)) & 1 for i in range(count)]


def standard_sequence(mode, count):
    # Continue the appendix's first symbols with the polynomial's recurrence
    delays = HEADER_POLYNOMIAL[mode]
    symbols = appendix_symbols(mode)[:max(delays)]
    while len(symbols) < count:
        bit = 0
        for delay in delays:
            bit ^= symbols[-delay]
        symbols.append(bit)
    return np.array(symbols[:count], dtype=np.int64)


def check_headers():
    for mode in HEADER_POLYNOMIAL:
        expected = appendix_symbols(mode)
        got = standard_sequence(mode, len(expected)).tolist()
        if got != expected:
            first = next(i for i in range(len(expected)) if got[i] != expected[i])
            raise SystemExit(f"gen_cases: PN mode {mode} header differs from the appendix at symbol {first}")


HEADERS = {mode: standard_sequence(mode, model.PN_LENGTH[mode]) for mode in HEADER_POLYNOMIAL}


def header_state(symbols, mode):
    # Bit i of a generator state is the i-th symbol it sends
    return sum(int(bit) << i for i, bit in enumerate(symbols[:max(HEADER_POLYNOMIAL[mode])]))


def header_amplitude(mode, qam):
    return math.sqrt(HEADER_POWER[mode] * symbol_energy(qam) / 2)


def header_symbols(bits, amplitude):
    value = amplitude * (1 - 2 * np.asarray(bits, dtype=float))
    return np.stack((value, value), axis=-1)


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


def received(taps, transmitted):
    # Received sample n sees transmitted[HEAD + n - l]
    exact = convolve(taps, transmitted)[model.HEAD:model.HEAD + model.SAMPLES]
    return np.floor(exact / 16.0 + 0.5).astype(np.int64)


def receive(rng, taps, transmitted, energy, snr_db):
    clean = received(taps, transmitted)
    tap_power = float(model.power(taps).sum())
    sigma2 = energy * tap_power / 256.0 / 10 ** (snr_db / 10)
    noise = rng.normal(0.0, math.sqrt(sigma2 / 2), size=clean.shape)
    r = model.sat(clean + np.floor(noise + 0.5).astype(np.int64), 12)
    v = max(1, int(round(16.0 * sigma2 / energy)))
    return r, v, sigma2


# Frames

def transmitted_symbols(mode, qam, levels):
    # The header's last 127 symbols, the body and the next header's first 128
    header = HEADERS[mode]
    amplitude = header_amplitude(mode, qam)
    return np.concatenate((
        header_symbols(header[len(header) - model.HEAD:], amplitude),
        model.level_symbols(levels, qam).astype(float),
        header_symbols(header[:model.TRAIL], amplitude),
    ))


def make_frame(rng, settings):
    mode = settings["pn_mode"]
    qam = settings["qam"]
    header = HEADERS[mode]
    pn_tail = header_state(header[len(header) - model.HEAD:], mode)
    pn_next = header_state(header, mode)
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
    transmitted = transmitted_symbols(mode, qam, levels)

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
        "sent": [],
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


def workload_case(rng, lanes):
    case = new_case()
    for entry in workload_plan(lanes):
        add_good(case, make_frame(rng, entry))
    close_case(case)
    return case


def modes_case(rng, lanes):
    case = new_case()
    plan = [
        dict(settings(20, 1, 0, 1, 60, 10.0), overdrive=(328, 1019)),
        settings(21, 2, 1, 3, 100, 20.0),
        settings(22, 0, 2, 4, 128, 26.0),
    ]
    for entry in plan:
        add_good(case, make_frame(rng, entry))
    close_case(case)
    return case


def single_case(rng, lanes):
    case = new_case()
    add_good(case, make_frame(rng, settings(30, 0, 1, 1, 50, 22.0)))
    close_case(case)
    return case


def short_frame(config, body_words, last=None):
    words = [(SMP_CONFIG, model.config_word(**config))]
    words += [(SMP_BODY, 0x123456789AB) for _ in range(body_words)]
    if last is not None:
        words.append(last)
    return words


def malformed_case(rng, lanes):
    case = new_case()

    def frame(number, pn_mode=0, qam=1, taps=64, snr_db=20.0):
        return make_frame(rng, settings(number, pn_mode, qam, 1, taps, snr_db))

    # Descriptor errors, first in the case so that no frame is in process. The
    # descriptor of frame 41 aborts frame 40 and stays in the link, where frame
    # 42 finds it stale.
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


def headers_case(rng, lanes):
    case = new_case()
    plan = [
        settings(70, 1, 0, 1, 128, 35.0),
        settings(71, 0, 2, 1, 128, 35.0),
        settings(72, 2, 1, 1, 128, 35.0),
    ]
    for entry in plan:
        frame = make_frame(rng, entry)
        add_good(case, frame)
        case["sent"].append(frame["levels"])
        if case["summary"][-1][1]:
            raise ValueError(f"frame {entry['frame']}: the model decides {case['summary'][-1][1]} symbols wrongly")
    close_case(case)
    return case


def pairing_case(rng, lanes):
    case = new_case()

    def frame(number):
        return make_frame(rng, settings(number, 0, 0, 1, 8, 20.0))

    # Bursts 255 and 0 lose their samples and come ahead of frame 1's, 2 and 1
    # frames before it, after frame 254 has completed
    first = frame(254)
    stale = [frame(255), frame(0)]
    second = frame(1)
    add_good(case, first)

    # Send the end of frame 0 without its configuration word. The words join
    # frame 254's entry, so frame 1's entry still opens with its own.
    case["smp"] += sample_words(stale[1])[-(24 + model.TRAIL + 1):]
    add_good(case, second, chn=channel_words(stale[0]) + channel_words(stale[1]) + channel_words(second))

    # Frame 2's burst is lost, so burst 3 aborts frame 2 and opens frame 3
    lost = frame(2)
    add_channel_abort(case, 2, sample_words(lost), [])
    add_good(case, frame(3))
    add_good(case, frame(4))
    close_case(case)
    return case


# Revision A cases and the seed offset of each
CASES = {
    "workload": (workload_case, 0),
    "modes": (modes_case, 0),
    "malformed": (malformed_case, 2),
    "single": (single_case, 3),
    "headers": (headers_case, 4),
    "pairing": (pairing_case, 5),
}


# Revision B frames

def frame_symbols(frame):
    config = frame["config"]
    return transmitted_symbols(config["pn_mode"], config["qam"], frame["levels"])


def rebuild(frame, taps):
    # Receive the same symbols through new taps, without noise
    symbols = frame_symbols(frame)
    samples = [model.sat(received(taps[antenna], symbols), 12) for antenna in range(2)]
    frame["taps"] = np.array(taps, dtype=np.int64)
    frame["samples"] = np.array(samples)
    frame["spectra"] = np.array([spectrum(taps[a]) for a in range(2)])
    return frame


# A clean frame is received without noise, with its headers at the block's own
# amplitude word, and each trailing sample is the sum of its header part and its
# body part, each rounded on its own. The first-pass echo then equals the
# regenerated one once the tail decisions are right, and the first pass's
# energy is exactly 0.
def clean_frame(rng, settings):
    frame = make_frame(rng, settings)
    config = frame["config"]
    mode = config["pn_mode"]
    header = HEADERS[mode]
    amplitude = model.PN_AMPLITUDE[mode][config["qam"]]

    # Form every symbol times 32, so that all products are integers
    body = 32 * model.level_symbols(frame["levels"], config["qam"])
    head = amplitude * model.pn_symbols(header[len(header) - model.HEAD:])
    next_header = amplitude * model.pn_symbols(header[:model.TRAIL])
    header_only = np.concatenate((np.zeros_like(head), np.zeros_like(body), next_header))
    symbols = np.concatenate((head, body, next_header))

    # Scale the taps by 0.75, which keeps the trailing samples clear of clipping
    taps = np.floor(0.75 * frame["taps"] + 0.5).astype(np.int64)
    window = slice(model.HEAD, model.HEAD + model.SAMPLES)
    samples = []
    for antenna in range(2):
        whole = convolve(taps[antenna], symbols)[window]
        header_part = convolve(taps[antenna], header_only)[window]
        r = model.rnd(whole, 9)
        body_part = whole[model.BODY:] - header_part[model.BODY:]
        r[model.BODY:] = model.rnd(header_part[model.BODY:], 9) + model.rnd(body_part, 9)
        samples.append(model.sat(r, 12))
        if np.abs(r[model.BODY:model.BODY + model.HEAD]).max() >= 2047:
            raise ValueError(f"frame {settings['frame']}: a trailing sample clips")
    frame["taps"] = taps
    frame["samples"] = np.array(samples)
    frame["spectra"] = np.array([spectrum(taps[a]) for a in range(2)])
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


def saturated_frame(rng, settings):
    # Full-scale taps clip every received sample, so the echoes differ by far more than 2**32 allows
    frame = make_frame(rng, settings)
    taps = rng.integers(-2047, 2048, size=(2, settings["taps"], 2))
    return rebuild(frame, taps)


def threshold_settings(frame, pn_mode, qam, passes, taps, snr_db, exit_exp):
    return dict(settings(frame, pn_mode, qam, passes, taps, snr_db), exit_exp=exit_exp)


def exit_case(rng, lanes):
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
            frame = make_frame(rng, entry)
        elif build == "saturated":
            frame = saturated_frame(rng, entry)
        else:
            frame = add_energy(clean_frame(rng, entry), energy)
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


def revb_workload_case(rng, lanes):
    case = new_case()
    for entry in workload_plan(lanes):
        result = add_good(case, make_frame(rng, dict(entry, exit_exp=0)))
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
    sent_path = os.path.join(folder, "sent.mem")
    if case["sent"]:
        levels = np.concatenate(case["sent"])
        write_mem(sent_path, [((i & 0xFF) << 8) | (q & 0xFF) for i, q in levels.tolist()], 4, note)
    elif os.path.exists(sent_path):
        os.remove(sent_path)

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
    check_headers()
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

    for name in names:
        started = time.time()
        builder, offset = (REVB_CASES if REVISION == "B" else CASES)[name]
        rng = np.random.default_rng(args.seed + offset)
        case = builder(rng, args.lanes)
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
