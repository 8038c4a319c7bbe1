#!/usr/bin/env python3
"""Check that no M7 shape of the final GDS lies on a reserved M7 track."""

import sys

import klayout.db as db

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_abstract import settings, tracks  # noqa: E402

M7 = (70, 0)
WIDTH = 0.032
SPACING = 0.032


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_reserved_tracks.py FINAL.gds FINAL.def flow/settings.tcl")
    gds_path, def_path, settings_path = sys.argv[1:]
    values = settings(settings_path)
    every = int(values["reserved_every"])
    first = int(values["reserved_first"])
    xs = tracks(def_path, values["reserved_layer"])[first::every]

    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    m7 = db.Region(top.begin_shapes_rec(layout.layer(*M7)))
    if m7.is_empty():
        raise SystemExit("check_reserved_tracks: the GDS has no M7 shapes")

    # Each reserved wire with its spacing on both sides, over the full height
    box = top.dbbox()
    corridors = db.Region()
    for x in xs:
        half = WIDTH / 2 + SPACING
        corridors.insert(db.DBox(x - half + 0.001, box.bottom, x + half - 0.001, box.top).to_itype(layout.dbu))

    hits = m7 & corridors
    count = hits.count()
    for polygon in list(hits.each())[:10]:
        print(f"M7 shape on a reserved track at {polygon.bbox().to_dtype(layout.dbu)}")
    print(f"check_reserved_tracks reserved {len(xs)} m7_shapes {m7.count()} on_reserved {count}")
    if count:
        sys.exit(1)


if __name__ == "__main__":
    main()
