# ----------------------------------------------------------------------
# picture.py
# Layout picture of the streamed block
# ----------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay


def main(arguments):
    if len(arguments) != 3:
        sys.exit("usage: picture.py GDS PNG WIDTH")
    gds_file, png_file, width = arguments[0], arguments[1], int(arguments[2])

    view = lay.LayoutView()
    view.load_layout(gds_file, False)
    view.max_hier()

    # Signal wires on M3 and M4, which carry no supply straps, over the
    # cell and macro outlines; the rails and the straps on M5 to M9 would
    # hide the routing.
    shown = [
        (235, 0, 0x909090, "outline"),
        (30, 0, 0x3050ff, "M3"),
        (40, 0, 0xe03030, "M4"),
    ]
    view.clear_layers()
    for layer, datatype, colour, name in shown:
        properties = lay.LayerProperties()
        properties.source = f"{layer}/{datatype}@1"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if name == "outline" else 0
        properties.transparent = False
        view.insert_layer(view.end_layers(), properties)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_fit()
    box = view.box()
    height = int(width * box.height() / box.width())
    view.save_image(png_file, width, height)
    print(f"picture: {png_file} of {width} x {height} pixels")


if __name__ == "__main__":
    main(sys.argv[1:])
