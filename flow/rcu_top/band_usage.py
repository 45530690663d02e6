#!/usr/bin/env python3
"""Guide demand in the routing band against its tracks, from band_usage.tcl."""

import sys
from collections import defaultdict


def read_regions(path):
    regions = {"columns": [], "pitch": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "dbu":
                regions["dbu"] = int(fields[1])
            elif fields[0] == "band":
                regions["band"] = (int(fields[1]), int(fields[2]))
            elif fields[0] == "die":
                regions["die"] = (int(fields[1]), int(fields[2]))
            elif fields[0] == "rb_column":
                regions["columns"].append((int(fields[1]), int(fields[2])))
            elif fields[0] == "pitch":
                regions["pitch"][fields[1]] = int(fields[2])
    return regions


def read_guides(path):
    rects = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5:
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
                rects[fields[4]].append((x0, y0, x1, y1))
    return rects


def overlap(rect, box):
    width = min(rect[2], box[2]) - max(rect[0], box[0])
    height = min(rect[3], box[3]) - max(rect[1], box[1])
    return width * height if width > 0 and height > 0 else 0


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: band_usage.py band_regions.txt band.guide")
    regions = read_regions(sys.argv[1])
    rects = read_guides(sys.argv[2])
    if "band" not in regions or "die" not in regions or not regions["columns"] or not rects:
        sys.exit("band_usage: regions or guides missing")
    bottom, top = regions["band"]
    if top <= bottom:
        sys.exit(f"band_usage: empty band from {bottom} to {top}")
    # A net's guide is a row of gcells, so its area over the gcell size is
    # the track length that it asks for.
    gcell = min(min(x1 - x0, y1 - y0) for layer in rects.values() for x0, y0, x1, y1 in layer)
    boxes = {
        "whole band": [(regions["die"][0], bottom, regions["die"][1], top)],
        "under the rate-buffer columns": [(x0, bottom, x1, top) for x0, x1 in regions["columns"]],
    }
    dbu = regions["dbu"]
    print(f"band {bottom / dbu:.2f} to {top / dbu:.2f} um, gcell {gcell / dbu:.3f} um, "
          f"{len(regions['columns'])} rate-buffer columns")
    layers = sorted((layer for layer in rects if layer in regions["pitch"]), key=lambda name: int(name[1:]))
    for name, box_list in boxes.items():
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in box_list)
        usage = []
        for layer in layers:
            demand = sum(overlap(rect, box) for rect in rects[layer] for box in box_list) / gcell
            usage.append(f"{layer} {100.0 * demand * regions['pitch'][layer] / area:.1f}%")
        print(f"{name}: " + ", ".join(usage))


if __name__ == "__main__":
    main()
