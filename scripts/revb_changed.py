#!/usr/bin/env python3
"""Registers changed by revision B"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

MODULE = re.compile(r"^module (\S+)\s*\((.*?)\);\n(.*?)^endmodule", re.S | re.M)
INSTANCE = re.compile(r"^  (\\?\S+)\s+(\\\S+|\w+)\s*\(\n(.*?)\n  \);\n", re.S | re.M)
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign (.+?) = (.+?);", re.M)
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
LIB_PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*\n\s*direction\s*:\s*\"?(\w+)\"?", re.M)
STATE = re.compile(r"^\s*(ff|latch|statetable)\s*\(", re.M)
SLICE = re.compile(r"^(\w+)\[(\d+)(?::(\d+))?\]$")
SUFFIX = re.compile(r"\$_[A-Z0-9]+_$")
ANONYMOUS = re.compile(r"^_\d+_$")
ATTRIBUTE = re.compile(r"^\s*\(\*.*?\*\)\s*\n", re.M)


class Library:
    """Output pins of every cell, and the cells that hold state."""

    def __init__(self, path):
        text = path.read_text()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        self.outputs = {}
        self.sequential = set()
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            self.outputs[name] = {pin for pin, direction in LIB_PIN.findall(body) if direction == "output"}
            if STATE.search(body):
                self.sequential.add(name)


class Module:
    """One module of a netlist written by Yosys."""

    def __init__(self, name, ports, body):
        self.name = name
        self.ports = [port.strip() for port in ports.split(",") if port.strip()]
        self.body = body
        self.directions = {}
        self.widths = {}
        for kind, high, low, wire in DECLARATION.findall(body):
            if kind != "wire":
                self.directions[wire] = kind
            if high:
                self.widths[wire] = (int(high), int(low))
        self.instances = []
        self.spans = []
        for match in INSTANCE.finditer(body):
            pins = {}
            for line in match.group(3).splitlines():
                pin = PIN.match(line)
                if pin:
                    pins[pin.group(1)] = pin.group(2).strip()
            self.instances.append((match.group(1), match.group(2).lstrip("\\"), pins))
            self.spans.append(match.span())
        self.assigns = ASSIGN.findall(body)

    def bits(self, net):
        """The single-bit nets of a connection."""
        net = net.strip()
        if not net or net[0].isdigit():
            return []
        if net.startswith("{"):
            return [bit for part in net.strip("{} ").split(",") for bit in self.bits(part)]
        if net.startswith("\\"):
            return [net]
        match = SLICE.match(net)
        if match and match.group(3) is not None:
            high, low = int(match.group(2)), int(match.group(3))
            step = 1 if high >= low else -1
            return [f"{match.group(1)}[{i}]" for i in range(low, high + step, step)]
        if match or net not in self.widths:
            return [net]
        high, low = self.widths[net]
        return [f"{net}[{i}]" for i in range(min(high, low), max(high, low) + 1)]

    def registers(self, library):
        """Register name to instance name, cell type and pins. A register whose
        instance lost its name is named after the net on its output."""
        found = {}
        for cell_type, name, pins in self.instances:
            if cell_type in library.sequential:
                if ANONYMOUS.match(name):
                    nets = [pins[pin] for pin in sorted(library.outputs[cell_type]) if pins.get(pin)]
                    key = "net " + (nets[0].lstrip("\\") if nets else name)
                else:
                    key = SUFFIX.sub("", name)
                found[key] = (name, cell_type, pins)
        return found

    def reached_registers(self, library, port):
        """Registers whose input cone reaches back to an input port, and through which pins."""
        loads = {}
        for index, (cell_type, _, pins) in enumerate(self.instances):
            outputs = library.outputs.get(cell_type, set())
            for pin, net in pins.items():
                if pin not in outputs:
                    for bit in self.bits(net):
                        loads.setdefault(bit, []).append((index, pin))
        aliases = {}
        for left, right in self.assigns:
            for left_bit, right_bit in zip(self.bits(left), self.bits(right)):
                aliases.setdefault(right_bit, []).append(left_bit)
        pending = list(self.bits(port))
        seen = set()
        reached = {}
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            pending.extend(aliases.get(bit, []))
            for index, pin in loads.get(bit, []):
                cell_type, name, pins = self.instances[index]
                if cell_type in library.sequential:
                    reached.setdefault(name, set()).add(pin)
                    continue
                for out_pin in library.outputs.get(cell_type, set()):
                    pending.extend(self.bits(pins.get(out_pin, "")))
        return reached


def read_netlist(path):
    """Modules by name, without attributes, which name the source paths."""
    text = ATTRIBUTE.sub("", path.read_text())
    return {match.group(1).lstrip("\\"): Module(*match.groups()) for match in MODULE.finditer(text)}


def unit_path(name):
    """Instance path of a uniquified module, fde_loader$medano.u_loader giving u_loader."""
    return name.split("$", 1)[1].split(".", 1)[1].replace(".", "/") if "$" in name else ""


def cut(side, module, library, compared, inputs):
    """The module with its registers replaced by ports named after them."""
    declarations = []
    assigns = []
    # Escaped names end at white space, so a space precedes each semicolon
    for reg, (name, cell_type, pins) in module.registers(library).items():
        for pin, net in pins.items():
            port = inputs.get((reg, pin)) if pin in library.outputs[cell_type] else compared.get((reg, pin))
            if port is None:
                continue
            if pin in library.outputs[cell_type]:
                declarations.append(f"  input {port};")
                if net:
                    assigns.append(f"  assign {net} = {port} ;")
            else:
                declarations.append(f"  output {port};")
                assigns.append(f"  assign {port} = {net or chr(39) + 'b0'} ;")
    kept = []
    position = 0
    for (cell_type, _, _), (start, end) in zip(module.instances, module.spans):
        if cell_type in library.sequential:
            kept.append(module.body[position:start])
            position = end
    kept.append(module.body[position:])
    return declarations, "".join(kept), assigns


def compare(module_base, module_revb, library, liberty, work):
    """Registers of one module whose next state differs between the revisions."""
    base_regs = module_base.registers(library)
    revb_regs = module_revb.registers(library)
    shared = sorted(set(base_regs) & set(revb_regs))
    compared = {}
    inputs = {}
    for reg in sorted(set(base_regs) | set(revb_regs)):
        for regs in (base_regs, revb_regs):
            if reg in regs:
                for pin in regs[reg][2]:
                    if pin in library.outputs[regs[reg][1]]:
                        inputs.setdefault((reg, pin), f"q{len(inputs)}")
                    elif reg in shared and pin != "CLK":
                        compared.setdefault((reg, pin), f"d{len(compared)}")
    parts = {}
    for side, module in (("base", module_base), ("revb", module_revb)):
        parts[side] = cut(side, module, library, compared, inputs)
    register_inputs = {side: {line.split()[-1].rstrip(";") for line in part[0] if line.startswith("  input")}
                       for side, part in parts.items()}
    sides = []
    for side, module, other in (("base", module_base, module_revb), ("revb", module_revb, module_base)):
        declarations, body, assigns = parts[side]
        declarations = list(declarations)
        other_side = "revb" if side == "base" else "base"
        for port in sorted(register_inputs[other_side] - register_inputs[side]):
            declarations.append(f"  input {port};")
        for port, direction in other.directions.items():
            if port not in module.directions and direction == "input":
                high, low = other.widths.get(port, (0, 0))
                size = f"[{high}:{low}] " if port in other.widths else ""
                declarations.append(f"  input {size}{port};")
        names = module.ports + [line.split()[-1].rstrip(";") for line in declarations]
        sides.append(f"module side_{side} ({', '.join(names)});\n" + "\n".join(declarations) + "\n" + body
                     + "\n".join(assigns) + "\nendmodule\n")
    work.mkdir(parents=True, exist_ok=True)
    (work / "sides.v").write_text("".join(sides))
    script = [f"read_liberty -ignore_miss_func {liberty}",
              f"read_verilog {work}/sides.v",
              "hierarchy -check",
              "flatten",
              "opt_clean",
              "miter -equiv -flatten -make_outcmp side_base side_revb miter",
              "hierarchy -top miter"]
    results = work / "results.txt"
    checks = sorted(compared.items(), key=lambda item: int(item[1][1:]))
    for (reg, pin), port in checks:
        script.append(f"tee -q -a {results} log check {port}")
        script.append(f"tee -q -a {results} sat -prove cmp_{port} 1")
    (work / "compare.ys").write_text("\n".join(script) + "\n")
    results.write_text("")
    with (work / "compare.log").open("w") as out:
        status = subprocess.run(["yosys", "-s", str(work / "compare.ys")], stdout=out, stderr=subprocess.STDOUT,
                                timeout=1800).returncode
    if status != 0:
        raise RuntimeError(f"Yosys ended with status {status}, see {work}/compare.log")
    parts = re.split(r"^check (d\d+)$", results.read_text(), flags=re.M)[1:]
    verdicts = {parts[i]: parts[i + 1] for i in range(0, len(parts), 2)}
    changed = {}
    for (reg, pin), port in checks:
        verdict = verdicts.get(port, "")
        if "SUCCESS!" not in verdict and "FAIL!" not in verdict:
            raise RuntimeError(f"no verdict for {reg} pin {pin}, see {work}/compare.log")
        if "FAIL!" in verdict:
            changed.setdefault(reg, []).append(pin)
    retyped = [reg for reg in shared if base_regs[reg][1] != revb_regs[reg][1]]
    return base_regs, revb_regs, changed, retyped, len(checks)


def unread_registers(top, unit, module, library, netlist):
    """Registers of a unit in the top module whose outputs no read port reaches."""
    read = set()
    live_ports = set()
    connections = {}
    for cell_type, name, pins in top.instances:
        outputs = library.outputs.get(cell_type)
        if outputs is None and cell_type.lstrip("\\") in netlist:
            child = netlist[cell_type.lstrip("\\")]
            outputs = {port for port, direction in child.directions.items() if direction == "output"}
        for pin, net in pins.items():
            if name == unit:
                connections[pin] = top.bits(net)
            elif pin not in (outputs or set()):
                read.update(top.bits(net))
    for left, right in top.assigns:
        read.update(top.bits(right))
    for port, direction in top.directions.items():
        if direction == "output":
            read.update(top.bits(port))
    for pin, bits in connections.items():
        if module.directions.get(pin) == "output" and read & set(bits):
            live_ports.add(pin)

    # Walk back from the read ports through every driver
    drivers = {}
    for index, (cell_type, name, pins) in enumerate(module.instances):
        outputs = library.outputs.get(cell_type)
        if outputs is None and cell_type.lstrip("\\") in netlist:
            child = netlist[cell_type.lstrip("\\")]
            outputs = {port for port, direction in child.directions.items() if direction == "output"}
        for pin, net in pins.items():
            # Take every pin of a macro as an output and an input
            if outputs is None or pin in outputs:
                for bit in module.bits(net):
                    drivers[bit] = (index, outputs or set())
    aliases = {}
    for left, right in module.assigns:
        for left_bit, right_bit in zip(module.bits(left), module.bits(right)):
            aliases[left_bit] = right_bit
    pending = [bit for port in live_ports for bit in module.bits(port)]
    seen = set()
    live = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in aliases:
            pending.append(aliases[bit])
        if bit in drivers:
            index, outputs = drivers[bit]
            if index not in live:
                live.add(index)
                for pin, net in module.instances[index][2].items():
                    if pin not in outputs:
                        pending.extend(module.bits(net))
    unread = {name for index, (_, name, _) in enumerate(module.instances) if index not in live}
    registers = {reg for reg, (name, _, _) in module.registers(library).items() if name in unread}
    return registers, unread


def changed_rtl_modules(base_rtl, revb_rtl):
    """Modules declared in the RTL files that the patches change."""
    names = set()
    for revb_file in sorted(revb_rtl.glob("*.sv")):
        base_file = base_rtl / revb_file.name
        if not base_file.exists() or base_file.read_text() != revb_file.read_text():
            names.update(re.findall(r"^module\s+(\w+)", revb_file.read_text(), re.M))
    return names


def splice(base_path, revb_path, names, out):
    """Revision A's netlist with the named modules taken from revision B's."""
    raw = re.compile(r"^(?:\(\*.*?\*\)\s*\n)*module (\S+)\s*\(.*?^endmodule\n", re.S | re.M)
    revb_text = {match.group(1).lstrip("\\"): match.group(0) for match in raw.finditer(revb_path.read_text())}
    taken = []

    def replace(match):
        name = match.group(1).lstrip("\\")
        if name in names:
            taken.append(name)
            return revb_text[name]
        return match.group(0)

    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(raw.sub(replace, base_path.read_text()))
    return taken


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, required=True, help="revision A's synthesized netlist")
    parser.add_argument("--revb", type=Path, required=True, help="revision B's synthesized netlist")
    parser.add_argument("--base-rtl", type=Path, required=True, help="revision A's rtl folder")
    parser.add_argument("--revb-rtl", type=Path, required=True, help="revision B's rtl folder")
    parser.add_argument("--liberty", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True, help="register list")
    parser.add_argument("--delta", type=Path, help="revision A's netlist with the changed modules of revision B")
    parser.add_argument("--top", default="medano")
    args = parser.parse_args()

    print("revb_changed: reading the Liberty file and both netlists")
    library = Library(args.liberty)
    base = read_netlist(args.base)
    revb = read_netlist(args.revb)
    if args.top not in base or args.top not in revb:
        print(f"revb_changed: FAIL, no module {args.top} in both netlists")
        return 1
    only = sorted(set(base) ^ set(revb))
    if only:
        print("revb_changed: FAIL, modules in one netlist only: " + ", ".join(only))
        return 1

    # Sort the modules that differ by whether their RTL changed
    rtl_changed = changed_rtl_modules(args.base_rtl, args.revb_rtl)
    print(f"revb_changed: RTL modules changed by the patches: {', '.join(sorted(rtl_changed))}")
    differing = [name for name in sorted(base)
                 if (base[name].ports, base[name].body) != (revb[name].ports, revb[name].body)]
    changed = [name for name in sorted(base) if name.split("$", 1)[0] in rtl_changed]
    for name in differing:
        if name not in changed:
            print(f"revb_changed: {name} differs from an unchanged RTL module, by synthesis order only: "
                  f"{len(base[name].instances)} and {len(revb[name].instances)} cells")

    rows = []
    counts = []
    for name in changed:
        counts.append((name, len(base[name].instances), len(revb[name].instances)))
        if name == args.top:
            continue
        unit = unit_path(name)
        print(f"revb_changed: comparing the next state of every register in {unit}")
        base_regs, revb_regs, differs, retyped, checked = compare(base[name], revb[name], library, args.liberty,
                                                                  args.work / unit.replace("/", "_"))
        new_inputs = [port for port, direction in revb[name].directions.items()
                      if direction == "input" and port not in base[name].directions]
        reached = {}
        for port in new_inputs:
            for instance, pins in revb[name].reached_registers(library, port).items():
                reached.setdefault(instance, set()).update(pins)
        print(f"revb_changed: {unit}: {checked} register inputs compared, {len(differs)} registers differ, "
              f"{len(reached)} reached from {', '.join(new_inputs) or 'no new input'}")

        def label(reg):
            base_name, revb_name = base_regs[reg][0], revb_regs[reg][0]
            return f"{unit}/{base_name}" + (f" (B {revb_name})" if revb_name != base_name else "")

        for reg in sorted(set(base_regs) & set(revb_regs)):
            in_cone = revb_regs[reg][0] in reached
            if in_cone:
                pins = ", ".join(sorted(reached[revb_regs[reg][0]]))
                verdict = "differs" if reg in differs else "is unchanged"
                rows.append((label(reg), f"{' and '.join(new_inputs)} reaches pin {pins}, next state {verdict}"))
            elif reg in differs:
                rows.append((label(reg), "gates differ outside the state codes in use, next state in the RTL "
                                         f"unchanged ({', '.join(new_inputs)} does not reach it)"))
        for reg in retyped:
            rows.append((label(reg), f"cell {base_regs[reg][1]} becomes {revb_regs[reg][1]}"))
        for reg in sorted(set(revb_regs) - set(base_regs)):
            rows.append((f"{unit}/{revb_regs[reg][0]}", "only in revision B"))
        for reg in sorted(set(base_regs) - set(revb_regs)):
            rows.append((f"{unit}/{base_regs[reg][0]}", "only in revision A"))

    # Registers that the top leaves unread are removed in the floorplan step
    print("revb_changed: finding registers whose outputs the top module leaves unread")
    unread_counts = []
    for cell_type, name, _ in base[args.top].instances:
        module_name = cell_type.lstrip("\\")
        if module_name not in base:
            continue
        base_unread, base_cells = unread_registers(base[args.top], name, base[module_name], library, base)
        revb_unread, revb_cells = unread_registers(revb[args.top], name, revb[module_name], library, revb)
        regs = revb[module_name].registers(library)
        if base_cells != revb_cells:
            unread_counts.append((module_name, len(base_cells), len(revb_cells)))
        for reg in sorted(base_unread - revb_unread):
            rows.append((f"{name}/{regs[reg][0]}", "unread in revision A and removed there, new in revision B"))
        for reg in sorted(revb_unread - base_unread):
            rows.append((f"{name}/{regs[reg][0]}", "unread in revision B"))

    width = max([len(path) for path, _ in rows] + [8])
    lines = ["# Generated by make revb-changed (scripts/revb_changed.py) from both revisions' synthesized netlists",
             "#",
             "# Cells in each changed module, revision A and revision B"]
    lines += [f"#   {name}: {base_cells}, {revb_cells}" for name, base_cells, revb_cells in counts]
    lines.append("# Cells that the top module leaves unread, which the floorplan step removes, revision A and B")
    lines += [f"#   {name}: {base_cells}, {revb_cells}" for name, base_cells, revb_cells in unread_counts]
    lines.append("#")
    lines.append(f"# {'register'.ljust(width - 2)}  change")
    lines += [f"{path.ljust(width)}  {change}" for path, change in rows]
    args.out.write_text("\n".join(lines) + "\n")
    for line in lines[2:]:
        print("revb_changed: " + line.lstrip("# "))
    print(f"revb_changed: {len(rows)} registers written to {args.out}")

    if args.delta:
        taken = splice(args.base, args.revb, set(changed), args.delta)
        if sorted(taken) != sorted(changed):
            print(f"revb_changed: FAIL, spliced {', '.join(taken)} of {', '.join(changed)}")
            return 1
        print(f"revb_changed: {args.delta}: revision A's netlist with {', '.join(taken)} of revision B")
    return 0


if __name__ == "__main__":
    sys.exit(main())
