"""Layer parasitics fitted to an extracted layout"""
import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
ROUTED = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path):
    """Return each routed net's length per layer, via count and use."""
    nets = {}
    index = {name: i for i, name in enumerate(LAYERS)}
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                break
        else:
            sys.exit(f"rc_fit: no NETS section in {path}")
        name = None
        for line in handle:
            if line.startswith("END NETS"):
                return nets
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "-":
                name = tokens[1].replace("\\", "")
                nets[name] = [np.zeros(len(LAYERS)), 0, "SIGNAL"]
            if "USE" in tokens:
                nets[name][2] = tokens[tokens.index("USE") + 1]
            for key in ("ROUTED", "NEW"):
                if key not in tokens:
                    continue
                start = tokens.index(key) + 1
                layer = tokens[start]
                rest = " ".join(tokens[start + 1:])
                previous = None
                for x, y in ROUTED.findall(rest):
                    current = (int(x), int(y)) if previous is None else (
                        previous[0] if x == "*" else int(x),
                        previous[1] if y == "*" else int(y))
                    if previous is not None and layer in index:
                        step = abs(current[0] - previous[0]) + abs(current[1] - previous[1])
                        nets[name][0][index[layer]] += step / 1000.0
                    previous = current
                tail = rest.split(")")[-1].strip().rstrip(";").strip()
                if tail.startswith("Via"):
                    nets[name][1] += 1
    sys.exit(f"rc_fit: {path} ends inside its NETS section")


def read_spef(path):
    """Return each net's total capacitance (fF) and summed resistance (ohm)."""
    names = {}
    nets = {}
    unit = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                unit = float(parts[1]) * {"PF": 1000.0, "FF": 1.0}[parts[2]]
            elif line.startswith("*D_NET"):
                parts = line.split()
                current = names.get(parts[1], parts[1])
                nets[current] = [float(parts[2]) * unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                if line[1:2].isdigit() and current is None:
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                section = None
            elif section == "res":
                parts = line.split()
                if len(parts) == 4:
                    nets[current][1] += float(parts[3])
    if unit is None or not nets:
        sys.exit(f"rc_fit: no *C_UNIT or no nets in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("spef_file", help="extraction at the typical corner")
    parser.add_argument("--via-ohms", type=float, default=20.0, help="resistance of each cut in the extraction")
    parser.add_argument("--slow-scale", type=float, default=1.12, help="capacitance scale of the slow corner's extraction")
    parser.add_argument("--fast-scale", type=float, default=0.88, help="capacitance scale of the fast corner's extraction")
    parser.add_argument("--source", required=True, help="the run that the inputs come from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    routes = read_def(args.def_file)
    extracted = read_spef(args.spef_file)
    common = [n for n in extracted if n in routes and routes[n][0].sum() > 0]
    print(f"rc_fit: {len(common)} nets in both ({len(routes)} in the DEF, {len(extracted)} in the SPEF)")
    if len(common) < 0.9 * len(extracted):
        sys.exit("rc_fit: under 90% of the extracted nets have routes in the DEF")

    # Fit capacitance per um of each layer and per via, and resistance per um
    lengths = np.array([routes[n][0] for n in common])
    vias = np.array([routes[n][1] for n in common], dtype=float)
    capacitance = np.array([extracted[n][0] for n in common])
    resistance = np.array([extracted[n][1] for n in common])
    cap_fit, *_ = np.linalg.lstsq(np.column_stack([lengths, vias]), capacitance, rcond=None)
    res_fit, *_ = np.linalg.lstsq(lengths, resistance - args.via_ohms * vias, rcond=None)
    if (cap_fit <= 0).any() or (res_fit <= 0).any():
        sys.exit(f"rc_fit: a fitted value is not positive: {cap_fit} {res_fit}")
    predicted = np.column_stack([lengths, vias]) @ cap_fit
    long_nets = lengths.sum(axis=1) > 500
    print(f"rc_fit: extracted over fitted capacitance, median {np.median(capacitance / predicted):.3f}, "
          f"nets over 500 um {np.median(capacitance[long_nets] / predicted[long_nets]):.3f}")

    # Average per um of signal and clock nets, vias included, for placement estimates
    averages = {}
    for use in ("SIGNAL", "CLOCK"):
        chosen = np.array([routes[n][2] == use for n in common])
        total = lengths[chosen].sum()
        averages[use] = (capacitance[chosen].sum() / total, resistance[chosen].sum() / total)

    # Write the layer values for each corner, in kohm and pF per um
    lines = [
        "# Layer parasitics fitted to the sign-off extraction",
        f"# Written by scripts/rc_fit.py from {args.source}; do not edit.",
        "",
    ]
    for label, layer_cap, layer_res in zip(LAYERS, cap_fit, res_fit):
        lines.append(f"# {label}: {layer_cap * 1000:.1f} aF/um, {layer_res:.3f} ohm/um (typical)")
    lines.append(f"# each via: {cap_fit[-1] * 1000:.1f} aF, {args.via_ohms:.1f} ohm")
    lines.append("")
    for corner, scale in (("slow", args.slow_scale), ("fast", args.fast_scale)):
        lines.append(f"# Corner {corner}, capacitance at {scale} of the typical")
        for label, layer_cap, layer_res in zip(LAYERS, cap_fit, res_fit):
            lines.append(f"set_layer_rc -corner {corner} -layer {label} "
                         f"-resistance {layer_res * 1e-3:.4e} -capacitance {layer_cap * scale * 1e-3:.4e}")
        for via in ("Via1", "Via2", "Via3", "Via4"):
            lines.append(f"set_layer_rc -corner {corner} -via {via} -resistance {args.via_ohms * 1e-3:.4e}")
        for use, flag in (("SIGNAL", "-signal"), ("CLOCK", "-clock")):
            cap, res = averages[use]
            lines.append(f"set_wire_rc -corner {corner} {flag} -resistance {res * 1e-3:.4e} -capacitance {cap * scale * 1e-3:.4e}")
        lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"rc_fit: wrote {args.out}")


if __name__ == "__main__":
    main()
