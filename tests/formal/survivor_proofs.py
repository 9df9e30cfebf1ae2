#!/usr/bin/env python3
"""Proofs that the surviving mutants cannot be seen at their unit's outputs"""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

FORMAL = Path("tests/formal")
RTL = Path("rtl")
SEQUENCER = "fde_sequencer.sv"
REVISION_PORTS = {"REVB": {"cfg_exit_exp"}}
# Lines of a task's log shown after an unexpected verdict
LOG_LINES = 12
APART = ["--free", "*"]
BOUNDED = APART + ["--unpaired", "*"]
LANE_MUTANT = [
    ("fde_lane.sv:3", "module fde_lane (", "module fde_lane #(parameter bit MUTATE = 1'b0) ("),
    ("fde_xform.sv:237", "fde_lane u_lane (", "fde_lane #(.MUTATE(l == 0)) u_lane ("),
]
READ_OUTPUT = [item for register in ["job", "read_bank", "bank_d1", "bank_d2", "z_valid", "p_valid", "q_wptr", "q_rptr",
                                     "credit"] for item in ["--expose", register]]
READ_XFORM = ["--param", "LANES=3"] + [item for wire in ["running", "kind", "data_valid", "data_first"]
                                        + [f"u_issue.{register}" for register in ["prime", "cand_valid", "cand_on",
                                                                                  "cand_en", "cand_bank", "track_valid"]]
                                        + [f"lane[{l}].u_lane.{register}" for l in range(3)
                                           for register in ["x_valid", "x_first", "pair_valid", "zero_valid"]]
                                        for item in ["--expose", wire]]
READ_MARKS = [item for l in range(3) for item in ["--merge-when", f"lane[{l}].u_lane.x_point=x_clean_{l}",
                                                  "--merge-when", f"lane[{l}].u_lane.total=total_clean_{l}",
                                                  "--merge-read", f"lane[{l}].u_lane.step_*=step_clean_{l}",
                                                  "--any", f"select_any_{l}=lane[{l}].u_lane.*select_copy"]]
READ_POINTS = [item for l in range(3) for item in ["--merge-read", f"lane[{l}].u_lane.x_point=x_clean_{l}",
                                                   "--merge-read", f"lane[{l}].u_lane.total=total_clean_{l}",
                                                   "--merge-read", f"lane[{l}].u_lane.step_*=step_clean_{l}",
                                                   "--any", f"select_any_{l}=lane[{l}].u_lane.*select_copy"]]
LANE_PORTS = ["x_valid", "pair_valid", "zero_valid", "comb_valid", "comb_inverse", "slot_valid", "slot_word", "digit_one",
              "digit_two", "digit_negative", "out_valid", "out_data"]

