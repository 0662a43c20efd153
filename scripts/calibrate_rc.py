#!/usr/bin/env python3
"""Fit the flow's wire estimates to the extraction of a routed block.

Reads the per-net CSV of scripts/wire_lengths.tcl (routed length on each
layer, via counts, Steiner length of the placement estimate, net class)
and the SPEF of the same block, and prints, against the values that the
flow uses now:

* resistance and capacitance per um on M2 to M7, fitted by least squares
  to each net's extracted total wire capacitance and total resistance;
* for each net class (signal, clock leaf, clock trunk, all clock nets)
  the resistance and capacitance per um of Steiner length that make the
  placement estimate (estimate_parasitics -placement) give the extracted
  totals, with the routed-to-Steiner length ratio and the layer mix.

With --tcl FILE it writes the layer values as set_layer_rc commands and
the signal and all-clock values as set_wire_rc commands.

The script fails when a file is missing, when a CSV or SPEF line does not
parse, when fewer than 90% of the CSV's nets are found in the SPEF, or when
a fitted value is not positive.

Usage: calibrate_rc.py --csv NETS.csv --spef BLOCK.spef --setrc setRC.tcl
       [--clock-layer M5] [--tcl OUT.tcl] [--source TEXT]
"""
import argparse
import csv
import re
import sys

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
FIT_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def fail(message):
    print(f"calibrate_rc: FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_setrc(path):
    """Layer and class values of the platform's set_layer_rc/set_wire_rc."""
    layer_rc, wire_rc = {}, {}
    with open(path) as stream:
        for line in stream:
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            values = dict(zip(words[1::2], words[2::2]))
            if words[0] == "set_layer_rc" and "-layer" in words:
                layer = words[words.index("-layer") + 1]
                layer_rc[layer] = (float(values.get("-resistance", "nan")),
                                   float(values.get("-capacitance", "nan")))
            elif words[0] == "set_wire_rc":
                kind = words[1].lstrip("-")
                rest = dict(zip(words[2::2], words[3::2]))
                wire_rc[kind] = (float(rest["-resistance"]), float(rest["-capacitance"]))
    if not layer_rc or "signal" not in wire_rc:
        fail(f"no set_layer_rc or set_wire_rc -signal in {path}")
    return layer_rc, wire_rc


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    names, caps, ress = {}, {}, {}
    c_scale, r_scale = None, None
    section = None
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"FF": 1.0, "PF": 1e3, "F": 1e15}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line == "*NAME_MAP":
                section = "names"
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3 or c_scale is None or r_scale is None:
                    fail(f"{path}:{number}: cannot read '{line}'")
                key = words[1]
                net = plain(names.get(key, key))
                caps[net] = float(words[2]) * c_scale
                ress[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section, net = None, None
            elif line.startswith("*CONN") or line.startswith("*CAP"):
                section = "skip"
            elif section == "names":
                if line.startswith("*") and not line.startswith("*D_NET"):
                    words = line.split()
                    if len(words) == 2 and words[0][1:].isdigit():
                        names[words[0]] = words[1]
                        continue
                    section = None
            elif section == "res":
                words = line.split()
                if len(words) != 4:
                    fail(f"{path}:{number}: cannot read resistor '{line}'")
                ress[net] += float(words[3]) * r_scale
    if not caps:
        fail(f"no *D_NET in {path}")
    return caps, ress


def read_nets(path):
    rows = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        for number, row in enumerate(reader, 2):
            try:
                rows.append({
                    "net": plain(row["net"]),
                    "class": row["class"],
                    "steiner": float(row["steiner_um"]),
                    "length": np.array([float(row[l]) for l in LAYERS]),
                    "vias": np.array([float(row[c]) for c in CUTS]),
                })
            except (KeyError, ValueError) as error:
                fail(f"{path}:{number}: {error}")
    if not rows:
        fail(f"no nets in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--setrc", required=True)
    parser.add_argument("--clock-layer", default="M5",
                        help="layer whose values the flow's clock estimate uses now")
    parser.add_argument("--tcl")
    parser.add_argument("--source", default="")
    args = parser.parse_args()

    for path in (args.csv, args.spef, args.setrc):
        try:
            open(path).close()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
    layer_rc, wire_rc = read_setrc(args.setrc)
    caps, ress = read_spef(args.spef)
    nets = read_nets(args.csv)
    found = [n for n in nets if n["net"] in caps]
    share = len(found) / len(nets)
    print(f"nets: {len(nets)} routed in the CSV, {len(found)} ({100 * share:.1f}%) found in the SPEF")
    if share < 0.9:
        fail(f"only {100 * share:.1f}% of the routed nets are in the SPEF")

    index = [LAYERS.index(l) for l in FIT_LAYERS]
    lengths = np.array([n["length"] for n in found])
    vias = np.array([n["vias"] for n in found])
    cap = np.array([caps[n["net"]] for n in found])
    res = np.array([ress[n["net"]] for n in found])

    # Capacitance: per-um values of M2 to M7 and M1 lumped, plus one value a via.
    a_cap = np.column_stack([lengths[:, index], lengths[:, 0], vias.sum(axis=1)])
    c_fit, *_ = np.linalg.lstsq(a_cap, cap, rcond=None)
    # Resistance: per-um values of M1 to M7 and each cut's resistance.
    a_res = np.column_stack([lengths[:, index], lengths[:, 0], vias[:, :7]])
    r_fit, *_ = np.linalg.lstsq(a_res, res, rcond=None)
    c_residual = np.linalg.norm(a_cap @ c_fit - cap) / np.linalg.norm(cap)
    r_residual = np.linalg.norm(a_res @ r_fit - res) / np.linalg.norm(res)

    print()
    print("Per layer, least squares over every routed net "
          f"(relative residual: capacitance {c_residual:.3f}, resistance {r_residual:.3f})")
    print(f"{'layer':6} {'routed um':>11} {'share':>6} {'C old fF/um':>12} {'C new':>8} "
          f"{'R old ohm/um':>13} {'R new':>8}")
    total = lengths.sum()
    for column, layer in enumerate(FIT_LAYERS):
        old_r, old_c = layer_rc.get(layer, (float("nan"), float("nan")))
        routed = lengths[:, LAYERS.index(layer)].sum()
        print(f"{layer:6} {routed:11.0f} {100 * routed / total:5.1f}% {old_c:12.4f} "
              f"{c_fit[column]:8.4f} {1e3 * old_r:13.2f} {r_fit[column]:8.2f}")
        if routed > 0.01 * total and (c_fit[column] <= 0 or r_fit[column] <= 0):
            fail(f"fitted value of {layer} is not positive")
    print(f"via capacitance {c_fit[-1]:.4f} fF a cut; cut resistance "
          + ", ".join(f"{c} {r_fit[len(FIT_LAYERS) + 1 + i]:.1f}" for i, c in enumerate(CUTS[:7]))
          + " ohm")

    print()
    print("Per net class, as the placement estimate sees it (per um of Steiner length)")
    print(f"{'class':12} {'nets':>6} {'Steiner um':>11} {'routed/Steiner':>15} {'layer mix':32} "
          f"{'C old':>7} {'C new':>7} {'R old':>7} {'R new':>7}")
    derived = {}
    old_class = {
        "signal": wire_rc["signal"],
        "clock_leaf": layer_rc[args.clock_layer],
        "clock_trunk": layer_rc[args.clock_layer],
        "clock": layer_rc[args.clock_layer],
    }
    classes = np.array([n["class"] for n in found])
    steiner = np.array([n["steiner"] for n in found])
    for kind in ("signal", "clock_leaf", "clock_trunk", "clock"):
        mask = np.char.startswith(classes.astype(str), "clock") if kind == "clock" else classes == kind
        if not mask.any():
            fail(f"no {kind} nets")
        s_total = steiner[mask].sum()
        if s_total <= 0:
            fail(f"no Steiner length on {kind} nets")
        routed = lengths[mask].sum(axis=0)
        mix = " ".join(f"{l}:{100 * routed[LAYERS.index(l)] / routed.sum():.0f}"
                       for l in LAYERS if routed[LAYERS.index(l)] > 0.02 * routed.sum())
        c_new = cap[mask].sum() / s_total
        r_new = res[mask].sum() / s_total
        old_r, old_c = old_class[kind]
        derived[kind] = (r_new, c_new)
        print(f"{kind:12} {mask.sum():6d} {s_total:11.0f} {routed.sum() / s_total:15.2f} {mix:32} "
              f"{old_c:7.4f} {c_new:7.4f} {1e3 * old_r:7.2f} {r_new:7.2f}")

    if args.tcl:
        with open(args.tcl, "w") as stream:
            stream.write("# Generated by scripts/calibrate_rc.py; do not edit.\n")
            if args.source:
                stream.write(f"# Source: {args.source}\n")
            stream.write("# Resistance in kohm/um and capacitance in fF/um. The layer values\n")
            stream.write("# are fitted per um of routed wire, the signal and clock values per\n")
            stream.write("# um of Steiner length, so that the placement estimate gives the\n")
            stream.write("# extracted totals.\n")
            for column, layer in enumerate(FIT_LAYERS):
                stream.write(f"set_layer_rc -layer {layer} -resistance {r_fit[column] / 1e3:.5E} "
                             f"-capacitance {c_fit[column]:.5E}\n")
            r, c = derived["signal"]
            stream.write(f"set_wire_rc -signal -resistance {r / 1e3:.5E} -capacitance {c:.5E}\n")
            r, c = derived["clock"]
            stream.write(f"set_wire_rc -clock -resistance {r / 1e3:.5E} -capacitance {c:.5E}\n")
        print(f"\nwrote {args.tcl}")


if __name__ == "__main__":
    main()
