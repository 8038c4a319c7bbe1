"""Draw a placed design to a PNG with KLayout, cells coloured by unit.

The input lists one box a line, 'KIND NAME X0 Y0 X1 Y1' in microns, where
KIND is die, macro, pin or the unit of a standard cell.
"""

import argparse
import math
import re

import klayout.db as db
import klayout.lay as lay

# Units of the floorplan picture in legend order
UNITS = [
    ("pixel_input", "pixel input, tracker", 0x59a14f),
    ("stripe_buffers", "stripe buffers", 0xb07aa1),
    ("window", "window", 0x4e79a7),
    ("matchers", "matchers", 0xf28e2b),
    ("best_select", "best select", 0xe15759),
    ("vector_memory", "vector memory", 0x40d0d0),
    ("merge", "merge", 0x76b7b2),
    ("infill", "infill", 0xff9da7),
    ("remosaic", "remosaic", 0xc49a6c),
    ("axi_port", "AXI port", 0xa0cbe8),
    ("ahb_registers", "AHB registers", 0xedc948),
    ("crossings", "crossings, resets", 0xd37295),
    ("flow", "added by the flow", 0x5a5a5a),
    ("spares", "spare groups", 0xffffff),
]

# Other kinds, such as the first hierarchy level that the placement report
# writes
COLOURS = [
    0x4f8fd8, 0xe8a040, 0x60c060, 0xd85f5f, 0xa070d0, 0x50c0c0, 0xd0d050,
    0xe070b0, 0x8090a0, 0x90d090, 0xc09060, 0x7070e0, 0xb0b0b0, 0x40a080,
]

BACKGROUND = 0x101010
TEXT = 0xf0f0f0
MACRO = (0x1c2330, 0xf0f0f0)
PIN = 0xffd040

# Sizes in pixels of the finished image
TEXT_HEIGHT = 30
MARGIN = 24

FONT = db.TextGenerator.default_generator()


def read_boxes(box_file):
    boxes = {}
    macros = []
    die = None
    for number, line in enumerate(open(box_file), 1):
        fields = line.split()
        if len(fields) != 6:
            raise SystemExit(f"{box_file}:{number}: expected KIND NAME X0 Y0 X1 Y1")
        kind, name, *coords = fields
        box = db.DBox(*map(float, coords))
        if kind == "die":
            die = box
        elif kind == "macro":
            macros.append((name, box))
        boxes.setdefault(kind, []).append(box)
    if die is None:
        raise SystemExit(f"{box_file}: no die box")
    return die, boxes, macros


def text(string, height, dbu):
    """Polygons of a string with capitals height microns tall."""
    capital = FONT.text("H", dbu, 1).bbox().height() * dbu
    return FONT.text(string, dbu, height / capital)


def macro_label(name):
    """Short name of a macro instance, such as 'long 0' or 'tile 1'."""
    parts = [part for part in name.replace("\\", "").split("/") if part != "u_macro"]
    leaf = re.sub(r"^[gu]_", "", parts[-1].split(".")[0])
    return re.sub(r"[_\[\]]+", " ", leaf).strip()


