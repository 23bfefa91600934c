#!/usr/bin/env python3
"""Layout picture

Draws the placed block from a box list written by scripts/layout_boxes.tcl:
macros, registers coloured by unit, other cells grey, and the pins.
"""

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "macro": 0x4060a0, "pin": 0xff0000, "other": 0xc8c8c8,
    "g_lane": 0xe08000, "u_deskew": 0xe0c000, "u_mixer": 0x30a030, "u_cic": 0x80c040,
    "u_filter": 0x00a0a0, "u_fft": 0x8040c0, "u_tracker": 0xc04080, "u_stream": 0xa06040,
    "u_csr": 0x606060, "u_apb": 0x404040,
}


def group_of(name):
    for key in COLOURS:
        if name.startswith(key):
            return key
    return "other"


def main(boxes, picture):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("molasse_evm")
    layers = {key: layout.layer(index + 1, 0) for index, key in enumerate(COLOURS)}

    # Insert the boxes
    print(f"picture: reading {boxes}")
    with open(boxes) as source:
        for line in source:
            name, *numbers = line.split()
            x0, y0, x1, y1 = (int(value) for value in numbers)
            if name == "die":
                die = db.Box(x0, y0, x1, y1)
                continue
            top.shapes(layers[group_of(name)]).insert(db.Box(x0, y0, x1, y1))

    # Render one layer per group
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, True)
    view.clear_layers()
    order = ["other", "g_lane", "u_deskew", "u_mixer", "u_cic", "u_filter", "u_fft", "u_tracker",
             "u_stream", "u_csr", "u_apb", "macro", "pin"]
    for key in order:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(COLOURS).index(key) + 1}/0@1"
        properties.fill_color = COLOURS[key]
        properties.frame_color = COLOURS[key]
        properties.dither_pattern = 0 if key != "other" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die.left / 1000 - 20, die.bottom / 1000 - 20, die.right / 1000 + 20, die.top / 1000 + 20))
    view.save_image(picture, 960, 610)
    print(f"picture: wrote {picture}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
