#!/usr/bin/env python3
"""Fit each routing layer's resistance and capacitance per micron to an extraction of a routed layout."""

import argparse
import re
import sys

import numpy


# DEF WIRES
def read_def(path, layers):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    nets_text = text[text.index("\nNETS "):text.index("END NETS")]
    nets = {}
    for block in re.split(r"\n\s*- ", nets_text)[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        lengths = dict.fromkeys(layers, 0.0)
        cuts = 0
        for segment in re.split(r"\b(?:ROUTED|NEW)\s+", block)[1:]:
            words = segment.split()
            layer = words[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.split("RECT")[0])
            cuts += len(re.findall(r"\)\s+[Vv]ia\w*", segment))
            if layer not in lengths:
                continue
            x, y = None, None
            for px, py in points:
                nx = x if px == "*" else float(px)
                ny = y if py == "*" else float(py)
                if x is not None:
                    lengths[layer] += (abs(nx - x) + abs(ny - y)) / units
                x, y = nx, ny
        nets[name] = (lengths, cuts)
    return nets


# SPEF TOTALS
def read_spef(path):
    text = open(path).read()
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)$", text[:text.index("*D_NET")], re.M))
    c_unit = float(re.search(r"^\*C_UNIT\s+(\S+)\s+PF", text, re.M)[1])
    totals = {}
    for block in text.split("*D_NET ")[1:]:
        head, body = block.split("\n", 1)
        key, cap = head.split()[:2]
        name = names.get(key, key).replace("\\", "")
        res_text = body.split("*RES", 1)[1].split("*END")[0] if "*RES" in body else ""
        ohms = sum(float(line.split()[3]) for line in res_text.strip().splitlines() if len(line.split()) >= 4)
        totals[name] = (float(cap) * c_unit * 1000.0, ohms)
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--layers", default="Metal2 Metal3 Metal4 Metal5")
    parser.add_argument("--via-ohms", type=float, default=20.0)
    parser.add_argument("--min-length", type=float, default=20.0)
    arguments = parser.parse_args()

    layers = arguments.layers.split()
    wires = read_def(arguments.def_file, layers)
    extracted = read_spef(arguments.spef_file)
    rows, caps, ohms = [], [], []
    for name, (lengths, cuts) in wires.items():
        if name not in extracted or sum(lengths.values()) < arguments.min_length:
            continue
        rows.append([lengths[layer] for layer in layers] + [cuts])
        caps.append(extracted[name][0])
        ohms.append(extracted[name][1] - arguments.via_ohms * cuts)
    if len(rows) < 100:
        sys.exit(f"only {len(rows)} nets matched between the DEF and the SPEF")
    matrix = numpy.array(rows)

    # CAPACITANCE, fF per um and per via
    cap_fit = numpy.linalg.lstsq(matrix, numpy.array(caps), rcond=None)[0]
    # RESISTANCE, ohm per um, the cuts at the given resistance taken off first
    res_fit = numpy.linalg.lstsq(matrix[:, :-1], numpy.array(ohms), rcond=None)[0]
    total = matrix[:, :-1].sum(axis=0)

    print(f"nets {len(rows)}")
    for index, layer in enumerate(layers):
        print(f"{layer} length_um {total[index]:.0f} cap_ff_per_um {cap_fit[index]:.5f} "
              f"res_ohm_per_um {res_fit[index]:.4f}")
    print(f"via cap_ff {cap_fit[-1]:.5f}")
    predicted = matrix @ cap_fit
    error = numpy.array(caps) - predicted
    print(f"cap residual rms_ff {numpy.sqrt(numpy.mean(error ** 2)):.3f} "
          f"total_ff {sum(caps):.0f} predicted_ff {predicted.sum():.0f}")


if __name__ == "__main__":
    main()
