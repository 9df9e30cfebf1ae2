#!/usr/bin/env python3
# Flow stage stamps

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "flow/config.mk"

SIGNOFF_INPUTS = ["signoff/*", "design.json", "rtl/*.sv", "tb/*", "tests/cases/**/*", "model/*.py",
                  "doc/specification.rst", "constraints/*", "flow/config.mk"]

# Stages in flow order: settings sections, own inputs, results that must exist,
# and the stage that a stage follows when it is not the one listed before it.
# Each stamp also holds the stamp of the stage that it follows, so a change
# reruns every stage after it.
STAGES = [
    ("synth", ["header", "Synthesis"], ["rtl/*.sv", "constraints/medano.sdc"],
     ["base/1_synth.v", "base/1_synth.odb"]),
    ("floorplan", ["Floorplan", "header files"], [], ["base/2_floorplan.odb"]),
    ("place", ["Placement"], [], ["base/3_place.odb"]),
    ("cts", ["Clock tree"], [], ["base/4_cts.odb"]),
    ("grt", ["Routing"], [], ["base/5_1_grt.odb"]),
    ("droute", [], [], ["base/5_route.odb"]),
    ("final", ["Finishing"], [], ["base/6_final.odb"]),
    ("gds", [], [], ["base/6_final.gds"]),
    ("extract", [], ["signoff/medano.toml", "signoff/medano.limits.toml"],
     ["@extract/parasitics/slow_1p08V_125C.spef", "@extract/parasitics/typ_1p20V_25C.spef",
      "@extract/parasitics/fast_1p32V_m40C.spef"]),
    ("eco", [], ["flow/eco.tcl", "flow/flow.mk"], ["eco/6_final.odb", "eco/6_final.gds"]),
    ("revb", [], ["eco/revb/*", "eco/revb.mk", "eco/revb_layout.mk", "scripts/revb_*.py"],
     ["revb/6_final.odb", "revb/6_final.gds"]),
    # The sign-off command's runs, each after the layout that it judges. It
    # reads its configuration, the design's JSON and what that names (RTL,
    # bench, test cases, model, specification, constraints, flow settings),
    # besides the layout and netlist that the stages before hand it; its
    # own version and command line are part of the stamp.
    ("signoff", [], SIGNOFF_INPUTS, ["@medano/report.json"], "eco"),
    ("signoff_b", [], SIGNOFF_INPUTS + ["design_b.json"], ["@medano_b/report.json"], "revb"),
    # The release runs, each after its revision's sign-off run, whose
    # figures in runs/signoff.csv the release compares its own with
    ("release", [], SIGNOFF_INPUTS + ["runs/signoff.csv"], ["@release/report.json"], "signoff"),
    ("release_b", [], SIGNOFF_INPUTS + ["design_b.json", "runs/signoff.csv"], ["@release_b/report.json"],
     "signoff_b"),
]

# The stages whose command is the sign-off command, which judges and builds nothing
JUDGES = ["signoff", "signoff_b", "release", "release_b"]

# Settings that change a stage's result without being in a file
ENVIRONMENT = ["FLOW_THREADS", "SIGNOFF_CORES"]


def config_sections():
    sections = {"header": []}
    name = "header"
    lines = CONFIG.read_text().splitlines()
    for number, line in enumerate(lines):
        if line.startswith("#---") and number + 2 < len(lines) and lines[number + 2].startswith("#---"):
            name = None
            continue
        if name is None:
            name = line.lstrip("# ").strip()
            sections[name] = []
            continue
        if line.startswith("#---"):
            continue
        sections[name].append(line)
    return sections


def referenced_files(text):
    files = set()
    pending = [ROOT / "flow" / name for name in re.findall(r"\$\(FDE_FLOW\)/([\w.]+)", text)]
    while pending:
        path = pending.pop()
        if path in files or not path.exists():
            continue
        files.add(path)
        if path.suffix == ".tcl":
            for name in re.findall(r"\[info script\]\]\s+([\w.]+\.tcl)", path.read_text()):
                pending.append(path.parent / name)
    return files