# Each proof: the mutant as the sign-off report names it, the change that
# makes it from the RTL, the miter (unit, wrapper, miter.py options) or a
# plain SymbiYosys check, and the tasks of its .sby file with the result each
# must give. A control task may define wrapper macros or apply a change of
# its own instead of the mutant's. Controls keep every register apart and cut
# no instance, so that their counterexample is a real difference at the
# unit's outputs. Merges and cuts that only help the induction are in
# "induction", used by the task named prove alone.
# A change names a line of rtl/. On the RTL of another folder (--rtl) it goes
# on the line of the same text and neighbours there, or it is refused.
#
# The two idle-read survivors are taken apart into lemmas. The steering
# check proves what the mutated macro sees: input-store bank 0 is written only
# with its enable, so the mutant's array takes exactly the original's writes,
# and an idle bank is addressed at row 0. A reader miter holds two copies of
# one unchanged reading unit and gives the second free read data on the bank
# in every cycle that answers no read of its own. Read data answer the
# request of two cycles earlier, since the macro takes it at a clock edge and
# the wrapper registers its output at the next. The macro holds its output
# while disabled, so the mutant's data differ from the original's only in
# cycles that answer no user's read, and a unit proven to ignore those sees
# the same data as in the original. The reader controls place the answer a
# cycle off and keep the prove task's merges, which follow the plain miter
# exactly up to its first difference, so their counterexample is a real
# difference in a register that takes read data. The transform engine's
# miter also reads the lanes' step registers from the original in every
# cycle, which rests on the argument in read_xform.sv. Its controls read
# every lane register that takes read data from the original, which cannot
# change what the lane's input register loads, so that their counterexample
# is the first point that a lane takes from data it did not ask for.
PROOFS = [
    {
        "name": "issue_rules",
        "about": "assumptions and bound of issue_hit and read_xform: the sequencer never starts a transform while "
                 "the issue loop runs, every kind it gives is one of the three, and nothing is in flight while the "
                 "loop is idle",
        "tasks": {
            "prove": {"expect": "PASS"},
            "control_start": {
                "expect": "FAIL",
                "change": [("fde_sequencer.sv:144", "if (xform_done)", "if (1'b1)")],
            },
            "control_idle": {
                "expect": "FAIL",
                "change": [("fde_issue.sv:408", "~cand_valid & ~prime &", "~cand_valid &")],
            },
            "control_kind": {
                "expect": "FAIL",
                "change": [("fde_sequencer.sv:140", "xform_kind <= XF_F0;", "xform_kind <= 2'd3;")],
            },
        },
    },
    {
        "name": "issue_hit",
        "about": "rtl/fde_issue.sv:401: 'cand_en[b] & flight_valid[i][b]' stuck at 0 for bank 3 and entry 11 of hit",
        "change": [("fde_issue.sv:401", "cand_en[b] & flight_valid[i][b] &",
                    "((b == 3 && i == 11) ? 1'b0 : (cand_en[b] & flight_valid[i][b])) &")],
        "unit": "fde_issue",
        "wrapper": ["issue_hit.sv", "one_start.sv"],
        "options": ["--param", "LANES=3"],
        "tasks": {
            "prove_forward": {"expect": "PASS"},
            "prove_inverse": {"expect": "PASS", "define": ["INVERSE"]},
            "bound_forward": {"expect": "FAIL", "define": ["LENGTH"]},
            "bound_inverse": {"expect": "FAIL", "define": ["LENGTH", "INVERSE"]},
            "control_nearby": {
                "expect": "FAIL",
                "change": [("fde_issue.sv:401", "cand_en[b] & flight_valid[i][b] &",
                            "((b == 3 && i == 11) ? 1'b1 : (cand_en[b] & flight_valid[i][b])) &")],
                "options": APART,
            },
        },
    },
    {
        "name": "loader_grant",
        "about": "assumption of sequencer_idle: the loader raises chn_loaded only after a grant of the channel store",
        "tasks": {
            "prove": {"expect": "PASS"},
            "control_no_grant": {
                "expect": "FAIL",
                "change": [("fde_loader.sv:166", "frame_open & cs_free & links_up", "frame_open & links_up")],
            },
        },
    },
    {
        "name": "sequencer_idle",
        "about": "rtl/fde_sequencer.sv:96: 'state == IDLE' stuck at 1 in u_seq.start_frame",
        "change": [("fde_sequencer.sv:96", "state == IDLE", "1'b1")],
        "unit": "fde_sequencer",
        "wrapper": ["sequencer_idle.sv", "channel_grant.sv", "reset_first.sv"],
        "options": ["--param", "LANES=3", "--expose", "state", "--expose", "chn_waiting", "--expose", "holds_cs"],
        "tasks": {
            "prove": {"expect": "PASS"},
            "control_no_grant": {"expect": "FAIL", "define": ["NO_GRANT"], "options": APART},
            "control_nearby": {
                "expect": "FAIL",
                "change": [("fde_sequencer.sv:96", "smp_waiting && chn_waiting", "smp_waiting")],
                "options": APART,
            },
        },
    },
    {
        "name": "xform_lane",
        "about": "rtl/fde_lane.sv:432: zero_valid inverted as the condition of the load of "
                 "u_xform.lane[0].u_lane.comb_inverse",
        "change": LANE_MUTANT + [
            ("fde_lane.sv:431", "zero_inverse <= x_inverse;",
             "zero_inverse <= x_inverse; if (MUTATE && !zero_valid) comb_inverse <= zero_inverse;"),
            ("fde_lane.sv:434", "comb_inverse <= zero_inverse;", "comb_inverse <= MUTATE ? comb_inverse : zero_inverse;"),
        ],
        "unit": "fde_xform",
        "wrapper": ["xform_lane.sv", "reset_first.sv", "one_start.sv"],
        "options": ["--param", "LANES=3", "--expose", "running", "--expose", "lane_writes"]
                   + [item for port in LANE_PORTS for item in ["--expose", f"lane[0].u_lane.{port}"]],
        "induction": [item for register in ["comb_inverse", "slot_word", "digit_*", "out_data"]
                      for item in ["--free", f"lane[0].u_lane.{register}"]]
                     + ["--cut", "lane[0].u_lane.u_cmul:one_i,two_i,negative_i,one_q,two_q,negative_q,"
                                 "real_coef_i,real_coef_q,imag_coef_q,imag_coef_i,coef_shift:out_i,out_q"],
        "tasks": {
            "prove": {"expect": "PASS"},
            "bounded_forward": {"expect": "PASS", "define": ["BOUNDED"], "options": BOUNDED},
            "bounded_inverse": {"expect": "PASS", "define": ["BOUNDED", "INVERSE"], "options": BOUNDED},
            "bound_forward": {"expect": "FAIL", "define": ["BOUNDED", "LENGTH"], "options": BOUNDED},
            "bound_inverse": {"expect": "FAIL", "define": ["BOUNDED", "LENGTH", "INVERSE"], "options": BOUNDED},
            "control_direction": {
                "expect": "FAIL",
                "define": ["BOUNDED", "INVERSE"],
                "change": LANE_MUTANT + [
                    ("fde_lane.sv:434", "comb_inverse <= zero_inverse;", "comb_inverse <= MUTATE ? 1'b0 : zero_inverse;"),
                ],
                "options": BOUNDED,
            },
            "control_write": {
                "expect": "FAIL",
                "change": [("fde_xform.sv:286", " & {32{write_select[b][l]}}", "")],
                "options": APART,
            },
        },
    },
    {
        "name": "weight_odd",
        "about": "rtl/fde_weight.sv:155: u_weight.odd is never reset",
        "change": [("fde_weight.sv:155", "posedge clk or negedge rst_n", "posedge clk"),
                   ("fde_weight.sv:157", "odd[c] <= 1'b0", "odd[c] <= step_next[0]")],
        "unit": "fde_weight",
        "wrapper": ["weight_odd.sv", "reset_first.sv"],
        "options": ["--param", "LANES=3"],
        "induction": ["--free", "odd", "--unpaired", "odd", "--merge-when", "odd=odd_equal"]
                     + [item for instance in ["u_snr", "u_scale", "u_part_i.u_mult", "u_part_q.u_mult"]
                        for item in ["--cut", f"{instance}:x,y,extra:sum,carry"]],
        "tasks": {
            "prove": {"expect": "PASS"},
            "control_no_reset": {"expect": "FAIL", "define": ["NO_RESET"], "options": APART + ["--unpaired", "odd"]},
            "control_nearby": {
                "expect": "FAIL",
                "change": [("fde_weight.sv:480", "posedge clk or negedge rst_n", "posedge clk")],
                "options": APART + [item for register in ["cs_en", "cs_we", "cs_addr", "write_data"]
                                    for item in ["--unpaired", register]],
            },
        },
    },
    {
        "name": "store_steering",
        "about": "steering lemma of rtl/fde_sram_1p.sv:17 ('en' stuck at 1 in u_is0) and rtl/fde_steer_2p.sv:18 "
                 "(bit 3 of wa_ren stuck at 1): input-store bank 0 is written only with its enable, so the mutant's "
                 "array takes the original's writes, an idle bank 0 is at row 0, and work-set A bank 3 is at row 0 "
                 "while no user reads it",
        "tasks": {
            "prove_input": {"expect": "PASS"},
            "prove_work": {"expect": "PASS"},
            "control_input": {
                "expect": "FAIL",
                "change": [("fde_loader.sv:369", "assign is_en = is_bank;", "assign is_en = is_bank & 4'b1110;")],
            },
            "control_work": {
                "expect": "FAIL",
                "change": [("fde_slicer.sv:99", "issue && point[1:0] == 2'(b) ? point[11:2] : '0", "point[11:2]")],
            },
        },
    },
    {
        "name": "read_slicer",
        "about": "reader lemma of rtl/fde_steer_2p.sv:18: the slicer ignores work-set A bank 3 data that answer no "
                 "read of its own, and the mutant's data differ from the original's only in cycles that answer no "
                 "user's read, so the slicer's outputs agree",
        "unit": "fde_slicer",
        "wrapper": ["read_slicer.sv", "read_history.sv", "reset_first.sv"],
        "tasks": {
            "prove": {"expect": "PASS"},
            "control_early": {"expect": "FAIL", "define": ["EARLY"]},
            "control_late": {"expect": "FAIL", "define": ["LATE"]},
        },
    },
    {
        "name": "read_output",
        "about": "reader lemma of rtl/fde_steer_2p.sv:18: the output formatter ignores work-set A bank 3 data that "
                 "answer no read of its own, so its outputs agree with the original's as the slicer's do",
        "unit": "fde_output",
        "wrapper": ["read_output.sv", "read_history.sv", "reset_first.sv"],
        "options": READ_OUTPUT,
        "tasks": {
            "prove": {"expect": "PASS"},
            "control_early": {"expect": "FAIL", "define": ["EARLY"]},
            "control_late": {"expect": "FAIL", "define": ["LATE"]},
        },
    },
    {
        "name": "tail_rules",
        "about": "assumption of read_tail: the sequencer never starts the tail remover while it is busy",
        "tasks": {
            "prove": {"expect": "PASS"},
            "control_start": {
                "expect": "FAIL",
                "change": [("fde_sequencer.sv:130", "if (tail_done)", "if (1'b1)")],
            },
        },
    },
    {
        "name": "read_tail",
        "about": "reader lemma of rtl/fde_sram_1p.sv:17: the tail remover ignores input-store bank 0 data that answer "
                 "no read of its own, so the mutant's idle reads leave its outputs as in the original",
        "unit": "fde_tail",
        "wrapper": ["read_tail.sv", "read_history.sv", "reset_first.sv"],
        "options": [item for wire in ["busy", "running", "flushing", "head", "sweep_first", "sweep_header",
                                      "sweep_regen", "event_now", "events", "is_from_w"]
                    for item in ["--expose", wire]]
                   + ["--free", "is_word", "--merge-when", "is_word=word_used",
                      "--free", "corrected", "--merge-when", "corrected=head_used"],
        "tasks": {
            "prove": {"expect": "PASS"},
            "prove_word": {"expect": "PASS"},
            "control_early": {"expect": "FAIL", "define": ["EARLY"]},
            "control_late": {"expect": "FAIL", "define": ["LATE"]},
        },
    },
    {
        "name": "read_xform",
        "about": "reader lemma of rtl/fde_sram_1p.sv:17 and rtl/fde_steer_2p.sv:18: the transform engine ignores "
                 "input-store bank 0 and work-set A bank 3 data that answer no read of its own",
        "unit": "fde_xform",
        "wrapper": ["read_xform.sv", "read_history.sv", "reset_first.sv", "one_start.sv"],
        "options": READ_XFORM,
        "induction": READ_MARKS,
        "tasks": {
            "prove": {"expect": "PASS"},
            "bounded_forward": {"expect": "PASS", "define": ["BOUNDED"], "options": BOUNDED},
            "bounded_inverse": {"expect": "PASS", "define": ["BOUNDED", "INVERSE"], "options": BOUNDED},
            "bound_forward": {"expect": "FAIL", "define": ["BOUNDED", "LENGTH"], "options": BOUNDED},
            "bound_inverse": {"expect": "FAIL", "define": ["BOUNDED", "LENGTH", "INVERSE"], "options": BOUNDED},
            "control_input_early": {"expect": "FAIL", "define": ["EARLY"], "options": READ_POINTS},
            "control_input_late": {"expect": "FAIL", "define": ["LATE"], "options": READ_POINTS},
            "control_work_early": {"expect": "FAIL", "define": ["WORK", "EARLY"], "options": READ_POINTS},
            "control_work_late": {"expect": "FAIL", "define": ["WORK", "LATE"], "options": READ_POINTS},
        },
    },
]


