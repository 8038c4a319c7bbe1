"""Draw the routed GDS to a PNG with KLayout, signal and supply metals only."""

import argparse

import klayout.db as db
import klayout.lay as lay

from layout_image import BACKGROUND, MARGIN, TEXT, TEXT_HEIGHT, place, text

# ASAP7 GDS layer numbers of M2 to M9, each with its colour
METALS = [(20, 0x4f8fd8), (30, 0x60c060), (40, 0xe8a040), (50, 0xd85f5f),
          (60, 0xa070d0), (70, 0x50c0c0), (80, 0x808080), (90, 0xb0b0b0)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    index = view.load_layout(args.gds, True)
    view.max_hier()
    view.clear_layers()
    for number, colour in METALS:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if number >= 80 else 0
        view.insert_layer(view.end_layers(), props)

    # Title
    # The fakerams are empty in the GDS, so the die is the extent of the
    # block's own shapes.
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    die = top.dbbox()
    margin = MARGIN * die.width() / (args.width - 2 * MARGIN)
    height = 1.2 * TEXT_HEIGHT * die.width() / (args.width - 2 * MARGIN)
    title = ", ".join(part for part in (args.title, f"die {die.width():.2f} x {die.height():.2f} um") if part)
    region = text(title, height, layout.dbu)
    if region.bbox().width() * layout.dbu > die.width():
        region = text(title, height * die.width() / (region.bbox().width() * layout.dbu), layout.dbu)
    number = max([info.layer for info in layout.layer_infos()] + [0]) + 1
    label_layer = layout.layer(number, 0)
    place(top.shapes(label_layer), region, round(die.left / layout.dbu), round((die.top + margin) / layout.dbu))
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = TEXT
    props.frame_color = TEXT
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

    canvas = db.DBox(die.left - margin, die.bottom - margin, die.right + margin,
                     die.top + 2 * margin + region.bbox().height() * layout.dbu)
    view.zoom_box(canvas)
    view.save_image(args.png, args.width, round(args.width * canvas.height() / canvas.width()))


if __name__ == "__main__":
    main()
