#!/usr/bin/env python3
"""Fit each signal layer's wire capacitance per um to an extraction.

Usage: layer_rc_fit.py ROUTED_DEF NET_CAPS

NET_CAPS is the output of scripts/layer_rc_dump.tcl (net, HPWL in um, extracted wire
capacitance in pF). Each net's routed length per layer is read from the DEF, and the
per-layer capacitances come from a least-squares fit of the extracted values.
"""
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def routed_lengths(def_path, wanted):
    lengths = {}
    name = None
    routing = False
    with open(def_path) as stream:
        in_nets = False
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                name = name if name in wanted else None
                routing = False
                if name:
                    lengths[name] = [0.0] * len(LAYERS)
                continue
            if name is None:
                continue
            routing = routing or "ROUTED" in text
            if not routing:
                continue
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)|\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text):
                if match.group(1):
                    layer, last = match.group(1), None
                    continue
                x, y = match.group(2), match.group(3)
                if last is None:
                    last = (float(x), float(y))
                    continue
                point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                if layer in LAYERS:
                    lengths[name][LAYERS.index(layer)] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / 1000.0
                last = point
    return lengths


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    caps = {}
    with open(sys.argv[2]) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{sys.argv[2]}:{number}: expected net, HPWL and capacitance: {line.strip()}")
            caps[fields[0]] = float(fields[2])
    lengths = routed_lengths(sys.argv[1], set(caps))
    names = [name for name in lengths if sum(lengths[name]) > 0]
    if len(names) < 100:
        sys.exit(f"only {len(names)} routed nets matched the extraction")
    matrix = np.array([lengths[name] for name in names])
    target = np.array([caps[name] for name in names])
    fit, *_ = np.linalg.lstsq(matrix, target, rcond=None)
    ratio = target / np.maximum(matrix @ fit, 1e-12)
    print(f"{len(names)} nets, routed um per layer: " +
          ", ".join(f"{layer} {total:.0f}" for layer, total in zip(LAYERS, matrix.sum(0))))
    for layer, value in zip(LAYERS, fit):
        print(f"{layer} {value:.4E} pF/um")
    print(f"extracted over fitted: median {np.median(ratio):.3f}, 10th percentile {np.percentile(ratio, 10):.3f}, "
          f"90th {np.percentile(ratio, 90):.3f}")


if __name__ == "__main__":
    main()