def run(command, log, limit, env=None):
    """Run a command with its output in log; return the exit status, or None on a time-out."""
    with log.open("w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=limit, env=env).returncode
        except subprocess.TimeoutExpired:
            return None


def mutate(args, changes, folder, log):
    """Copy the RTL into folder and apply the changes, placed by revision A's line numbers."""
    command = [sys.executable, str(FORMAL / "mutate.py"), "--rtl", str(args.rtl), "--anchor", str(RTL),
               "--out", str(folder)]
    for place, old, new in changes:
        command += ["--change", place, old, new]
    return run(command, log, 120) == 0


def ports(path):
    """Names of the ports that a module declares, one a line."""
    header = path.read_text().split(");", 1)[0]
    return set(re.findall(r"^\s*(?:input|output|inout)\b.*?(\w+)\s*,?\s*$", header, re.MULTILINE))


def revision_defines(rtl):
    """Wrapper macros for the sequencer's ports in rtl, or None where they match no revision."""
    added = ports(rtl / SEQUENCER) - ports(RTL / SEQUENCER)
    removed = ports(RTL / SEQUENCER) - ports(rtl / SEQUENCER)
    if removed:
        return None
    defines = [define for define, names in REVISION_PORTS.items() if names == added]
    if added and not defines:
        return None
    return defines


def prove_task(args, proof, task, setting):
    """Write one task's miter and prove it; return the line to print and whether it gave its expected result."""
    name = proof["name"]
    work = args.work / name
    start = time.monotonic()
    gate = work / "gate" if "change" in proof else args.rtl
    if "change" in setting:
        gate = work / task
        if not mutate(args, setting["change"], gate, work / f"{task}_change.log"):
            return f"survivor-proofs: FAIL {name} {task}: its change does not apply", False

    # Write the miter of this task
    if "unit" in proof:
        command = [sys.executable, str(FORMAL / "miter.py"), "--unit", proof["unit"], "--gold", str(args.rtl),
                   "--gate", str(gate), "--out", str(work / f"{task}.il"), "--wrapper"]
        command += [str(FORMAL / wrapper) for wrapper in proof["wrapper"]]
        command += proof.get("options", []) + setting.get("options", [])
        if task == "prove":
            command += proof.get("induction", [])
        for define in args.defines + setting.get("define", []):
            command += ["--define", define]
        if run(command, work / f"{task}_miter.log", 600) != 0:
            return f"survivor-proofs: FAIL {name} {task}: no miter, see {work / (task + '_miter.log')}", False

    # Prove, and read the verdict that SymbiYosys wrote. The .sby files name
    # their inputs under FORMAL_WORK and FORMAL_RTL.
    status = run(["sby", "-f", "-j", "2", "--prefix", str(work / "run"), str(FORMAL / f"{name}.sby"), task],
                 work / f"{task}_sby.log", args.limit,
                 dict(os.environ, FORMAL_WORK=str(args.work), FORMAL_RTL=str(args.rtl)))
    verdict_file = work / f"run_{task}" / "status"
    if status is None:
        verdict = "TIMEOUT"
    elif verdict_file.exists() and verdict_file.read_text().split():
        verdict = verdict_file.read_text().split()[0]
    else:
        verdict = "ERROR"
    seconds = time.monotonic() - start
    ok = verdict == setting["expect"]
    word = "ok" if ok else "UNEXPECTED"
    line = f"survivor-proofs: {name} {task}: {verdict} (expected {setting['expect']}) in {seconds:.0f} s, {word}"
    # Show why an unexpected verdict came, from the end of the task's log
    if not ok:
        log = work / f"{task}_sby.log"
        tail = log.read_text(errors="replace").splitlines()[-LOG_LINES:] if log.exists() else ["(no log)"]
        line += "".join(f"\nsurvivor-proofs:   {name} {task} log: {text}" for text in tail)
    return line, ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, default=Path("build/formal"), help="folder for every output")
    parser.add_argument("--rtl", type=Path, default=RTL,
                        help="folder of the RTL under proof, whose changes are placed by the lines of rtl/")
    parser.add_argument("--only", nargs="*", default=[], help="names of the proofs to run")
    parser.add_argument("--limit", type=int, default=1800, help="seconds allowed for each task")
    parser.add_argument("--jobs", type=int, default=1, help="tasks run at once, each on up to two solver processes")
    args = parser.parse_args()

    # Pick the wrappers' ports from the sequencer's, and hand the macros to
    # the plain checks in a command file of the SystemVerilog reader
    args.defines = revision_defines(args.rtl)
    if args.defines is None:
        print(f"survivor-proofs: FAIL the ports of {args.rtl / SEQUENCER} match no revision")
        return 1
    args.work.mkdir(parents=True, exist_ok=True)
    (args.work / "revision.f").write_text("".join(f"-D {define}\n" for define in args.defines) or "// revision A\n")
    print(f"survivor-proofs: RTL in {args.rtl}, wrapper macros: {' '.join(args.defines) or 'none'}", flush=True)

    failed = []
    begin = time.monotonic()
    tasks = []
    for proof in PROOFS:
        name = proof["name"]
        if args.only and name not in args.only:
            continue
        work = args.work / name
        work.mkdir(parents=True, exist_ok=True)
        print(f"survivor-proofs: {name}: {proof['about']}", flush=True)

        # Build the mutant once for every task that uses it
        if "change" in proof and not mutate(args, proof["change"], work / "gate", work / "gate.log"):
            print(f"survivor-proofs: FAIL {name}: the mutation does not apply, see {work / 'gate.log'}")
            failed.append(name)
            continue
        if "change" in proof and args.rtl != RTL:
            for line in (work / "gate.log").read_text().splitlines():
                print(f"survivor-proofs: {name}: {line}", flush=True)
        tasks += [(proof, task, setting) for task, setting in proof["tasks"].items()]

    # Run the tasks side by side, and report each as it ends
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        running = {pool.submit(prove_task, args, *job): job for job in tasks}
        for done in as_completed(running):
            proof, task, _ = running[done]
            line, ok = done.result()
            print(line, flush=True)
            if not ok:
                failed.append(f"{proof['name']} {task}")

    total = time.monotonic() - begin
    if failed:
        print(f"survivor-proofs: FAIL in {total:.0f} s: " + ", ".join(failed))
        return 1
    print(f"survivor-proofs: PASS in {total:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
