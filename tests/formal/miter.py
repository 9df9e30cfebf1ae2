#!/usr/bin/env python3
"""Miter of a unit and its mutated copy, in RTLIL for SymbiYosys"""

# Both sides start from the same state. Each register of the mutated side
# that the original also has is merged: the mutated side's logic reads the
# original's register, and its own flop, kept as a shadow, takes only the
# next state. An assertion holds each shadow equal to the original register,
# so by induction over the cycles the merged miter behaves as the plain one.
# A register merged on a condition is read from the original only in the
# cycles where the wrapper's condition wire is high, and checked in those.
# A register merged for reading is read from the original in every cycle
# but checked only while its wire is high. That is sound only where every
# reader of the register ignores it while the wire is low, which the caller
# must prove or argue, and it spares the solver a second copy of the logic
# behind the register.
# Free registers stay apart, and the wrapper states what holds for them. A
# cut instance of the mutated side takes the original's outputs whenever its
# inputs match, so that the solver meets no second multiplier. A wrapper wire
# named with --any is driven with the OR of the original's wires that match
# its pattern, which lets the wrapper state a rule over a whole generated
# group of registers.

import argparse
import fnmatch
import json
import re
import subprocess
import sys
from pathlib import Path

CLOCK_GATE_MODEL = "tests/models/sg13g2_slgcp_1.v"
STORAGE = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
           "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff"}
GOLD = "\\u_gold."
GATE = "\\u_gate."
SHADOW = "\\shadow."
TOKEN = re.compile(r"\{|\}|\[\d+(?::\d+)?\]|\d+'[01xzm-]*|[\\$]\S+")


def select(name):
    """Yosys selection of a wire by its name, whose brackets would be a set."""
    return "w:" + name.replace("[", "?").replace("]", "?")


def matches(name, patterns):
    """Whether a register name matches any pattern, where * is a wildcard and brackets are literal."""
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)


def side_script(name, unit, files, params, expose, cuts, cut_here):
    """Yosys commands that read one side, flatten it and stash it as name."""
    overrides = " ".join(f"-G {param}" for param in params)
    sources = " ".join(str(path) for path in files)
    lines = [
        "design -reset",
        f"read_slang --ignore-assertions {overrides} --top {unit} {sources} {CLOCK_GATE_MODEL}",
        f"hierarchy -top {unit}",
        "proc",
        "flatten",
    ]
    # Add the named internal wires as ports, and keep the cut instances' port
    # wires, before any optimization renames them
    if expose:
        lines.append("expose " + " ".join(select(wire) for wire in expose))
    for instance, inputs, outputs in cuts:
        lines.append("setattr -set keep 1 " + " ".join(select(f"{instance}.{port}") for port in inputs + outputs))
    lines += [
        "opt_clean",
        "memory -nomap",
        "memory_map",
        "opt -fast",
        # Turn the flops behind each clock gate into enable flops on clk, and
        # keep the gate's latch open, so that each edge takes the enable of
        # its own cycle
        "formalff -declockgate",
        "opt_expr -mux_undef w:clk %co1 t:$mux %i",
    ]

    # Drive the outputs of each cut instance from free values
    if cut_here:
        for instance, _, outputs in cuts:
            lines.append("cutpoint " + " ".join(select(f"{instance}.{port}") for port in outputs))
    lines += [
        f"rename {unit} {name}",
        f"design -stash {name}",
    ]
    return lines


def parse_bits(text, widths):
    """Bits of an RTLIL signal, most significant first, as (wire, index) or a constant character."""
    bits = []
    tokens = TOKEN.findall(text)
    position = 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token in "{}":
            continue
        if token[0].isdigit():
            bits += list(token.split("'", 1)[1])
            continue
        if position < len(tokens) and tokens[position].startswith("["):
            select = tokens[position][1:-1].split(":")
            position += 1
            high = int(select[0])
            low = int(select[-1])
        else:
            high = widths[token] - 1
            low = 0
        bits += [(token, index) for index in range(high, low - 1, -1)]
    return bits


