"""Draw the routed GDS to a small PNG with KLayout, signal and supply metals only."""

import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS layer numbers of M2 to M9, each with its colour
METALS = [(20, 0x4f8fd8), (30, 0x60c060), (40, 0xe8a040), (50, 0xd85f5f),
          (60, 0xa070d0), (70, 0x50c0c0), (80, 0x808080), (90, 0xb0b0b0)]


def main(gds_file, png_file, width=1200):
    view = lay.LayoutView()
    view.set_config("background-color", "#101010")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds_file, True)
    view.max_hier()
    view.clear_layers()
    for number, colour in METALS:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if number >= 80 else 0
        view.insert_layer(view.end_layers(), props)
    view.zoom_fit()
    height = int(width / 1.5)
    view.save_image(png_file, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