def stage_inputs(index, sections, substitute=None):
    """The digest of a stage's inputs, with the content of any file in substitute replaced"""
    substitute = substitute or {}
    name, keys, globs = STAGES[index][:3]
    digest = hashlib.sha256()
    files = set()
    for key in keys:
        if key == "header files":
            files |= referenced_files("\n".join(sections["header"]))
            continue
        text = "\n".join(sections[key])
        digest.update(f"section {key}\n{text}\n".encode())
        if key != "header":
            files |= referenced_files(text)
    for pattern in globs:
        files |= set(ROOT.glob(pattern))
    if name == "eco":
        files |= referenced_files("$(FDE_FLOW)/eco.tcl $(FDE_FLOW)/eco_hold.tcl")
    files = {path for path in files if path.is_file()}
    for path in sorted(files):
        relative = path.relative_to(ROOT)
        content = substitute.get(str(relative), None)
        if content is None:
            content = path.read_bytes()
        digest.update(f"file {relative} {hashlib.sha256(content).hexdigest()}\n".encode())
    for variable in ENVIRONMENT:
        digest.update(f"env {variable}={os.environ.get(variable, '')}\n".encode())
    return digest, sorted(path.relative_to(ROOT) for path in files)


def previous_stage(index):
    """The stage that a stage follows: its own entry, else the one listed before it"""
    if len(STAGES[index]) > 4:
        return STAGES[index][4]
    return STAGES[index - 1][0] if index > 0 else None


def dependants(name):
    """The stages after a stage in the chain of stamps, itself included"""
    chain = [name]
    for index, stage in enumerate(STAGES):
        if stage[0] not in chain and previous_stage(index) in chain:
            chain.append(stage[0])
    return chain


def signoff_version():
    """The sign-off command's version line, which its stamps hold"""
    try:
        result = subprocess.run(["signoff", "--version"], capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"stage: signoff --version could not run: {error}")
    if result.returncode != 0 or not result.stdout.strip():
        sys.exit(f"stage: signoff --version gave status {result.returncode} and no version")
    return result.stdout.strip()


PENDING = "signoff/pending"


def pending_rows(content):
    return {line.strip() for line in content.decode().splitlines() if line.strip() and not line.startswith("#")}


def pending_versions():
    """Every committed content of the pending list, newest first"""
    try:
        commits = subprocess.run(["git", "log", "--format=%H", "--", PENDING], cwd=ROOT,
                                 capture_output=True, text=True, check=True).stdout.split()
    except (OSError, subprocess.CalledProcessError):
        return []
    versions = []
    for commit in commits:
        shown = subprocess.run(["git", "show", f"{commit}:{PENDING}"], cwd=ROOT, capture_output=True)
        if shown.returncode == 0 and shown.stdout not in versions:
            versions.append(shown.stdout)
    return versions


def stamp_path(stamps, name):
    return stamps / f"{name}.stamp"


def result_path(results, signoff, entry):
    if entry.startswith("@"):
        return signoff / entry[1:]
    return results / entry