def place(shapes, region, x, y, rotate=False):
    transform = db.Trans(db.Trans.R90 if rotate else db.Trans.R0, 0, 0)
    moved = region.transformed(transform)
    box = moved.bbox()
    shapes.insert(moved.moved(x - box.left, y - box.bottom))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    die, boxes, macros = read_boxes(args.boxes)
    layout = db.Layout()
    layout.dbu = 0.001
    dbu = layout.dbu
    top = layout.create_cell("placement")

    # Styles in drawing order
    known = {key: (label, colour) for key, label, colour in UNITS}
    others = sorted(kind for kind in boxes if kind not in known and kind not in ("die", "macro", "pin"))
    for number, kind in enumerate(others):
        known[kind] = (kind, COLOURS[number % len(COLOURS)])
    units = [key for key, _, _ in UNITS if key in boxes] + others
    labels = {unit: known[unit][0] for unit in units}
    style = {"die": (BACKGROUND, 0x909090, 0), "macro": (*MACRO, 0), "pin": (PIN, PIN, 0), "text": (TEXT, TEXT, 0)}
    style.update({unit: (known[unit][1], known[unit][1], 0) for unit in units})
    order = ["die"] + sorted(units, key=lambda unit: (unit == "spares", unit != "flow")) + ["macro", "pin", "text"]
    layers = {kind: layout.layer(number + 1, 0, kind) for number, kind in enumerate(order)}

    # Die, cells and macros
    for kind, shapes in boxes.items():
        for box in shapes:
            top.shapes(layers[kind]).insert(box)

    # Sizes in microns
    # The legend and title are drawn into the layout, so that the text scales
    # with the picture and needs no font on the machine.
    pixel = die.width() / (args.width - 2 * MARGIN)
    height = TEXT_HEIGHT * pixel
    margin = MARGIN * pixel
    label_layer = top.shapes(layers["text"])

    # Macro names
    for name, box in macros:
        region = text(macro_label(name), height, dbu)
        rotate = box.height() > box.width()
        length = region.bbox().width() * dbu
        room = (box.height() if rotate else box.width()) - 2 * margin
        if length > room:
            region = text(macro_label(name), height * room / length, dbu)
        size = region.transformed(db.Trans(db.Trans.R90 if rotate else db.Trans.R0, 0, 0)).bbox()
        place(label_layer, region, round(box.center().x / dbu - size.width() / 2),
              round(box.center().y / dbu - size.height() / 2), rotate)

    # Title
    title = ", ".join(part for part in (args.title, f"die {die.width():.2f} x {die.height():.2f} um") if part)
    region = text(title, height * 1.2, dbu)
    room = die.width()
    if region.bbox().width() * dbu > room:
        region = text(title, height * 1.2 * room / (region.bbox().width() * dbu), dbu)
    place(label_layer, region, round(die.left / dbu), round((die.top + margin) / dbu))
    top_edge = die.top + margin + region.bbox().height() * dbu

    # Legend
    # Columns under the die, each as wide as its longest label, with a scale
    # bar in the slot after the last entry. A legend wider than the die is
    # drawn smaller.
    entries = [(unit, labels[unit]) for unit in units]
    if macros:
        entries.append(("macro", "SRAM macro"))
    if "pin" in boxes:
        entries.append(("pin", "pin"))
    length = 10 ** math.floor(math.log10(die.width() / 4))
    length *= 5 if 5 * length <= die.width() / 4 else 2 if 2 * length <= die.width() / 4 else 1
    entries.append(("scale", f"{length:g} um"))
    columns = max(3, math.ceil(len(entries) / 6))
    rows = math.ceil(len(entries) / columns)
    groups = [entries[column * rows:(column + 1) * rows] for column in range(columns)]

    def widths(height):
        swatch = 1.3 * height
        lead = {"scale": length + 0.6 * swatch}
        return [max(lead.get(kind, 1.6 * swatch) + text(label, height, dbu).bbox().width() * dbu
                    for kind, label in group) for group in groups], swatch

    while True:
        column_widths, swatch = widths(height)
        if sum(column_widths) + swatch * (columns - 1) <= die.width():
            break
        height *= 0.95
    pitch = 1.8 * height
    y0 = die.bottom - 1.5 * margin - swatch
    x = die.left
    for group, width in zip(groups, column_widths):
        for row, (kind, label) in enumerate(group):
            y = y0 - row * pitch
            if kind == "scale":
                top.shapes(layers["text"]).insert(db.DBox(x, y + swatch * 0.35, x + length, y + swatch * 0.65))
                left = x + length + 0.6 * swatch
            else:
                top.shapes(layers[kind]).insert(db.DBox(x, y, x + swatch, y + swatch))
                left = x + 1.6 * swatch
            place(label_layer, text(label, height, dbu), round(left / dbu), round((y + (swatch - height) / 2) / dbu))
        x += width + swatch
    bottom_edge = y0 - (rows - 1) * pitch

    # Image
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for kind in order:
        fill, frame, pattern = style[kind]
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layers[kind]).layer}/0@{index + 1}"
        props.name = kind
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = pattern
        props.width = 2 if kind in ("die", "macro") else 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    canvas = db.DBox(die.left - margin, bottom_edge - margin, die.right + margin, top_edge + margin)
    view.zoom_box(canvas)
    view.save_image(args.png, args.width, round(args.width * canvas.height() / canvas.width()))


if __name__ == "__main__":
    main()
