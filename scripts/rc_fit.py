#!/usr/bin/env python3
"""Fit the flow's per-layer wire resistance and capacitance to sign-off's
extraction of a routed run.

The flow estimates parasitics from per-layer values per micron (set_layer_rc).
This script reads the routed DEF, measures each signal net's wire length on
each routing layer and its via count on each cut layer, reads the same nets'
total capacitance and total resistance from a SPEF of sign-off's extraction,
and fits per-layer values by least squares. It writes a Tcl file of
set_layer_rc and set_wire_rc commands for the flow (LAYER_PARASITICS_FILE),
with capacitance scaled per corner by the factors that sign-off's SPEF of
that corner carries in its C_UNIT line.

Usage: rc_fit.py DEF TYPICAL_SPEF OUT.tcl [--corner NAME=SPEF ...]
"""

import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
VIA_LAYER = {"Metal1": "Via1", "Metal2": "Via2", "Metal3": "Via3", "Metal4": "Via4"}
MIN_LENGTH_UM = 20.0


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    """Return {net: (lengths per layer in um, vias per cut layer)} and the DEF units."""
    nets = {}
    units = 1000.0
    in_nets = False
    current = None
    point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if text.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                name = clean(text.split()[1])
                current = ([0.0] * len(LAYERS), [0] * len(CUTS))
                nets[name] = current
            if current is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not match:
                continue
            layer, rest = match.group(1), match.group(2)
            if layer not in LAYERS:
                continue
            if "RECT" in rest:
                continue
            points = point.findall(rest)
            tail = point.sub(" ", rest).split()
            xs = []
            ys = []
            for x, y in points:
                xs.append(xs[-1] if x == "*" else float(x))
                ys.append(ys[-1] if y == "*" else float(y))
            for index in range(1, len(xs)):
                length = abs(xs[index] - xs[index - 1]) + abs(ys[index] - ys[index - 1])
                current[0][LAYERS.index(layer)] += length / units
            via_names = [token for token in tail if token.startswith("Via")]
            for via in via_names:
                cut = via.split("_")[0]
                if cut in CUTS:
                    current[1][CUTS.index(cut)] += 1
    return nets


def read_spef(path):
    """Return {net: (total capacitance in the file's unit, total resistance), c_unit_scale}."""
    names = {}
    values = {}
    c_scale = 1.0
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                c_scale = float(parts[1])
                if parts[2].upper() != "PF":
                    sys.exit(f"rc_fit: {path}: capacitance unit {parts[2]} is not PF")
                continue
            if line.startswith("*R_UNIT"):
                parts = line.split()
                if float(parts[1]) != 1.0 or parts[2].upper() != "OHM":
                    sys.exit(f"rc_fit: {path}: resistance unit {parts[1]} {parts[2]} is not 1 OHM")
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2:
                    key, name = line.split()
                    names[key] = clean(name)
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                parts = line.split()
                current = names.get(parts[1], clean(parts[1]))
                values[current] = [float(parts[2]), 0.0]
                section = "net"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
                continue
            if line.startswith("*END"):
                section = None
                current = None
                continue
            if section == "res" and current is not None:
                parts = line.split()
                if len(parts) == 4:
                    values[current][1] += float(parts[3])
    return values, c_scale