def signal(bits):
    """RTLIL concatenation of bits in the order given."""
    return "{ " + " ".join(f"{bit[0]} [{bit[1]}]" if isinstance(bit, tuple) else f"1'{bit}" for bit in bits) + " }"


def split_signals(text):
    """The two signals of a module-level connection."""
    tokens = TOKEN.findall(text)
    depth = 0
    for position, token in enumerate(tokens):
        depth += {"{": 1, "}": -1}.get(token, 0)
        follows = tokens[position + 1] if position + 1 < len(tokens) else ""
        if depth == 0 and not follows.startswith("["):
            return " ".join(tokens[:position + 1]), " ".join(tokens[position + 1:])
    raise ValueError(f"cannot split {text}")


class Aliases:
    """Bits joined by the module's connections, with the public names of each."""

    def __init__(self):
        self.parent = {}

    def root(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, one, other):
        self.parent[self.root(one)] = self.root(other)

    def names(self, bit):
        if not hasattr(self, "members"):
            self.members = {}
            for member in self.parent:
                self.members.setdefault(self.root(member), []).append(member)
        group = self.members.get(self.root(bit), [bit])
        return sorted({member for member in group + [bit] if isinstance(member, tuple) and member[0][0] == "\\"})


def read_module(lines):
    """Wire widths, the storage cells by line number, and the module-level connections."""
    widths = {}
    cells = []
    links = []
    current = None
    for number, line in enumerate(lines):
        words = line.split()
        if line.startswith("  wire "):
            width = int(words[words.index("width") + 1]) if "width" in words else 1
            widths[words[-1]] = width
        elif line.startswith("  cell "):
            current = {"type": words[1], "q": None} if words[1] in STORAGE else None
        elif current is not None and line.startswith("    connect \\Q "):
            current["q"] = (number, line[len("    connect \\Q "):])
            cells.append(current)
        elif line.startswith("  connect "):
            links.append(split_signals(line[len("  connect "):]))
    return widths, cells, links


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit", required=True, help="module under proof")
    parser.add_argument("--gold", type=Path, required=True, help="folder of the original RTL")
    parser.add_argument("--gate", type=Path, required=True, help="folder of the mutated RTL")
    parser.add_argument("--wrapper", type=Path, nargs="+", required=True,
                        help="files of the module 'miter' over gold and gate")
    parser.add_argument("--define", action="append", default=[], help="macro for the wrapper")
    parser.add_argument("--param", action="append", default=[], help="parameter override of the unit, NAME=VALUE")
    parser.add_argument("--expose", action="append", default=[], help="internal wire to add as a port")
    parser.add_argument("--free", action="append", default=[], help="register kept apart on each side")
    parser.add_argument("--unpaired", action="append", default=[], help="free register that starts free on each side")
    parser.add_argument("--merge-when", action="append", default=[], metavar="REGISTER=WIRE",
                        help="free register merged in the cycles where the wrapper's WIRE is high")
    parser.add_argument("--merge-read", action="append", default=[], metavar="REGISTER=WIRE",
                        help="register read from the original in every cycle and checked in the cycles where the "
                             "wrapper's WIRE is high")
    parser.add_argument("--cut", action="append", default=[], metavar="INSTANCE:INPUTS:OUTPUTS",
                        help="combinational instance whose outputs on the mutated side are free, but equal the "
                             "original's whenever its inputs do; ports separated by commas")
    parser.add_argument("--any", action="append", default=[], metavar="WIRE=PATTERN",
                        help="undriven wrapper wire to drive with the OR of the original's wires matching PATTERN")
    parser.add_argument("--out", type=Path, required=True, help="RTLIL file to write")
    args = parser.parse_args()

    # Read the file list in the order of design.json
    order = [Path(name).name for name in json.loads(Path("design.json").read_text())["files"]]
    work = args.out.parent
    work.mkdir(parents=True, exist_ok=True)
    stem = args.out.stem
    flat = work / (stem + "_flat.il")

    # Build both sides and the wrapper over them
    cuts = []
    for entry in args.cut:
        instance, inputs, outputs = entry.split(":")
        cuts.append((instance, inputs.split(","), outputs.split(",")))
    script = side_script("gold", args.unit, [args.gold / name for name in order], args.param, args.expose,
                         cuts, False)
    script += side_script("gate", args.unit, [args.gate / name for name in order], args.param, args.expose,
                          cuts, True)
    defines = " ".join(f"-D {define}" for define in args.define)
    keep = " ".join(select(entry.split("=", 1)[1]) for entry in args.merge_when + args.merge_read + args.any)
    script += [
        "design -reset",
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        f"read_slang {defines} --top miter {' '.join(str(path) for path in args.wrapper)}",
        "hierarchy -top miter",
        "flatten",
    ]
    if keep:
        script.append(f"setattr -set keep 1 {keep}")
    script += [
        "opt_clean",
        f"write_rtlil {flat}",
    ]
    (work / (stem + ".ys")).write_text("\n".join(script) + "\n")
    log = work / (stem + "_yosys.log")
    with log.open("w") as out:
        result = subprocess.run(["yosys", "-s", str(work / (stem + ".ys"))], stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"miter: FAIL Yosys ended with status {result.returncode}, see {log}")
        return 1

    # Find each stored bit of the two sides under every name it has
    lines = flat.read_text().splitlines()
    start = lines.index("module \\miter")
    end = lines.index("end", start)
    widths, cells, links = read_module(lines[:end])
    alias = Aliases()
    for left, right in links:
        for one, other in zip(parse_bits(left, widths), parse_bits(right, widths)):
            alias.join(one, other)
    found = {GOLD: {}, GATE: {}}
    for cell in cells:
        for bit in parse_bits(cell["q"][1], widths):
            if not isinstance(bit, tuple):
                continue
            for name, index in alias.names(bit):
                for side in found:
                    if name.startswith(side):
                        found[side].setdefault((name[len(side):], index), bit)

    # Pair the bits by name, each once, under the first of their common
    # names, and note every name that they share
    pairs = {}
    names = {}
    taken = set()
    for key in sorted(found[GOLD].keys() & found[GATE].keys()):
        gold, gate = found[GOLD][key], found[GATE][key]
        names.setdefault((gold, gate), set()).add(key[0])
        if gold in taken or gate in taken:
            continue
        taken.update([gold, gate])
        pairs.setdefault(key[0], []).append((key[1], gold, gate))
    conditions = dict(entry.split("=", 1) for entry in args.merge_when)
    read_conditions = dict(entry.split("=", 1) for entry in args.merge_read)

    # Let the mutated side read the original registers. Each merged register
    # of the mutated side keeps its next state on a shadow wire.
    added = ["  wire $pair$init"]
    body = ["  cell $initstate $pair$initstate", "    connect \\Y $pair$init", "  end"]
    moved = {}
    counts = {"merged": 0, "free": 0, "unpaired": 0}

    def equal(name, gold, gate):
        added.append(f"  wire $pair${name}")
        body.extend([
            f"  cell $eq $pair$compare${name}",
            "    parameter \\A_SIGNED 0",
            f"    parameter \\A_WIDTH {len(gold)}",
            "    parameter \\B_SIGNED 0",
            f"    parameter \\B_WIDTH {len(gate)}",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {signal(gold)}",
            f"    connect \\B {signal(gate)}",
            f"    connect \\Y $pair${name}",
            "  end",
        ])
        return f"$pair${name}"

    def check(kind, name, condition, enable):
        body.extend([f"  cell {kind} {name}", f"    connect \\A {condition}", f"    connect \\EN {enable}", "  end"])

    for number, (local, bits) in enumerate(sorted(pairs.items())):
        gold = [bit for _, bit, _ in bits]
        gate = [bit for _, _, bit in bits]
        known = set().union(*(names[(one, other)] for _, one, other in bits))
        free = any(matches(name, args.free) for name in known)
        unpaired = any(matches(name, args.unpaired) for name in known)
        wire = next((wire for pattern, wire in conditions.items() for name in known if matches(name, [pattern])), None)
        read = next((wire for pattern, wire in read_conditions.items() for name in known if matches(name, [pattern])),
                    None)
        if free and wire is None:
            counts["free"] += len(bits)
            if not unpaired:
                check("$assume", f"\\start_equal:{local}", equal(f"start${number}", gold, gate), "$pair$init")
            else:
                counts["unpaired"] += len(bits)
            continue

        # Read the original, always or while the wrapper's wire is high
        shadow = []
        for bit in gate:
            moved[bit] = (SHADOW + "bits", len(moved))
            shadow.append(moved[bit])
        if read is not None:
            counts["merged"] += len(bits)
            body.append(f"  connect {signal(gate)} {signal(gold)}")
            check("$assert", f"\\equal_when:{local}", equal(f"when${number}", gold, shadow), f"\\{read}")
        elif wire is None:
            counts["merged"] += len(bits)
            body.append(f"  connect {signal(gate)} {signal(gold)}")
            check("$assert", f"\\stays_equal:{local}", equal(f"equal${number}", gold, shadow), "1'1")
        else:
            counts["free"] += len(bits)
            body.extend([
                f"  cell $mux $pair$select${number}",
                f"    parameter \\WIDTH {len(bits)}",
                f"    connect \\A {signal(shadow)}",
                f"    connect \\B {signal(gold)}",
                f"    connect \\S \\{wire}",
                f"    connect \\Y {signal(gate)}",
                "  end",
            ])
            check("$assert", f"\\equal_when:{local}", equal(f"when${number}", gold, shadow), f"\\{wire}")
        if unpaired:
            counts["unpaired"] += len(bits)
        else:
            check("$assume", f"\\start_equal:{local}", equal(f"start${number}", gold, shadow), "$pair$init")
    if moved:
        added.append(f"  wire width {len(moved)} {SHADOW}bits")

    # Move the merged flops' outputs onto the shadow wire
    for cell in cells:
        number, text = cell["q"]
        bits = parse_bits(text, widths)
        if any(bit in moved for bit in bits):
            lines[number] = "    connect \\Q " + signal([moved.get(bit, bit) for bit in bits])

    # Give each cut instance the original's outputs whenever its inputs match
    for number, (instance, inputs, outputs) in enumerate(cuts):
        ins = [(side + instance + "." + port, index) for port in inputs
               for side in [GOLD] for index in range(widths[GOLD + instance + "." + port])]
        outs = [(side + instance + "." + port, index) for port in outputs
                for side in [GOLD] for index in range(widths[GOLD + instance + "." + port])]
        same_in = equal(f"cut_in${number}", ins, [(GATE + wire[len(GOLD):], index) for wire, index in ins])
        same_out = equal(f"cut_out${number}", outs, [(GATE + wire[len(GOLD):], index) for wire, index in outs])
        check("$assume", f"\\cut:{instance}", same_out, same_in)

    # Drive each wrapper wire named by --any from the matching wires, in
    # place of the undefined value that the frontend gives an undriven wire
    for number, entry in enumerate(args.any):
        wire, pattern = entry.split("=", 1)
        lines = ["" if line == f"  connect \\{wire} 1'x" else line for line in lines]
        bits = [(name, index) for name in sorted(widths) if name.startswith(GOLD)
                and matches(name[len(GOLD):], [pattern]) for index in range(widths[name])]
        if not bits or "\\" + wire not in widths:
            print(f"miter: FAIL --any {entry} matches no wire of the original or names no wrapper wire")
            return 1
        body.extend([
            f"  cell $reduce_or $pair$any${number}",
            "    parameter \\A_SIGNED 0",
            f"    parameter \\A_WIDTH {len(bits)}",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {signal(bits)}",
            f"    connect \\Y \\{wire}",
            "  end",
        ])
    lines[end:end] = body
    lines[start + 1:start + 1] = added
    args.out.write_text("\n".join(lines) + "\n")
    apart = sum(1 for bit in found[GOLD].values() if bit not in taken)
    print(f"miter: {args.out}: {counts['merged']} register bits merged and checked, {counts['free']} kept apart "
          f"({counts['unpaired']} starting free), {len(set(found[GOLD].values())) - len(taken) // 2} bits of the "
          f"original without a partner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
