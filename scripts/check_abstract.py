#!/usr/bin/env python3
"""Check the abstract's M7 obstructions against the reserved M7 tracks."""

import re
import sys


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def tracks(def_path, layer):
    units = None
    for line in open(def_path):
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line)
        if match and match.group(4) == layer:
            start, count, step = (int(match.group(i)) for i in (1, 2, 3))
            return [(start + i * step) / units for i in range(count)]
    raise SystemExit(f"check_abstract: no {layer} tracks in {def_path}")


def abstract(lef_path, layer):
    """The macro's size and every rectangle on the layer, pins and obstructions."""
    size = None
    rects = []
    current = None
    for line in open(lef_path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "LAYER":
            current = words[1]
        elif words[0] in ("END", "PORT", "OBS"):
            current = None if words[0] == "END" else current
        elif words[0] == "RECT" and current == layer:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if size is None:
        raise SystemExit(f"check_abstract: no SIZE in {lef_path}")
    return size, rects


def covered(rects, x0, x1, height):
    """Parts of the column [x0, x1] that the rectangles cover, as y spans."""
    spans = sorted((r[1], r[3]) for r in rects if r[0] < x1 and r[2] > x0)
    merged = []
    for low, high in spans:
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return [(max(0.0, low), min(height, high)) for low, high in merged if high > 0 and low < height]


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_abstract.py ABSTRACT.lef FINAL.def flow/settings.tcl")
    lef_path, def_path, settings_path = sys.argv[1:]
    values = settings(settings_path)
    layer = values["reserved_layer"]
    every = int(values["reserved_every"])
    first = int(values["reserved_first"])

    # Width and spacing of M7 in the kit
    width = 0.032
    spacing = 0.032
    xs = tracks(def_path, layer)
    (block_width, block_height), rects = abstract(lef_path, layer)
    if not rects:
        raise SystemExit(f"check_abstract: the abstract has no {layer} shapes")

    # A reserved track needs its own width and the spacing on each side free
    # over the block's full height.
    blocked = 0
    for x in xs[first::every]:
        spans = covered(rects, x - width / 2 - spacing + 1e-4, x + width / 2 + spacing - 1e-4, block_height)
        if spans:
            blocked += 1
            if blocked <= 10:
                print(f"blocked reserved track x={x:.3f} at y {spans[0][0]:.3f} to {spans[0][1]:.3f}")

    # Every other track is obstructed over the full height.
    open_tracks = 0
    reserved = set(range(first, len(xs), every))
    for index, x in enumerate(xs):
        if index in reserved or x < 0 or x > block_width:
            continue
        spans = covered(rects, x - width / 2, x + width / 2, block_height)
        length = sum(high - low for low, high in spans)
        if length < block_height - 1e-3:
            open_tracks += 1
            if open_tracks <= 10:
                print(f"unobstructed track x={x:.3f}, {length:.3f} of {block_height:.3f} um covered")

    print(f"check_abstract reserved_tracks {len(xs[first::every])} blocked {blocked} "
          f"other_tracks {len(xs) - len(reserved)} unobstructed {open_tracks}")
    if blocked or open_tracks:
        sys.exit(1)


if __name__ == "__main__":
    main()
