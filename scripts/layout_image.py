"""Draw a placed design to a PNG with KLayout, cells coloured by unit.

The input lists one box a line, 'KIND NAME X0 Y0 X1 Y1' in microns, where
KIND is die, macro, pin or the unit of a standard cell. The ECO picture draws
the ECO's wires and used spares over a dimmed close view of the placement,
with the whole die beside it.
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

# ECO picture
# Wires take the colours of the routed picture. The placement under them is
# mixed with the background to a third of its brightness.
WIRES = {"M2": 0x4f8fd8, "M3": 0x60c060, "M4": 0xe8a040, "M5": 0xd85f5f, "M6": 0xa070d0, "M7": 0x50c0c0}
VIA = 0xc8c8c8
USED_SPARE = 0xffffff
USED_GROUP = 0xffd040
UNUSED_GROUP = 0x8a8a8a
DIMMED = 0.33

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


def read_eco(eco_file):
    """Used spares, spare groups and routed shapes of the ECO nets."""
    used, groups, wires, vias, nets = [], {}, [], [], {}
    for number, line in enumerate(open(eco_file), 1):
        kind, *fields = line.split()
        try:
            if kind == "used":
                group, name, *coords = fields
                used.append((group, name, db.DBox(*map(float, coords))))
            elif kind == "group":
                name, *coords = fields
                groups[name] = db.DBox(*map(float, coords))
            elif kind == "wire":
                layer, _, *coords = fields
                wires.append((layer, db.DBox(*map(float, coords))))
            elif kind == "via":
                _, *coords = fields
                vias.append(db.DBox(*map(float, coords)))
            elif kind == "net":
                name, role = fields
                nets[name] = role
            else:
                raise ValueError
        except (TypeError, ValueError):
            raise SystemExit(f"{eco_file}:{number}: unexpected line '{line.strip()}'")
    if not used:
        raise SystemExit(f"{eco_file}: no used spares")
    return used, groups, wires, vias, nets


def unit_styles(boxes):
    """Units found in the boxes in legend order, with their labels and colours."""
    known = {key: (label, colour) for key, label, colour in UNITS}
    others = sorted(kind for kind in boxes if kind not in known and kind not in ("die", "macro", "pin"))
    for number, kind in enumerate(others):
        known[kind] = (kind, COLOURS[number % len(COLOURS)])
    units = [key for key, _, _ in UNITS if key in boxes] + others
    return units, {unit: known[unit] for unit in units}


def drawing_order(units):
    return sorted(units, key=lambda unit: (unit == "spares", unit != "flow"))


def dim(colour):
    channels = [(colour >> shift & 0xff) * DIMMED + (BACKGROUND >> shift & 0xff) * (1 - DIMMED) for shift in (16, 8, 0)]
    return sum(round(channel) << shift for channel, shift in zip(channels, (16, 8, 0)))


def scale_length(width):
    """Length of a round scale bar of at most a quarter of the width."""
    length = 10 ** math.floor(math.log10(width / 4))
    return length * (5 if 5 * length <= width / 4 else 2 if 2 * length <= width / 4 else 1)


def fitted_text(string, height, room, dbu):
    """Text of the given height, drawn smaller where it is wider than room."""
    region = text(string, height, dbu)
    if region.bbox().width() * dbu > room:
        region = text(string, height * room / (region.bbox().width() * dbu), dbu)
    return region


def legend(shapes, entries, left, top, room, height, columns, length, dbu):
    """Legend columns from the top left corner, each as wide as its longest
    label, with the scale bar as an entry. A legend wider than room is drawn
    smaller. Returns the bottom edge."""
    rows = math.ceil(len(entries) / columns)
    groups = [entries[column * rows:(column + 1) * rows] for column in range(columns)]

    def widths(height):
        swatch = 1.3 * height
        lead = {"scale": length + 0.6 * swatch}
        return [max(lead.get(kind, 1.6 * swatch) + text(label, height, dbu).bbox().width() * dbu
                    for kind, label in group) for group in groups], swatch

    while True:
        column_widths, swatch = widths(height)
        if sum(column_widths) + swatch * (columns - 1) <= room:
            break
        height *= 0.95
    pitch = 1.8 * height
    y0 = top - swatch
    x = left
    for group, width in zip(groups, column_widths):
        for row, (kind, label) in enumerate(group):
            y = y0 - row * pitch
            if kind == "scale":
                shapes("text").insert(db.DBox(x, y + swatch * 0.35, x + length, y + swatch * 0.65))
                left = x + length + 0.6 * swatch
            else:
                shapes(kind).insert(db.DBox(x, y, x + swatch, y + swatch))
                left = x + 1.6 * swatch
            place(shapes("text"), text(label, height, dbu), round(left / dbu), round((y + (swatch - height) / 2) / dbu))
        x += width + swatch
    return y0 - (rows - 1) * pitch


def render(layout, layers, order, style, canvas, png, width):
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for kind in order:
        fill, frame, pattern, line = style[kind]
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layers[kind]).layer}/0@{index + 1}"
        props.name = kind
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = pattern
        props.width = line
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(canvas)
    view.save_image(png, width, round(width * canvas.height() / canvas.width()))


def floorplan_picture(args, die, boxes, macros):
    layout = db.Layout()
    layout.dbu = 0.001
    dbu = layout.dbu
    top = layout.create_cell("placement")

    # Styles in drawing order
    units, unit_style = unit_styles(boxes)
    style = {"die": (BACKGROUND, 0x909090, 0, 2), "macro": (*MACRO, 0, 2), "pin": (PIN, PIN, 0, 0),
             "text": (TEXT, TEXT, 0, 0)}
    style.update({unit: (colour, colour, 0, 0) for unit, (_, colour) in unit_style.items()})
    order = ["die"] + drawing_order(units) + ["macro", "pin", "text"]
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
    region = fitted_text(title, height * 1.2, die.width(), dbu)
    place(label_layer, region, round(die.left / dbu), round((die.top + margin) / dbu))
    top_edge = die.top + margin + region.bbox().height() * dbu

    # Legend
    # Columns under the die, with a scale bar in the slot after the last
    # entry
    entries = [(unit, unit_style[unit][0]) for unit in units]
    if macros:
        entries.append(("macro", "SRAM macro"))
    if "pin" in boxes:
        entries.append(("pin", "pin"))
    length = scale_length(die.width())
    entries.append(("scale", f"{length:g} um"))
    bottom_edge = legend(lambda kind: top.shapes(layers[kind]), entries, die.left, die.bottom - 1.5 * margin,
                         die.width(), height, max(3, math.ceil(len(entries) / 6)), length, dbu)

    # Image
    canvas = db.DBox(die.left - margin, bottom_edge - margin, die.right + margin, top_edge + margin)
    render(layout, layers, order, style, canvas, args.png, args.width)


def eco_picture(args, die, boxes, macros):
    used, groups, wires, vias, nets = read_eco(args.eco_nets)
    layout = db.Layout()
    layout.dbu = 0.001
    dbu = layout.dbu
    top = layout.create_cell("eco")

    # Main view
    # It frames the used spares and the ECO wires with a few microns of
    # placement around them, on a 5 um grid.
    extent = db.DBox()
    for _, _, box in used:
        extent += box
    for _, box in wires:
        extent += box
    view = db.DBox(5 * math.floor((extent.left - 3) / 5), 5 * math.floor((extent.bottom - 3) / 5),
                   5 * math.ceil((extent.right + 3) / 5), 5 * math.ceil((extent.top + 3) / 5)) & die

    # Sizes in microns
    # The whole die is drawn again at a small scale in a panel to the right
    # of the main view, above the legend.
    panel = 0.75 * view.width()
    pixel = (view.width() + panel) / (args.width - 4 * MARGIN)
    height = TEXT_HEIGHT * pixel
    margin = MARGIN * pixel
    panel_left = view.right + 2 * margin
    scale = panel / die.width()
    inset = db.DCplxTrans(scale, 0, False, panel_left - scale * die.left, view.top - scale * die.top)

    # Styles in drawing order
    units, unit_style = unit_styles(boxes)
    layer_names = sorted({layer for layer, _ in wires})
    style = {"die": (BACKGROUND, 0x909090, 0, 2), "macro": (dim(MACRO[0]), dim(MACRO[1]), 0, 2),
             "macro_text": (dim(TEXT), dim(TEXT), 0, 0), "unused_group": (UNUSED_GROUP, UNUSED_GROUP, 1, 1),
             "used_group": (USED_GROUP, USED_GROUP, 1, 2), "used_spare": (USED_SPARE, USED_SPARE, 0, 1),
             "via": (VIA, VIA, 0, 2), "frame": (TEXT, TEXT, 1, 2), "label_back": (BACKGROUND, USED_GROUP, 0, 1),
             "text": (TEXT, TEXT, 0, 0)}
    style.update({unit: (dim(colour), dim(colour), 0, 0) for unit, (_, colour) in unit_style.items()})
    style.update({layer: (WIRES.get(layer, TEXT), WIRES.get(layer, TEXT), 0, 3) for layer in layer_names})
    order = (["die"] + drawing_order(units) + ["macro", "macro_text", "unused_group", "used_spare"]
             + layer_names + ["via", "used_group", "frame", "label_back", "text"])
    layers = {kind: layout.layer(number + 1, 0, kind) for number, kind in enumerate(order)}

    def shapes(kind):
        return top.shapes(layers[kind])

    def draw(kind, box):
        """A box clipped to the main view, and again in the inset."""
        clipped = box & view
        if not clipped.empty():
            shapes(kind).insert(clipped)
        shapes(kind).insert(box.transformed(inset))

    # Die, cells and macros
    in_view = set()
    for kind, kind_boxes in boxes.items():
        for box in kind_boxes:
            draw(kind, box)
            if view.overlaps(box):
                in_view.add(kind)

    # Macro names in the main view
    for name, box in macros:
        visible = box & view
        if visible.empty():
            continue
        rotate = visible.height() > visible.width()
        room = (visible.height() if rotate else visible.width()) - 2 * margin
        across = (visible.width() if rotate else visible.height()) - 2 * margin
        if room <= 0 or across <= 0:
            continue
        region = fitted_text(macro_label(name), min(height, across), room, dbu)
        size = region.transformed(db.Trans(db.Trans.R90 if rotate else db.Trans.R0, 0, 0)).bbox()
        place(shapes("macro_text"), region, round(visible.center().x / dbu - size.width() / 2),
              round(visible.center().y / dbu - size.height() / 2), rotate)

    # Spare groups
    # Group frames stand a little outside the cells. A frame that the main
    # view would cut is drawn in the inset alone.
    counts = {}
    for group, _, box in used:
        counts[group] = counts.get(group, 0) + 1
        draw("used_spare", box)
    for group, box in groups.items():
        kind = "used_group" if group in counts else "unused_group"
        frame = box.enlarged(0.4, 0.4)
        if frame.inside(view):
            shapes(kind).insert(frame)
        shapes(kind).insert(box.transformed(inset))

    # ECO wires and vias
    # Vias are left out of the inset, where they would cover the wires.
    for layer, box in wires:
        draw(layer, box)
    for box in vias:
        clipped = box & view
        if not clipped.empty():
            shapes("via").insert(clipped)

    # Group labels
    # Each label goes beside its group on the side that covers the fewest
    # other labels, then group frames, then ECO wires. It stands on a dark
    # ground so that it reads over them.
    label_height = 0.6 * height
    gap = 0.5 * label_height
    taken = []
    for group, count in sorted(counts.items()):
        box = groups[group].enlarged(0.4, 0.4)
        region = text(f"{group}, {count} used", label_height, dbu)
        width = region.bbox().width() * dbu
        x = box.center().x - width / 2
        y = box.center().y - label_height / 2
        sides = [(x, box.top + 2 * gap), (x, box.bottom - 2 * gap - label_height),
                 (box.right + 2 * gap, y), (box.left - 2 * gap - width, y)]
        grounds = [db.DBox(x - gap, y - gap, x + width + gap, y + label_height + gap) for x, y in sides]
        grounds = [ground for ground in grounds if ground.inside(view)] or grounds[:1]
        ground = min(grounds, key=lambda ground: (sum(ground.overlaps(other) for other in taken),
                                                  sum(ground.overlaps(other) for other in groups.values()),
                                                  sum(ground.overlaps(wire) for _, wire in wires)))
        taken.append(ground)
        shapes("label_back").insert(ground)
        place(shapes("text"), region, round((ground.left + gap) / dbu), round((ground.bottom + gap) / dbu))

    # Inset frame and caption
    shapes("frame").insert(view.transformed(inset))
    inset_bottom = die.transformed(inset).bottom
    small = 0.8 * height
    caption = fitted_text(f"whole die {die.width():.2f} x {die.height():.2f} um, main view framed",
                          small, panel, dbu)
    caption_top = inset_bottom - 0.6 * margin
    place(shapes("text"), caption, round(panel_left / dbu), round((caption_top - small) / dbu))

    # Title
    title = ", ".join(part for part in (args.title, f"view x {view.left:g} to {view.right:g} um, "
                                        f"y {view.bottom:g} to {view.top:g} um") if part)
    region = fitted_text(title, height * 1.2, view.width() + 2 * margin + panel, dbu)
    place(shapes("text"), region, round(view.left / dbu), round((view.top + margin) / dbu))
    top_edge = view.top + margin + region.bbox().height() * dbu

    # Legend
    # Units in the main view, then the ECO's own marks
    entries = [(unit, "unused spare cell" if unit == "spares" else unit_style[unit][0])
               for unit in units if unit in in_view]
    if "macro" in in_view:
        entries.append(("macro", "SRAM macro"))
    entries += [("used_spare", "used spare cell"), ("used_group", "spare group in use"),
                ("unused_group", "unused spare group")]
    entries += [(layer, f"ECO wire {layer}") for layer in layer_names]
    entries.append(("via", "via"))
    length = scale_length(view.width())
    entries.append(("scale", f"{length:g} um"))
    bottom_edge = legend(shapes, entries, panel_left, caption_top - small - 2 * margin, panel, small, 2, length, dbu)

    # Image
    canvas = db.DBox(view.left - margin, min(view.bottom, bottom_edge) - margin,
                     panel_left + panel + margin, top_edge + margin)
    render(layout, layers, order, style, canvas, args.png, args.width)
    print(f"eco picture view {view.left:g} {view.bottom:g} {view.right:g} {view.top:g} um, "
          f"used {len(used)} in {len(counts)} of {len(groups)} groups, nets {len(nets)}, "
          f"wires {len(wires)}, vias {len(vias)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--eco-nets", help="used spares and ECO wires written by flow/floorplan_image.tcl")
    args = parser.parse_args()

    die, boxes, macros = read_boxes(args.boxes)
    if args.eco_nets:
        eco_picture(args, die, boxes, macros)
    else:
        floorplan_picture(args, die, boxes, macros)


if __name__ == "__main__":
    main()
