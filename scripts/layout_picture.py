#!/usr/bin/env python3
# Layout picture

import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

WIDTH = 1200
HEIGHT = 610
MARGIN = 14
LABEL_MARGINS = {"south": 50, "north": 50, "west": 80, "east": 80}
LEGEND_WIDTH = 236

# Character size of the view's bitmap font at default-font-size 1, in pixels
CHARACTER_WIDTH = 9
LINE_HEIGHT = 14

BAR_GAP = 3
BAR_WIDTH = 5
BAR_MINIMUM = 5
LABEL_GAP = 3
LEGEND_PITCH = 19

# Colour the drivers inside each SRAM wrapper with the unit that owns the memory
UNITS = [
    ("lane", "Lane buffers", 0xf28e2b, ("g_lane",)),
    ("deskew", "Deskew", 0xd4a500, ("u_deskew",)),
    ("mixer", "Mixer", 0x2ca02c, ("u_mixer",)),
    ("cic", "CIC decimator", 0x98df8a, ("u_cic",)),
    ("filter", "Channel filter", 0x17becf, ("u_filter", "u_fir_line")),
    ("fft", "FFT", 0x9467bd, ("u_fft",)),
    ("tracker", "Tracker and equalizer", 0xd62728, ("u_tracker", "g_re_acc", "u_leak_coef")),
    ("stream", "Stream output", 0x8c564b, ("u_stream",)),
    ("csr", "CSR", 0xe377c2, ("u_csr",)),
    ("apb", "APB slave", 0xbcbd22, ("u_apb",)),
    ("other", "Other cells", 0xc8c8c8, ()),
    ("macro", "SRAM macros", 0x4a6fa5, ()),
]

PIN_GROUPS = [
    ("lanes", "lanes", "Lanes and lck0..lck3", 0xb83c00),
    ("core_clk", "core_clk", "core_clk", 0x000000),
    ("axis", "AXIS", "AXI4-Stream (axis_*)", 0x6a3d9a),
    ("apb", "APB", "APB and pclk", 0x1f5fa0),
    ("resets", "resets", "Resets (rst_*)", 0x8c6d00),
    ("test", "test", "Test ports", 0x2e7d32),
]

TEXT_COLOUR = 0x000000
MACRO_TEXT_COLOUR = 0xffffff
MACRO_FRAME_COLOUR = 0x2c4770
DIE_COLOUR = 0x303030


def unit_of(instance):
    for key, _, _, prefixes in UNITS:
        if instance.startswith(prefixes):
            return key
    return "other"


def read_boxes(path):
    die = None
    cells = defaultdict(list)
    macros = []
    pins = defaultdict(list)
    with open(path) as source:
        for number, line in enumerate(source, 1):
            kind, *fields = line.split() or ["blank"]
            if kind == "die" and len(fields) == 4:
                die = db.Box(*(int(value) for value in fields))
            elif kind in ("cell", "macro", "pin") and len(fields) == 5:
                box = db.Box(*(int(value) for value in fields[1:]))
                if kind == "cell":
                    cells[unit_of(fields[0])].append(box)
                elif kind == "macro":
                    macros.append((fields[0], box))
                else:
                    pins[fields[0]].append(box)
            else:
                sys.exit(f"picture: {path}:{number}: cannot parse '{line.strip()}'")
    if die is None:
        sys.exit(f"picture: {path} has no die line")
    unknown = set(pins) - {key for key, *_ in PIN_GROUPS}
    if unknown:
        sys.exit(f"picture: pin groups without a legend entry: {' '.join(sorted(unknown))}")
    return die, cells, macros, pins


def edge_of(box, die):
    distances = {
        "south": box.bottom - die.bottom,
        "north": die.top - box.top,
        "west": box.left - die.left,
        "east": die.right - box.right,
    }
    return min(distances, key=distances.get)


def text(shapes, string, x, y, halign, valign):
    label = db.Text(string, db.Trans(db.Vector(round(x), round(y))))
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


