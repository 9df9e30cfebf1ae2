#!/usr/bin/env python3
# Medano-FDE test vector check

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import medano_model as model


def read_mem(path):
    words = []
    with open(path) as source:
        for text in source:
            text = text.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    if not words or words[0] != len(words) - 1:
        raise ValueError(f"{path}: count word does not match")
    return words


def split_word(word, width):
    return word >> width, word & ((1 << width) - 1)


# Sample link, frame by frame

def sample_frames(words):
    frames = []
    current = None
    for word in words[1:]:
        kind, data = split_word(word, 48)
        if kind == gen_cases.SMP_CONFIG:
            if current is not None:
                current["error"] = "configuration in mid-frame"
                frames.append(current)
            fields = model.config_fields(data)
            current = {"config": fields, "body": [], "trail": [], "error": None}
            if model.config_malformed(fields):
                current["error"] = "malformed configuration"
                frames.append(current)
                current = None
            continue
        if current is None:
            continue
        if kind == gen_cases.SMP_BODY and not current["trail"] and len(current["body"]) < model.BODY:
            current["body"].append(data)
        elif kind == gen_cases.SMP_TRAIL and len(current["body"]) == model.BODY and len(current["trail"]) < model.TRAIL:
            current["trail"].append(data)
        elif kind == gen_cases.SMP_END and len(current["trail"]) == model.TRAIL:
            frames.append(current)
            current = None
        else:
            current["error"] = "sample word out of place"
            frames.append(current)
            current = None
    return frames


# Channel link, burst by burst

def channel_bursts(words):
    bursts = []
    current = None
    for word in words[1:]:
        kind, data = split_word(word, 48)
        if kind == gen_cases.CHN_DESC:
            if current is not None:
                current["error"] = "descriptor in mid-burst"
                bursts.append(current)
            current = {"frame": data & 0xFF, "length": (data >> 8) & 0xFF, "taps": [], "bins": [],
                       "noise": None, "error": None}
            if not 1 <= current["length"] <= model.MAX_TAPS:
                current["error"] = "tap count"
                bursts.append(current)
                current = None
            continue
        if current is None:
            continue
        if kind == gen_cases.CHN_TAP and len(current["taps"]) < current["length"]:
            current["taps"].append(data)
        elif kind == gen_cases.CHN_BIN and len(current["taps"]) == current["length"] and len(current["bins"]) < model.N:
            current["bins"].append(data)
        elif kind == gen_cases.CHN_NOISE and len(current["bins"]) == model.N:
            current["noise"] = (data & 0xFFFFFF, data >> 24)
            if 0 in current["noise"]:
                current["error"] = "zero noise variance"
            bursts.append(current)
            current = None
        else:
            current["error"] = "channel word out of place"
            bursts.append(current)
            current = None
    return bursts


def signed_byte(value):
    value &= 0xFF
    return value - 256 if value >= 128 else value


def pairs(words, width):
    values = [model.unpack_pair(word, width) for word in words]
    return np.array([[list(a0), list(a1)] for a0, a1 in values], dtype=np.int64).transpose(1, 0, 2)


def status_words(packet):
    return [(1 << 24) | word for word in packet]


# Pair each frame with a burst by the loader's rules: a descriptor 1 to 127
# frames before the open frame is dropped with its burst, and one 1 to 128
# frames after it aborts the frame and stays for the next one
def find_burst(frame, bursts, next_burst):
    dropped = []
    while next_burst < len(bursts):
        distance = (bursts[next_burst]["frame"] - frame["config"]["frame"]) % 256
        if distance == 0:
            return bursts[next_burst], next_burst + 1, dropped
        if distance <= 128:
            return None, next_burst, dropped
        dropped.append(bursts[next_burst]["frame"])
        next_burst += 1
    return None, next_burst, dropped


def expected_words(frame, burst):
    config = frame["config"]
    abort = status_words(model.status_packet(model.STATUS_ABORT, config["frame"]))
    if frame["error"]:
        return abort, frame["error"], None
    if burst is None:
        return abort, "burst lost, a later frame's descriptor aborts it", None
    if burst["error"]:
        return abort, burst["error"], None
    samples = pairs(frame["body"] + frame["trail"], 12)
    taps = pairs(burst["taps"], 12)
    spectra = pairs(burst["bins"], 12)
    result = model.run_frame(config, samples, taps, spectra, burst["noise"])
    words = result["symbols"] + status_words(result["status"])
    return words, f"done, {config['passes']} passes", result


def check_case(folder):
    smp = read_mem(os.path.join(folder, "smp.mem"))
    chn = read_mem(os.path.join(folder, "chn.mem"))
    exp = read_mem(os.path.join(folder, "exp.mem"))
    index = read_mem(os.path.join(folder, "frames.mem"))[1:]
    sent_path = os.path.join(folder, "sent.mem")
    sent = read_mem(sent_path)[1:] if os.path.exists(sent_path) else None
    sent_used = 0

    frames = sample_frames(smp)
    bursts = channel_bursts(chn)
    print(f"{folder}: {len(frames)} frames, {len(bursts)} bursts, {len(exp) - 1} output words")
    if len(index) != 3 * len(frames):
        print(f"  FAIL frames.mem lists {len(index) // 3} frames")
        return False

    reset = status_words(model.status_packet(model.STATUS_RESET))
    passed = exp[1:6] == reset
    used = 5
    next_burst = 0
    for number, frame in enumerate(frames):
        burst = None
        if not frame["error"]:
            burst, next_burst, dropped = find_burst(frame, bursts, next_burst)
            for stale in dropped:
                print(f"  burst {stale}: stale, dropped")
        words, outcome, result = expected_words(frame, burst)
        start = index[3 * number + 2]
        match = exp[start:start + len(words)] == words
        used += len(words)
        passed &= match
        print(f"  frame {frame['config']['frame']}: {outcome}, exp.mem from {start} "
              f"{'matches' if match else 'DIFFERS'}")

        # Hold the decisions to the levels sent
        if sent is not None and result is not None:
            levels = [[signed_byte(word >> 8), signed_byte(word)] for word in sent[sent_used:sent_used + model.BODY]]
            sent_used += model.BODY
            decided = model.slice_symbols(result["y"], frame["config"]["qam"]).tolist()
            wrong = sum(1 for a, b in zip(decided, levels) if a != b)
            passed &= wrong == 0 and len(levels) == model.BODY
            print(f"  frame {frame['config']['frame']}: {wrong} decisions differ from sent.mem")
    if sent is not None and sent_used != len(sent):
        print(f"  FAIL sent.mem holds {len(sent)} levels, the frames use {sent_used}")
        passed = False
    if next_burst != len(bursts) or used != len(exp) - 1:
        print(f"  FAIL {len(bursts) - next_burst} bursts or {len(exp) - 1 - used} output words left over")
        passed = False
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                        "..", "tests", "cases"))
    args = parser.parse_args()
    # Check every case that the generator writes, and no other folder
    names = sorted(gen_cases.CASES)
    missing = [name for name in names if not os.path.isdir(os.path.join(args.cases, name))]
    if missing:
        print(f"CASE CHECK FAIL: no case {', '.join(missing)} in {args.cases}")
        sys.exit(1)
    results = [check_case(os.path.join(args.cases, name)) for name in names]
    if not all(results):
        print("CASE CHECK FAIL")
        sys.exit(1)
    print(f"CASE CHECK PASS: {len(results)} cases")


if __name__ == "__main__":
    main()
