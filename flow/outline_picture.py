#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_table import DefError, match_group, read_def, signal_pins  # noqa: E402

# Pin bands drawn along each edge: label lines and the ports in the band
PIN_BANDS = [
    (["tl_rq_*", "request"], ["tl_rq_*"]),
    (["pclk5, pclk4", "rate_gen5, hrst_n"], ["pclk5", "pclk4", "rate_gen5", "hrst_n"]),
    (["tl_cpl_*", "completion"], ["tl_cpl_*"]),
    (["axs AW, W, AR", "db_*"], ["axs_aw*", "axs_w*", "axs_ar*", "db_*"]),
    (["fclk, frst_n"], ["fclk", "frst_n"]),
    (["axs R, B", "axm_*, pf_*"], ["axs_r*", "axs_b*", "axm_*", "pf_*"]),
    (["scan_*, test_mode, tclk, por_n"], ["por_n", "tclk", "test_mode", "scan_*"]),
]
BAND_COLOURS = [0x1f6fb4, 0x707070, 0xc62828, 0x1f6fb4, 0x707070, 0xc62828, 0x2e8b3a]

ROW_COLOUR = 0xd8ead0
MACRO_FILL = 0xf3e3b3
MACRO_FRAME = 0x8a6d1a
INK = 0x303030

WIDTH_PX = 800
TEXT_UM = 9.0                       # cap height of a first label line
SMALL_TEXT_UM = 7.5
MACRO_TEXT_UM = 8.0
TEXT_FONT = 2                       # sans-serif font of the view
LETTER_WIDTH = 0.9                  # advance per letter, in units of the size
TICK_UM = 5.0                       # pin marks stand this far out of the die
TICK_MIN_UM = 0.8                   # so that a lone pin still shows
LEADER_UM = 1.2
LABEL_GAP_UM = 6.0
MARGIN_UM = 4.0


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        entry = None
        inner = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if entry is None:
                    if words[0] in ("MACRO", "SITE") and len(words) == 2:
                        entry = {"name": words[1], "class": None, "size": None}
                        (masters if words[0] == "MACRO" else sites)[words[1]] = entry
                        inner = False
                elif words[0] in ("PIN", "OBS"):
                    inner = True
                elif words[0] == "END" and len(words) > 1 and words[1] == entry["name"]:
                    entry = None
                elif words[0] == "END" and inner:
                    inner = False
                elif not inner and words[0] == "CLASS":
                    entry["class"] = words[1].rstrip(";")
                elif not inner and words[0] == "SIZE":
                    entry["size"] = (float(words[1]), float(words[3]))
    return masters, sites


def macro_boxes(design, masters):
    units = float(design["units"])
    unknown = sorted({component["master"] for component in design["components"]} - set(masters))
    if unknown:
        raise DefError("no LEF for %d masters, among them %s" % (len(unknown), ", ".join(unknown[:5])))
    boxes = []
    for component in design["components"]:
        master = masters[component["master"]]
        if master["class"] != "BLOCK":
            continue
        if component["status"] is None or master["size"] is None:
            raise DefError("macro %s is unplaced or its LEF has no SIZE" % component["name"])
        width, height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["x"] / units, component["y"] / units
        boxes.append((component["name"], component["master"], (x, y, x + width, y + height)))
    if not boxes:
        raise DefError("no macros in the layout")
    return boxes


def macro_label(name, master):
    # Bank macros are drawn as D0 to D3 (data) and V0 to V3 (byte-valid)
    match = re.search(r"u_bank(\d+)\W+u_(data|valid)\W", name)
    if match:
        return ("D" if match.group(2) == "data" else "V") + match.group(1)
    return master.upper()


def um(value):
    return int(round(value * 1000))


def um_box(box):
    return db.Box(*(um(value) for value in box))


# TEXT
# The view draws a dot of the label's colour at each label's origin, so
# every label is anchored on a line of its own colour. Names inside the
# macros are polygons of the built-in capital font, which has no origin.
def place_label(cell, layer, text, x, y, size, align, valign):
    label = db.Text(text, db.Trans(um(x), um(y)))
    label.size = um(size)
    label.font = TEXT_FONT
    label.halign = {"left": db.Text.HAlignLeft, "centre": db.Text.HAlignCenter, "right": db.Text.HAlignRight}[align]
    label.valign = {"bottom": db.Text.VAlignBottom, "centre": db.Text.VAlignCenter, "top": db.Text.VAlignTop}[valign]
    cell.shapes(layer).insert(label)

    # Estimate of the covered box, for the picture's margins
    length = LETTER_WIDTH * size * (len(text) + 1)
    start = {"left": 0.0, "centre": -length / 2, "right": -length}[align]
    bottom = {"bottom": 0.0, "centre": -0.95 * size, "top": -1.4 * size}[valign]
    return um_box((x + start, y + bottom, x + start + length, y + bottom + 1.4 * size))