def main():
    parser = argparse.ArgumentParser(description="Run a flow stage unless its inputs' content is unchanged")
    parser.add_argument("stage")
    parser.add_argument("--stamps", default="build/medano/stamps")
    parser.add_argument("--results", default="build/medano/results/ihp-sg13g2/medano")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--list", action="store_true", help="print the stage's input files and stop")
    arguments = sys.argv[1:]
    command = arguments[arguments.index("--") + 1:] if "--" in arguments else []
    args = parser.parse_args(arguments[:len(arguments) - len(command) - (1 if command else 0)])

    names = [stage[0] for stage in STAGES]
    if args.stage not in names:
        sys.exit(f"stage: unknown stage {args.stage}")
    index = names.index(args.stage)
    stamps = ROOT / args.stamps
    results = ROOT / args.results
    signoff = ROOT / args.signoff
    sections = config_sections()
    for key in [key for stage in STAGES for key in stage[1]]:
        if key not in sections and key != "header files":
            sys.exit(f"stage: flow/config.mk has no section {key}")

    if args.list:
        print("\n".join(str(path) for path in stage_inputs(index, sections)[1]))
        return 0
    before = previous_stage(index)
    if before is not None and not stamp_path(stamps, before).exists():
        sys.exit(f"stage: {args.stage} needs a stamp of {before}, which has not run")
    judge = args.stage in JUDGES
    version = signoff_version() if judge else None

    def full_stamp(substitute=None):
        """The stamp: the inputs' digest, chained to the stamp of the stage before"""
        digest = stage_inputs(index, sections, substitute)[0]
        if before is not None:
            digest.update(f"after {stamp_path(stamps, before).read_text()}".encode())
        if judge:
            digest.update(f"version {version}\ncommand {' '.join(command)}\n".encode())
        return digest.hexdigest() + "\n"
    stamp = full_stamp()

    # Keep the results when the inputs are unchanged
    outputs = [result_path(results, signoff, entry) for entry in STAGES[index][3]]
    own = stamp_path(stamps, args.stage)
    kept = own.exists() and own.read_text() == stamp
    if judge and own.exists() and not kept and all(path.exists() for path in outputs):
        # A pass stands when rows have only left the pending list: a row
        # turns a failed check into an open one, and a row over a check
        # that passes fails the run, so without it the verdict is the same.
        # The list that the run read is found among the committed ones by
        # the stamp that it gives.
        if json.loads(outputs[0].read_text()).get("verdict") == "PASS" and (ROOT / PENDING).exists():
            rows = pending_rows((ROOT / PENDING).read_bytes())
            for content in pending_versions():
                if full_stamp({PENDING: content}) == own.read_text():
                    kept = rows <= pending_rows(content)
                    if kept:
                        print(f"stage {args.stage}: rows have only left the pending list since the run that passed")
                    break
    if kept and all(path.exists() for path in outputs):
        if not judge:
            print(f"stage {args.stage}: inputs unchanged since its last run, results kept")
            return 0
        # A kept verdict stands only while the project's copy of the limits
        # equals the specification's, which the command itself compares
        if own.read_text() == stamp:
            print(f"stage {args.stage}: inputs unchanged since its last run")
        lock = subprocess.call(["signoff", "lock"], cwd=ROOT)
        if lock == 0:
            verdict = json.loads(outputs[0].read_text()).get("verdict")
            print(f"stage {args.stage}: verdict SIGNOFF {verdict} of {outputs[0].relative_to(ROOT)} kept")
            return 0 if verdict in ("PASS", "OPEN") else 1
        print(f"stage {args.stage}: signoff lock gave status {lock}, so the command runs again")

    # Only show the command under make -n: a sub-make prints and runs
    # nothing, any other command is not started
    words = os.environ.get("MAKEFLAGS", "").split()
    if words and not words[0].startswith("-") and "n" in words[0]:
        print(f"stage {args.stage}: would run {' '.join(command)}")
        if command and Path(command[0]).name == "make":
            return subprocess.call(command, cwd=ROOT)
        return 0

    # Run it again, and every later stage after it
    stamps.mkdir(parents=True, exist_ok=True)
    for later in dependants(args.stage):
        stamp_path(stamps, later).unlink(missing_ok=True)
    if not command:
        sys.exit("stage: give the stage's command after --")
    print(f"stage {args.stage}: running {' '.join(command)}", flush=True)
    status = subprocess.call(command, cwd=ROOT)
    if status != 0:
        print(f"stage {args.stage}: FAILED with status {status}")
        return status
    missing = [str(path) for path in outputs if not path.exists()]
    if missing:
        print(f"stage {args.stage}: FAILED, missing {' '.join(missing)}")
        return 1
    own.write_text(stamp)
    print(f"stage {args.stage}: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
