"""Draw a placed design to a PNG with KLayout, cells coloured by unit.

The input lists one box a line, 'KIND NAME X0 Y0 X1 Y1' in microns, where
KIND is die, macro, pin or the unit of a standard cell.
"""

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = [
    0x4f8fd8, 0xe8a040, 0x60c060, 0xd85f5f, 0xa070d0, 0x50c0c0, 0xd0d050,
    0xe070b0, 0x8090a0, 0x90d090, 0xc09060, 0x7070e0, 0xb0b0b0, 0x40a080,
]


def main(box_file, png_file, width=1600):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {}
    die = None
    for line in open(box_file):
        kind, _, *coords = line.split()
        box = db.DBox(*map(float, coords))
        if kind == "die":
            die = box
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        top.shapes(layers[kind]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#101010")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    units = sorted(kind for kind in layers if kind not in ("die", "macro", "pin"))
    style = {"die": (0x101010, 0x808080, 0), "macro": (0x802020, 0xff6060, 0), "pin": (0xffd040, 0xffd040, 0)}
    for number, unit in enumerate(units):
        colour = COLOURS[number % len(COLOURS)]
        style[unit] = (colour, colour, 0)
    for kind in ["die"] + units + ["macro", "pin"]:
        if kind not in layers:
            continue
        fill, frame, pattern = style[kind]
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layers[kind]).layer}/0@{index + 1}"
        props.name = kind
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = pattern
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(die.enlarged(2, 2))
    height = int(width * (die.height() + 4) / (die.width() + 4))
    view.save_image(png_file, width, height)
    print(" ".join(f"{unit}=#{style[unit][0]:06x}" for unit in units))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
