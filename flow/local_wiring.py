#!/usr/bin/env python3
"""Share of each routing layer's tracks that a routed layout spends on wires inside one gcell of the global router."""

import argparse
import collections
import re

import numpy


def spread(counter, x, y, nx, ny, gcell, units):
    low, high = sorted((x, nx)) if y == ny else sorted((y, ny))
    while low < high:
        edge = min(high, (low // gcell + 1) * gcell)
        cell = (low // gcell, y // gcell) if y == ny else (x // gcell, low // gcell)
        counter[cell] += (edge - low) / units
        low = edge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--gcell", type=float, default=7.2)
    parser.add_argument("--pitch", default="Metal2 0.48 Metal3 0.42 Metal4 0.48 Metal5 0.42")
    parser.add_argument("--percentile", type=float, default=90)
    parser.add_argument("--pad", type=float, default=0.6, help="track length that a via's landing takes, um")
    arguments = parser.parse_args()

    pitch = dict(zip(arguments.pitch.split()[::2], map(float, arguments.pitch.split()[1::2])))
    text = open(arguments.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    gcell = round(arguments.gcell * units)
    local = {layer: collections.Counter() for layer in pitch}
    crossing = {layer: collections.Counter() for layer in pitch}
    pads = {layer: collections.Counter() for layer in pitch}

    # WIRES BY GCELL
    for segment in re.split(r"\b(?:ROUTED|NEW)\s+", nets)[1:]:
        layer = segment.split(None, 1)[0]
        if layer not in pitch:
            continue
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.split("RECT")[0].split(";")[0])
        for px, py, cut in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s+Via(\d)", segment.split(";")[0]):
            px = int(px) if px != "*" else int(points[0][0])
            py = int(py) if py != "*" else int(points[0][1])
            for landing in (f"Metal{cut}", f"Metal{int(cut) + 1}"):
                if landing in pads:
                    pads[landing][(px // gcell, py // gcell)] += arguments.pad
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None and (nx != x or ny != y):
                first = (x // gcell, y // gcell)
                last = (nx // gcell, ny // gcell)
                if first == last:
                    local[layer][first] += (abs(nx - x) + abs(ny - y)) / units
                else:
                    spread(crossing[layer], x, y, nx, ny, gcell, units)
            x, y = nx, ny

    # SHARE OF TRACKS
    for layer in pitch:
        capacity = arguments.gcell / pitch[layer] * arguments.gcell
        cells = set(local[layer]) | set(crossing[layer])
        shares = numpy.array([(local[layer][cell] + pads[layer][cell]) / capacity for cell in cells])
        totals = numpy.array([(local[layer][cell] + pads[layer][cell] + crossing[layer][cell]) / capacity
                              for cell in cells])
        print(f"{layer} gcells {len(cells)} unseen_mean {shares.mean():.3f} "
              f"unseen_p{arguments.percentile:g} {numpy.percentile(shares, arguments.percentile):.3f} "
              f"used_mean {totals.mean():.3f} used_p{arguments.percentile:g} "
              f"{numpy.percentile(totals, arguments.percentile):.3f}")


if __name__ == "__main__":
    main()
