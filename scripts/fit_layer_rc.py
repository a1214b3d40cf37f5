#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance, fitted to a routed layout's extraction.

Reads the routed DEF and the SPEF that the flow's extraction wrote for it, sums each net's routed
length on each layer and its vias, and fits by least squares

    net wire capacitance = sum over layers of c_layer * length_layer
    net resistance       = sum over layers of r_layer * length_layer + r_via * vias

over the routed nets with at least --min-length um of wire. Power and ground nets are left out.
It prints the fit against the platform's values for the clock nets and for all nets, and writes a
Tcl file of set_layer_rc commands for the flow's estimates.

    fit_layer_rc.py --def 6_final.def --spef 6_final.spef --out flow/layer_rc.tcl --run R11
"""
import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def read_def(path):
    """Routed length per layer (um), via count and clock use of each net."""
    nets = {}
    scale = None
    in_nets = False
    name = None
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            if text.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                nets[name] = {"length": dict.fromkeys(LAYERS + ["Metal1"], 0.0), "vias": 0, "clock": False}
                layer = None
                last = None
            if name is None:
                continue
            if "+ USE CLOCK" in text:
                nets[name]["clock"] = True
            match = re.search(r"(?:\+ ROUTED|NEW) (Metal\d|TopMetal\d)\b(.*)", text)
            if match:
                layer = match.group(1)
                last = None
                rest = match.group(2)
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
                    if last is None:
                        last = (float(x), float(y))
                        continue
                    point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                    if layer in nets[name]["length"]:
                        nets[name]["length"][layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / scale
                    last = point
                if re.search(r"\)\s+\S*[Vv]ia\S*", rest):
                    nets[name]["vias"] += 1
    if scale is None:
        sys.exit("fit_layer_rc: no UNITS DISTANCE line in " + path)
    return nets


def read_spef(path):
    """Wire capacitance (pF) and summed resistance (ohm) of each net."""
    names = {}
    caps = {}
    resistances = {}
    c_unit = None
    r_unit = None
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                caps[net] = float(total) * c_unit
                resistances[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    resistances[net] += float(fields[3]) * r_unit
            elif line.startswith("*") and not caps:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
    if c_unit is None or r_unit is None:
        sys.exit("fit_layer_rc: no *C_UNIT or *R_UNIT line in " + path)
    return caps, resistances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="the run whose layout is read, named in the output")
    parser.add_argument("--min-length", type=float, default=50.0)
    args = parser.parse_args()

    nets = read_def(args.def_path)
    caps, resistances = read_spef(args.spef)
    rows = []
    for name, net in nets.items():
        if name not in caps:
            continue
        lengths = [net["length"][layer] for layer in LAYERS]
        if sum(lengths) < args.min_length:
            continue
        rows.append((name, net["clock"], lengths, net["vias"], caps[name], resistances[name]))
    clock_rows = [row for row in rows if row[1]]
    if len(rows) < 1000 or len(clock_rows) < 50:
        sys.exit(f"fit_layer_rc: too few nets to fit ({len(rows)} nets, {len(clock_rows)} clock nets)")

    lengths = np.array([row[2] for row in rows])
    vias = np.array([[row[3]] for row in rows])
    cap = np.array([row[4] for row in rows])
    res = np.array([row[5] for row in rows])
    c_fit, *_ = np.linalg.lstsq(lengths, cap, rcond=None)
    r_fit, *_ = np.linalg.lstsq(np.hstack([lengths, vias]), res, rcond=None)
    if np.any(c_fit <= 0) or np.any(r_fit[:-1] <= 0):
        sys.exit(f"fit_layer_rc: a fitted value is not positive: c {c_fit} r {r_fit}")

    platform_c = {"Metal2": 1.69121e-4, "Metal3": 1.82832e-4, "Metal4": 1.66454e-4, "Metal5": 8.57431e-5}
    platform_r = {"Metal2": 2.53519e-3, "Metal3": 1.54329e-3, "Metal4": 6.31424e-4, "Metal5": 6.84051e-4}

    def ratio(selected, values):
        estimate = np.array([sum(v * l for v, l in zip(values, row[2])) for row in selected])
        actual = np.array([row[4] for row in selected])
        return float(np.median(actual / estimate)), float(np.sum(actual) / np.sum(estimate))

    fitted = list(c_fit)
    platform = [platform_c[layer] for layer in LAYERS]
    summary = []
    for label, selected in (("clock nets", clock_rows), ("all nets", rows)):
        for which, values in (("platform", platform), ("fitted", fitted)):
            median, total = ratio(selected, values)
            summary.append(f"{label:10s} {len(selected):6d}  extracted / {which:8s} estimate: median {median:.3f}, summed {total:.3f}")

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/fit_layer_rc.py from {args.run}'s routed layout and the flow's extraction of it;\n")
        out.write("# do not edit. Per-layer wire resistance (kohm/um) and capacitance (pF/um) for the flow's estimates.\n")
        out.write(f"# Nets with at least {args.min_length:g} um of wire: {len(rows)}, of them {len(clock_rows)} clock nets.\n")
        for line in summary:
            out.write(f"#   {line}\n")
        out.write(f"#   via resistance fitted {r_fit[-1]:.3f} ohm per via\n")
        for layer, c_value, r_value in zip(LAYERS, c_fit, r_fit[:-1]):
            out.write(f"#   {layer}: platform c {platform_c[layer]:.4e} r {platform_r[layer]:.4e}\n")
        for layer, c_value, r_value in zip(LAYERS, c_fit, r_fit[:-1]):
            out.write(f"set_layer_rc -layer {layer} -resistance {r_value / 1000.0:.5e} -capacitance {c_value:.5e}\n")
    print("\n".join(summary))
    for layer, c_value, r_value in zip(LAYERS, c_fit, r_fit[:-1]):
        print(f"{layer}: c {c_value:.4e} pF/um (platform {platform_c[layer]:.4e}), "
              f"r {r_value / 1000.0:.4e} kohm/um (platform {platform_r[layer]:.4e})")


if __name__ == "__main__":
    main()