def draw_pin_groups(top, layers, die, pins, pixel):
    # Span each group along the edge it sits on
    bars = []
    for key, label, _, _ in PIN_GROUPS:
        by_edge = defaultdict(list)
        for box in pins.get(key, []):
            by_edge[edge_of(box, die)].append(box)
        for edge, boxes in by_edge.items():
            if edge in ("south", "north"):
                low = min(box.left for box in boxes)
                high = max(box.right for box in boxes)
            else:
                low = min(box.bottom for box in boxes)
                high = max(box.top for box in boxes)
            if high - low < BAR_MINIMUM * pixel:
                middle = (low + high) // 2
                low = middle - BAR_MINIMUM * pixel // 2
                high = middle + BAR_MINIMUM * pixel // 2
            bars.append((key, label, edge, low, high))
            print(f"picture: {key} pins {len(boxes)} on the {edge} edge")

    # Draw the bars just outside the die
    inner = BAR_GAP * pixel
    outer = (BAR_GAP + BAR_WIDTH) * pixel
    for key, label, edge, low, high in bars:
        if edge == "south":
            bar = db.Box(low, die.bottom - outer, high, die.bottom - inner)
        elif edge == "north":
            bar = db.Box(low, die.top + inner, high, die.top + outer)
        elif edge == "west":
            bar = db.Box(die.left - outer, low, die.left - inner, high)
        else:
            bar = db.Box(die.right + inner, low, die.right + outer, high)
        top.shapes(layers["pins", key]).insert(bar)

    # Label south and north bars in rows, longest bar first, with a leader
    # to any label pushed off the first row. A leader may still cross a label
    # when no row avoids it.
    labels = top.shapes(layers["text"])
    for edge, sign in (("south", -1), ("north", 1)):
        rows = []
        edge_bars = [bar for bar in bars if bar[2] == edge]
        for key, label, _, low, high in sorted(edge_bars, key=lambda bar: bar[4] - bar[3], reverse=True):
            middle = (low + high) // 2
            half = (len(label) * CHARACTER_WIDTH / 2 + LABEL_GAP) * pixel
            span = (middle - half, middle + half)
            rows.append([])
            free = [row for row, placed in enumerate(rows)
                    if not any(left < span[1] and span[0] < right for left, right in placed)]
            clear = [row for row in free
                     if not any(left < middle < right for earlier in rows[:row] for left, right in earlier)]
            row = (clear or free)[0]
            rows[row].append(span)
            if not rows[-1]:
                rows.pop()
            base = die.bottom if edge == "south" else die.top
            start = base + sign * (BAR_GAP + BAR_WIDTH) * pixel
            y = start + sign * (LABEL_GAP + row * LINE_HEIGHT) * pixel
            if row > 0:
                leader = db.Box(middle, min(start, y), middle + pixel, max(start, y))
                top.shapes(layers["pins", key]).insert(leader)
            valign = db.Text.VAlignTop if edge == "south" else db.Text.VAlignBottom
            text(labels, label, middle, y, db.Text.HAlignCenter, valign)

    # Label west and east bars beside them, nudged apart when they are close
    for edge, sign in (("west", -1), ("east", 1)):
        previous = None
        edge_bars = sorted((bar for bar in bars if bar[2] == edge), key=lambda bar: bar[3] + bar[4])
        for key, label, _, low, high in edge_bars:
            y = (low + high) // 2
            if previous is not None and y < previous + LINE_HEIGHT * pixel:
                y = previous + LINE_HEIGHT * pixel
            previous = y
            base = die.left if edge == "west" else die.right
            x = base + sign * (BAR_GAP + BAR_WIDTH + LABEL_GAP) * pixel
            halign = db.Text.HAlignRight if edge == "west" else db.Text.HAlignLeft
            text(labels, label, x, y, halign, db.Text.VAlignCenter)