def solve(rows, targets):
    """Least squares by the normal equations (a handful of unknowns)."""
    size = len(rows[0])
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for row, target in zip(rows, targets):
        for i in range(size):
            if row[i] == 0.0:
                continue
            vector[i] += row[i] * target
            for j in range(size):
                matrix[i][j] += row[i] * row[j]
    used = [i for i in range(size) if matrix[i][i] > 0.0]
    a = [[matrix[i][j] for j in used] + [vector[i]] for i in used]
    n = len(used)
    for col in range(n):
        pivot = max(range(col, n), key=lambda r: abs(a[r][col]))
        a[col], a[pivot] = a[pivot], a[col]
        for r in range(n):
            if r != col and a[col][col] != 0.0:
                factor = a[r][col] / a[col][col]
                for k in range(col, n + 1):
                    a[r][k] -= factor * a[col][k]
    result = [0.0] * size
    for index, i in enumerate(used):
        result[i] = a[index][n] / a[index][index]
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--corner", action="append", default=[],
                        help="NAME=SPEF: a corner whose capacitance scale is read from its SPEF")
    parser.add_argument("--source", default="", help="text naming the run, for the file header")
    args = parser.parse_args()

    nets = read_def(args.def_file)
    values, typical_scale = read_spef(args.spef)
    rows_c, targets_c, rows_r, targets_r = [], [], [], []
    for name, (lengths, vias) in nets.items():
        if name not in values or sum(lengths) < MIN_LENGTH_UM:
            continue
        cap, res = values[name]
        rows_c.append(lengths)
        targets_c.append(cap * typical_scale)
        rows_r.append(lengths + [float(v) for v in vias])
        targets_r.append(res)
    if len(rows_c) < 1000:
        sys.exit(f"rc_fit: only {len(rows_c)} nets matched between the DEF and the SPEF")
    cap = solve(rows_c, targets_c)
    res = solve(rows_r, targets_r)

    def rms(rows, targets, coeffs):
        total = sum((sum(r * c for r, c in zip(row, coeffs)) - t) ** 2 for row, t in zip(rows, targets))
        mean = sum(targets) / len(targets)
        return (total / len(targets)) ** 0.5, mean

    cap_err, cap_mean = rms(rows_c, targets_c, cap)
    res_err, res_mean = rms(rows_r, targets_r, res)

    scales = {}
    for item in args.corner:
        corner, path = item.split("=", 1)
        with open(path) as handle:
            for line in handle:
                if line.startswith("*C_UNIT"):
                    scales[corner] = float(line.split()[1]) / typical_scale
                    break
        if corner not in scales:
            sys.exit(f"rc_fit: {path} has no C_UNIT line")

    lines = [
        "# Per-layer wire parasitics for the flow's estimates",
        "#",
        "# Generated by scripts/rc_fit.py; do not edit. Fitted by least squares to",
        f"# sign-off's extraction of {args.source or args.def_file}",
        f"# over {len(rows_c)} signal nets of at least {MIN_LENGTH_UM:.0f} um.",
        f"# Capacitance: rms error {cap_err * 1e3:.2f} fF on a mean of {cap_mean * 1e3:.2f} fF;",
        f"# resistance: rms error {res_err:.1f} ohm on a mean of {res_mean:.1f} ohm.",
        "# Units: kohm and pF per um, kohm per cut, as the flow's Liberty units.",
        "",
        "# Each corner's capacitance carries sign-off's scale for that corner.",
        "set dirc_rc_scale [dict create " + " ".join(f"{k} {v:.4f}" for k, v in sorted(scales.items())) + "]",
        "proc dirc_set_rc { corner_args scale } {",
    ]
    for index, layer in enumerate(LAYERS):
        r_value = max(res[index], 1e-6) / 1000.0
        c_value = max(cap[index], 1e-9)
        lines.append(f"  set_layer_rc {{*}}$corner_args -layer {layer} -resistance {r_value:.5e} "
                     f"-capacitance [expr {{{c_value:.5e} * $scale}}]")
    for index, cut in enumerate(CUTS):
        r_value = max(res[len(LAYERS) + index], 1e-3) / 1000.0
        lines.append(f"  set_layer_rc {{*}}$corner_args -via {cut} -resistance {r_value:.5e}")
    signal_r = res[LAYERS.index("Metal3")] / 1000.0
    signal_c = cap[LAYERS.index("Metal3")]
    clock_r = res[LAYERS.index("Metal4")] / 1000.0
    clock_c = cap[LAYERS.index("Metal4")]
    lines += [
        f"  set_wire_rc {{*}}$corner_args -signal -resistance {signal_r:.5e} -capacitance [expr {{{signal_c:.5e} * $scale}}]",
        f"  set_wire_rc {{*}}$corner_args -clock -resistance {clock_r:.5e} -capacitance [expr {{{clock_c:.5e} * $scale}}]",
        "}",
        "set dirc_corners [sta::get_scenes]",
        "if {[llength $dirc_corners] > 1} {",
        "  foreach name $dirc_corners {",
        "    set scale 1.0",
        "    foreach {key value} $dirc_rc_scale {",
        "      if {[string match \"${key}*\" $name]} { set scale $value }",
        "    }",
        "    dirc_set_rc [list -corner $name] $scale",
        "  }",
        "} else {",
        "  dirc_set_rc {} 1.0",
        "}",
        "",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    for index, layer in enumerate(LAYERS):
        print(f"rc_fit: {layer}: {res[index]:.3f} ohm/um, {cap[index] * 1e3:.4f} fF/um")
    for index, cut in enumerate(CUTS):
        print(f"rc_fit: {cut}: {res[len(LAYERS) + index]:.2f} ohm")
    print(f"rc_fit: {len(rows_c)} nets; C rms {cap_err * 1e3:.2f} fF (mean {cap_mean * 1e3:.2f}); "
          f"R rms {res_err:.1f} ohm (mean {res_mean:.1f})")


if __name__ == "__main__":
    main()
