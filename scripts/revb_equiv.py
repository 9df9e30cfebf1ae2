#!/usr/bin/env python3
"""Revision B sequencer against revision A's while no exit can fire"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output)\s+logic\s*((?:\[[^\]]+\])*)\s*(\w+)\s*,?\s*$")
RANGE = re.compile(r"\[(\d+):(\d+)\]")
MODES = {"free": "any T", "zero": "T = 0"}
STATUS = re.compile(r"Of those cells (\d+) are proven and (\d+) are unproven")
FOUND = re.compile(r"Found (\d+) \$equiv cells")


def ports(source):
    """Direction and width of each port of the module in source."""
    found = []
    header = source.read_text().split(");", 1)[0]
    for line in header.splitlines():
        match = PORT.match(line)
        if match:
            width = 1
            for high, low in RANGE.findall(match.group(2)):
                width *= abs(int(high) - int(low)) + 1
            found.append((match.group(1), width, match.group(3)))
    return found


def wrapper(name, inner, port_list, threshold, exit_port):
    """A side of the proof: the sequencer behind the energy map."""
    lines = [f"module {name} ("]
    decls = []
    for direction, width, port in port_list:
        size = f"[{width - 1}:0] " if width > 1 else ""
        decls.append(f"  {direction} {size}{port}")
    lines.append(",\n".join(decls))
    lines.append(");")
    lines.append("  wire [4:0] threshold;")
    lines.append("  wire [31:0] energy;")
    lines.append(f"  assign threshold = {threshold};")
    # Map each energy below 2**T onto one at or above it, and pass the rest unchanged
    lines.append("  assign energy = ({1'b0, tail_energy} < (33'd1 << threshold)) ? "
                 "(tail_energy | (32'd1 << threshold)) : tail_energy;")
    lines.append(f"  {inner} u_seq (")
    connections = []
    for _, _, port in port_list:
        if port == "cfg_exit_exp":
            if exit_port:
                connections.append("    .cfg_exit_exp(threshold)")
        elif port == "tail_energy":
            connections.append("    .tail_energy(energy)")
        else:
            connections.append(f"    .{port}({port})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove(mode, base, revb, work):
    """Run one proof; return the number of unproven cells or None on a crash."""
    work.mkdir(parents=True, exist_ok=True)
    port_list = ports(revb / "fde_sequencer.sv")
    names = [port for _, _, port in port_list]
    if "cfg_exit_exp" not in names or "tail_energy" not in names:
        print(f"revb_equiv: FAIL {MODES[mode]}: revision B's sequencer has no cfg_exit_exp or tail_energy port")
        return None
    threshold = "cfg_exit_exp" if mode == "free" else "5'd0"
    (work / "sides.v").write_text(wrapper("revb_gold", "seq_base", port_list, threshold, False)
                                  + wrapper("revb_gate", "seq_revb", port_list, threshold, True))
    script = f"""\
read_slang {base}/fde_pkg.sv {base}/fde_sequencer.sv --top fde_sequencer
rename fde_sequencer seq_base
read_slang {revb}/fde_pkg.sv {revb}/fde_sequencer.sv --top fde_sequencer
rename fde_sequencer seq_revb
read_verilog -sv {work}/sides.v
setattr -mod -unset top seq_base seq_revb
hierarchy -check
proc
chformal -remove
flatten
opt_clean
async2sync
equiv_make revb_gold revb_gate revb_equiv
hierarchy -top revb_equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status
"""
    (work / "proof.ys").write_text(script)
    log = work / "proof.log"
    with log.open("w") as out:
        result = subprocess.run(["yosys", "-s", str(work / "proof.ys")], stdout=out, stderr=subprocess.STDOUT,
                                timeout=600)
    text = log.read_text()
    found = FOUND.search(text)
    status = STATUS.search(text)
    if result.returncode != 0 or not found:
        print(f"revb_equiv: FAIL {MODES[mode]}: Yosys ended with status {result.returncode}, see {log}")
        return None
    cells = int(found.group(1))
    proven, unproven = (int(status.group(1)), int(status.group(2))) if status else (cells, 0)
    print(f"revb_equiv: {MODES[mode]}: {proven} of {cells} $equiv cells proven, {unproven} unproven")
    if unproven:
        for line in text.splitlines():
            if line.strip().startswith("Unproven $equiv"):
                print("  " + line.strip())
    return unproven


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, required=True, help="revision A's rtl folder")
    parser.add_argument("--revb", type=Path, required=True, help="revision B's rtl folder")
    parser.add_argument("--work", type=Path, required=True, help="folder for the proof's files")
    args = parser.parse_args()

    failed = []
    for mode in MODES:
        print(f"revb_equiv: proving {MODES[mode]}, with every energy at least 2**T")
        unproven = prove(mode, args.base.resolve(), args.revb.resolve(), args.work.resolve() / mode)
        if unproven is None or unproven > 0:
            failed.append(mode)
    if failed:
        print("revb_equiv: FAIL " + ", ".join(MODES[mode] for mode in failed))
        return 1
    print("revb_equiv: PASS, revision B equals revision A whenever the energy is at least 2**T")
    return 0


if __name__ == "__main__":
    sys.exit(main())
