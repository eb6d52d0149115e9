"""Draw the boxes written by layout_boxes.tcl as a small PNG for the README and run records."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {"die": 0x202020, "band": 0xe0c060, "cell": 0x4080c0, "macro": 0xc04040}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=400)
    parser.add_argument("--height", type=int, default=400)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(COLOURS, start=1)}

    count = 0
    with open(args.boxes) as boxes:
        for line in boxes:
            kind, *values = line.split()
            if kind not in layers or len(values) != 4:
                sys.exit(f"unreadable line: {line.strip()}")
            x0, y0, x1, y1 = (float(value) for value in values)
            shape = db.DBox(x0, y0, x1, y1)
            if kind == "die":
                top.shapes(layers[kind]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                                          db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.5))
            else:
                top.shapes(layers[kind]).insert(shape)
            count += 1
    if count < 2:
        sys.exit("no boxes to draw")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for kind, colour in COLOURS.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{list(COLOURS).index(kind) + 1}/0@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if kind != "band" else 5
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, args.width, args.height)


if __name__ == "__main__":
    main()