def draw_legend(top, layers, die, margin, pixel):
    labels = top.shapes(layers["text"])
    x = die.right + (margin + 8) * pixel
    y = die.top - LEGEND_PITCH * pixel // 2

    # List the units
    text(labels, "Units", x, y, db.Text.HAlignLeft, db.Text.VAlignCenter)
    for key, name, _, _ in UNITS:
        y -= LEGEND_PITCH * pixel
        swatch = db.Box(x, y - 6 * pixel, x + 12 * pixel, y + 6 * pixel)
        top.shapes(layers["unit", key]).insert(swatch)
        text(labels, name, x + 20 * pixel, y, db.Text.HAlignLeft, db.Text.VAlignCenter)

    # List the pin groups
    y -= LEGEND_PITCH * pixel * 3 // 2
    text(labels, "Pins", x, y, db.Text.HAlignLeft, db.Text.VAlignCenter)
    for key, _, name, _ in PIN_GROUPS:
        y -= LEGEND_PITCH * pixel
        swatch = db.Box(x, y - BAR_WIDTH * pixel // 2, x + 12 * pixel, y + BAR_WIDTH * pixel // 2)
        top.shapes(layers["pins", key]).insert(swatch)
        text(labels, name, x + 20 * pixel, y, db.Text.HAlignLeft, db.Text.VAlignCenter)


def main(boxes, picture):
    print(f"picture: reading {boxes}")
    die, cells, macros, pins = read_boxes(boxes)
    print(f"picture: {sum(len(group) for group in cells.values())} cells, {len(macros)} macros, "
          f"{sum(len(group) for group in pins.values())} pins")

    # Fit the die between the pin labels and the legend
    edges = {edge_of(box, die) for boxes in pins.values() for box in boxes}
    margins = {edge: LABEL_MARGINS[edge] if edge in edges else MARGIN for edge in LABEL_MARGINS}
    pixel = max(die.width() // (WIDTH - margins["west"] - margins["east"] - LEGEND_WIDTH) + 1,
                die.height() // (HEIGHT - margins["south"] - margins["north"]) + 1)

    # Give every unit, pin group, the die and the texts a layer, in drawing order
    styles = [(("unit", key), colour, MACRO_FRAME_COLOUR if key == "macro" else colour)
              for key, _, colour, _ in UNITS]
    styles += [(("pins", key), colour, colour) for key, _, _, colour in PIN_GROUPS]
    styles += [("die", None, DIE_COLOUR), ("text", TEXT_COLOUR, TEXT_COLOUR),
               ("macro_text", MACRO_TEXT_COLOUR, MACRO_TEXT_COLOUR)]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("molasse_evm")
    layers = {}
    for number, (key, _, _) in enumerate(styles, 1):
        layers[key] = layout.layer(number, 0)

    # Insert cells, macros and the die outline
    for key, boxes_of_unit in cells.items():
        for box in boxes_of_unit:
            top.shapes(layers["unit", key]).insert(box)
    for name, box in macros:
        top.shapes(layers["unit", "macro"]).insert(box)
        text(top.shapes(layers["macro_text"]), name, box.center().x, box.center().y,
             db.Text.HAlignCenter, db.Text.VAlignCenter)
    top.shapes(layers["die"]).insert(die)

    draw_pin_groups(top, layers, die, pins, pixel)
    draw_legend(top, layers, die, margins["east"], pixel)

    # Render with the bitmap font at a fixed pixel size
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("default-font-size", "1")
    view.show_layout(layout, True)
    view.clear_layers()
    for number, (key, fill, frame) in enumerate(styles, 1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.frame_color = frame
        if fill is None:
            properties.dither_pattern = 1
            properties.width = 2
        else:
            properties.fill_color = fill
            properties.dither_pattern = 0

        # Draw text layers at zero width, which leaves out the dot at each text origin
        if key in ("text", "macro_text"):
            properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    left = die.left - margins["west"] * pixel
    bottom = die.bottom - margins["south"] * pixel
    view.zoom_box(db.DBox(left, bottom, left + WIDTH * pixel, bottom + HEIGHT * pixel) * layout.dbu)
    view.save_image(picture, WIDTH, HEIGHT)
    print(f"picture: wrote {picture} ({WIDTH} x {HEIGHT}, {pixel * layout.dbu:.2f} um a pixel)")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
