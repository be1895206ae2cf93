"""Draw a routed DEF as a small picture of the floorplan."""

import argparse
import os
import re
import tempfile

import klayout.db as db
import klayout.lay as lay

# layer numbers of the picture's own copy of the layout
PURPOSES = ["NET", "SPNET", "PIN", "LEFPIN", "LEFOBS", "VIA"]
DIE = (200, 0)
CELL = (201, 1)
MACRO = (201, 0)
MACRO_NAME = (202, 0)
PIN_MARK = (203, 0)
MARKED = (204, 0)

# cells that say nothing about the placement
PHYSICAL_ONLY = re.compile(r"(FILLER|TAPCELL|DECAP)")


def layer_map(path):
    with open(path, "w") as out:
        for metal in range(1, 10):
            for datatype, purpose in enumerate(PURPOSES):
                out.write(f"M{metal} {purpose} {100 + metal} {datatype}\n")
            out.write(f"NAME M{metal}/PIN {100 + metal} {len(PURPOSES)}\n")
        for cut in range(1, 9):
            out.write(f"V{cut} VIA {150 + cut} 0\n")
        out.write(f"DIEAREA ALL {DIE[0]} {DIE[1]}\n")


def read_def(def_file, lefs):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_inst_names = True
    with tempfile.TemporaryDirectory() as folder:
        config.map_file = os.path.join(folder, "picture.map")
        layer_map(config.map_file)
        options = db.LoadLayoutOptions()
        options.lefdef_config = config
        layout = db.Layout()
        layout.read(def_file, options)
    return layout


def read_lef_sizes(lefs):
    """SIZE of every LEF macro in microns, and the names of the blocks."""
    sizes = {}
    blocks = set()
    for path in lefs:
        with open(path) as lef:
            macro = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, blocks


def short_name(instance):
    """Last two levels of an instance path, without the wrapper levels."""
    parts = [re.sub(r"^[ug]_", "", part) for part in instance.split(".")]
    while len(parts) > 2 and parts[-1] in ("macro", "ram"):
        parts.pop()
    return " ".join(parts[-2:])


def mark_cells(layout, top, sizes, macros, marked=None):
    """Outlines of the placed cells and macros, and the macros' names."""
    cells = top.shapes(layout.layer(*CELL))
    highlighted = top.shapes(layout.layer(*MARKED))
    boxes = top.shapes(layout.layer(*MACRO))
    names = top.shapes(layout.layer(*MACRO_NAME))
    for instance in top.each_inst():
        name = instance.cell.name
        if PHYSICAL_ONLY.search(name) or name not in sizes:
            continue
        width, height = sizes[name]
        box = instance.trans * db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
        if name not in macros:
            if marked and marked.match(instance.property(1) or ""):
                highlighted.insert(box)
            else:
                cells.insert(box)
            continue
        boxes.insert(box)
        label = short_name(instance.property(1) or name)
        # Names are drawn as polygons, so that they scale with the picture.
        # Tall macros take theirs upright.
        upright = box.height() > 2 * box.width()
        along, across = (box.height(), box.width()) if upright else (box.width(), box.height())
        glyphs = db.TextGenerator.default_generator().text(label, layout.dbu)
        scale = min(0.9 * along / glyphs.bbox().width(), 0.4 * across / glyphs.bbox().height())
        glyphs = glyphs.transformed(db.ICplxTrans(scale, 90 if upright else 0, False, 0, 0))
        offset = box.center() - glyphs.bbox().center()
        names.insert(glyphs.moved(offset.x, offset.y))


def mark_pins(layout, top, die, pin_size):
    """A square marker on each signal pin, whose shape is far below a pixel."""
    half = int(pin_size / layout.dbu / 2)
    marks = top.shapes(layout.layer(*PIN_MARK))
    for metal in range(1, 10):
        index = layout.find_layer(100 + metal, 2)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if max(shape.bbox().width(), shape.bbox().height()) > 2 * half:
                continue
            center = shape.bbox().center()
            mark = db.Box(center.x - half, center.y - half, center.x + half, center.y + half)
            marks.insert(mark & die)


def style(view, layer, fill, frame, dither, width=0):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer[0]}/{layer[1]}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--routing", action="store_true", help="draw the signal wiring in full")
    parser.add_argument("--mark", help="draw the cells whose instance names match this expression in red")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="draw only this box, in um")
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file, arguments.lef)
    top = layout.top_cell()
    die = top.bbox()
    pin_size = die.width() * layout.dbu / 60
    sizes, blocks = read_lef_sizes(arguments.lef)
    mark_cells(layout, top, sizes, blocks, re.compile(arguments.mark) if arguments.mark else None)
    mark_pins(layout, top, die, pin_size)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    # Layers are drawn in list order, so the last one lies on top.
    solid = 0
    hollow = 1
    dotted = 3
    if arguments.routing:
        style(view, CELL, 0xd8d8d8, 0xd8d8d8, solid)
        colors = {2: 0x5b8fd9, 3: 0x59b36b, 4: 0xd98c3f, 5: 0xc84f9e, 6: 0x3fb0c0, 7: 0x8a6fd1}
        for metal, color in colors.items():
            style(view, (100 + metal, 0), color, color, solid)
        style(view, MACRO, 0xffffff, 0x202020, hollow, width=2)
    else:
        style(view, CELL, 0x9fb3cf, 0x9fb3cf, solid)
        style(view, MACRO, 0xf3df8a, 0x7a5a00, solid, width=2)
        for metal in (5, 7):
            style(view, (100 + metal, 0), 0x8050a0, 0x8050a0, dotted)
        style(view, (107, 1), 0xf4b0b0, 0xf4b0b0, solid)
    style(view, MARKED, 0xd02020, 0xd02020, solid)
    style(view, DIE, 0x404040, 0x404040, hollow, width=1)
    style(view, PIN_MARK, 0x007a30, 0x007a30, solid)
    style(view, MACRO_NAME, 0x000000, 0x000000, solid)

    view.max_hier()
    area = die.to_dtype(layout.dbu)
    if arguments.window:
        area = db.DBox(*arguments.window)
    height = round(arguments.width * area.height() / area.width())
    view.save_image_with_options(arguments.output, arguments.width, height, 0, 2, 0, area, False)


if __name__ == "__main__":
    main()