def place_polygon_text(cell, layer, text, x, y, size, vertical):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, size / generator.dheight())
    if vertical:
        region.transform(db.Trans(db.Trans.R90))
    centre = region.bbox().center()
    region.move(um(x) - centre.x, um(y) - centre.y)
    cell.shapes(layer).insert(region)


def main():
    parser = argparse.ArgumentParser(description="Small outline picture of a block: macros, cell area and pin bands")
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master in the DEF")
    parser.add_argument("--width", type=int, default=WIDTH_PX, help="pixels")
    args = parser.parse_args()

    try:
        masters, sites = read_lef(args.lef)
        design = read_def(args.def_file, ("COMPONENTS", "PINS"))
        macros = macro_boxes(design, masters)
        pins = signal_pins(design)
        bands = [(index, patterns) for index, (_, patterns) in enumerate(PIN_BANDS)]
        for pin in pins:
            pin["band"] = match_group(pin["pin"], bands)
        if not design["rows"]:
            raise DefError("no rows")
        missing = sorted({row["site"] for row in design["rows"]} - {name for name in sites if sites[name]["size"]})
        if missing:
            raise DefError("no LEF for the sites %s" % ", ".join(missing))
    except (DefError, OSError) as error:
        sys.exit("outline picture: %s" % error)

    units = float(design["units"])
    die = [value / units for value in design["die"]]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("outline")
    styles = {}

    def new_layer(number, fill, frame, dither, width):
        layer = layout.layer(number, 0)
        styles[number] = (fill, frame, dither, width)
        return layer

    layer_rows = new_layer(1, ROW_COLOUR, ROW_COLOUR, 0, 0)
    layer_macros = new_layer(2, MACRO_FILL, MACRO_FRAME, 0, 2)
    layer_die = new_layer(3, 0xffffff, INK, 1, 2)
    layer_ink = new_layer(4, INK, INK, 0, 2)
    layer_macro_names = new_layer(5, MACRO_FRAME, MACRO_FRAME, 0, 1)
    layer_row_swatch = new_layer(6, ROW_COLOUR, INK, 0, 1)
    layer_macro_swatch = new_layer(7, MACRO_FILL, INK, 0, 1)
    band_layers = [new_layer(10 + index, colour, colour, 0, 2) for index, colour in enumerate(BAND_COLOURS)]

    # STANDARD-CELL AREA
    # The union of the rows, which the floorplan cuts around the macros
    rows = db.Region()
    for row in design["rows"]:
        site_width, site_height = sites[row["site"]]["size"]
        x0, y0 = row["x"] / units, row["y"] / units
        x1 = x0 + (row["columns"] - 1) * row["step_x"] / units + site_width
        y1 = y0 + (row["rows"] - 1) * row["step_y"] / units + site_height
        rows.insert(um_box((x0, y0, x1, y1)))
    rows.merge()
    top.shapes(layer_rows).insert(rows)

    # DIE AND MACROS
    # A byte-valid macro is too narrow for its name across, so it is written
    # up its long side.
    top.shapes(layer_die).insert(um_box(die))
    legend = {}
    for name, master, box in macros:
        top.shapes(layer_macros).insert(um_box(box))
        label = macro_label(name, master)
        legend.setdefault(label.rstrip("0123456789"), set()).add(master)
        width, height = box[2] - box[0], box[3] - box[1]
        vertical = height > 2 * width and MACRO_TEXT_UM * len(label) > width
        place_polygon_text(top, layer_macro_names, label, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2,
                           MACRO_TEXT_UM, vertical)

    # PIN BANDS
    # Each pin is a mark on its edge. The label lines of a band hang on a
    # comb of leaders that meets the marks at the middle of the band.
    picture = um_box(die)
    for index, (label_lines, _) in enumerate(PIN_BANDS):
        members = [pin for pin in pins if pin["band"] == index]
        if not members:
            sys.exit("outline picture: no pins in the band %s" % " ".join(label_lines))
        edges = {pin["edge"] for pin in members}
        if len(edges) != 1:
            sys.exit("outline picture: band %s lies on %s" % (" ".join(label_lines), ", ".join(sorted(edges))))
        edge = edges.pop()
        shapes = top.shapes(band_layers[index])
        half = TICK_MIN_UM / 2
        for pin in members:
            if edge == "west":
                shapes.insert(um_box((die[0] - TICK_UM, pin["y"] - half, die[0], pin["y"] + half)))
            elif edge == "east":
                shapes.insert(um_box((die[2], pin["y"] - half, die[2] + TICK_UM, pin["y"] + half)))
            elif edge == "north":
                shapes.insert(um_box((pin["x"] - half, die[3], pin["x"] + half, die[3] + TICK_UM)))
            else:
                shapes.insert(um_box((pin["x"] - half, die[1] - TICK_UM, pin["x"] + half, die[1])))

        positions = sorted(pin["y"] if edge in ("west", "east") else pin["x"] for pin in members)
        middle = (positions[0] + positions[-1]) / 2
        thick = LEADER_UM / 2
        if edge in ("west", "east"):
            side = -1 if edge == "west" else 1
            outer = die[0] - TICK_UM if edge == "west" else die[2] + TICK_UM
            anchor_x = outer + side * LABEL_GAP_UM
            comb_x = outer + side * LABEL_GAP_UM / 2
            pitch = TEXT_UM * 1.45
            heights = [middle + ((len(label_lines) - 1) / 2.0 - number) * pitch for number in range(len(label_lines))]
            for number, (line, height) in enumerate(zip(label_lines, heights)):
                size = TEXT_UM if number == 0 else SMALL_TEXT_UM
                picture += place_label(top, band_layers[index], line, anchor_x, height, size,
                                       "right" if edge == "west" else "left", "centre")
                shapes.insert(um_box((min(anchor_x, comb_x), height - thick, max(anchor_x, comb_x), height + thick)))
            shapes.insert(um_box((comb_x - thick, min(heights + [middle]) - thick,
                                  comb_x + thick, max(heights + [middle]) + thick)))
            shapes.insert(um_box((min(comb_x, outer), middle - thick, max(comb_x, outer), middle + thick)))
        else:
            # A bar over the whole band carries the one label line
            if len(label_lines) != 1:
                sys.exit("outline picture: a label on the %s edge must have one line" % edge)
            side = 1 if edge == "north" else -1
            outer = die[3] + TICK_UM if edge == "north" else die[1] - TICK_UM
            bar_y = outer + side * LABEL_GAP_UM / 2
            # A short stub off the bar keeps underscores clear of it
            stub_y = bar_y + side * LABEL_GAP_UM / 2
            shapes.insert(um_box((positions[0] - half, bar_y - thick, positions[-1] + half, bar_y + thick)))
            for end in (positions[0], positions[-1]):
                shapes.insert(um_box((end - half, min(outer, bar_y), end + half, max(outer, bar_y))))
            shapes.insert(um_box((middle - thick, min(bar_y, stub_y), middle + thick, max(bar_y, stub_y))))
            picture += place_label(top, band_layers[index], label_lines[0], middle, stub_y, TEXT_UM, "centre",
                                   "bottom" if edge == "north" else "top")

    # DIE WIDTH
    dimension_y = die[1] - TICK_UM - LABEL_GAP_UM
    thick = LEADER_UM / 4
    top.shapes(layer_ink).insert(um_box((die[0], dimension_y - thick, die[2], dimension_y + thick)))
    for x in (die[0], die[2]):
        top.shapes(layer_ink).insert(um_box((x - thick, dimension_y - 2.0, x + thick, dimension_y + 2.0)))
    picture += place_label(top, layer_ink, "%.2f x %.2f um" % (die[2] - die[0], die[3] - die[1]),
                           (die[0] + die[2]) / 2, dimension_y - 1.0, SMALL_TEXT_UM, "centre", "top")
    top.shapes(layer_ink).insert(um_box(((die[0] + die[2]) / 2 - thick, dimension_y - 1.0,
                                         (die[0] + die[2]) / 2 + thick, dimension_y)))

    # LEGEND
    # Each line starts at the edge of its swatch, where the label's dot falls
    swatch = SMALL_TEXT_UM * 1.2
    legend_y = dimension_y - 3.0 * SMALL_TEXT_UM
    entries = [(layer_row_swatch, "standard cells")]
    entries += [(layer_macro_swatch, "%s: %s" % (prefix, ", ".join(sorted(legend[prefix])))) for prefix in sorted(legend)]
    for layer, text in entries:
        top.shapes(layer).insert(um_box((die[0], legend_y - swatch / 2, die[0] + swatch, legend_y + swatch / 2)))
        picture += place_label(top, layer_ink, text, die[0] + swatch, legend_y, SMALL_TEXT_UM, "left", "centre")
        picture += um_box((die[0], legend_y - swatch, die[0], legend_y + swatch / 2))
        legend_y -= 1.6 * SMALL_TEXT_UM

    # VIEW
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("text-visible", "true"), ("apply-text-trans", "true")):
        view.set_config(key, value)
    view.active_cellview_index = view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        properties.fill_color, properties.frame_color, properties.dither_pattern, properties.width = \
            styles[properties.source_layer]
        node.next()

    whole = picture.enlarged(um(MARGIN_UM), um(MARGIN_UM))
    height = int(round(args.width * whole.height() / whole.width()))
    view.save_image_with_options(args.image, args.width, height, 1, 1, 0, whole.to_dtype(0.001), False)
    print("wrote %s: %d x %d px, %d macros, %d pins in %d bands" % (
        args.image, args.width, height, len(macros), len(pins), len(PIN_BANDS)))


if __name__ == "__main__":
    main()
