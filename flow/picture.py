# ----------------------------------------------------------------------
# picture.py
# Layout picture of the streamed block
# ----------------------------------------------------------------------

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main(arguments):
    if len(arguments) != 3:
        sys.exit("usage: picture.py GDS PNG WIDTH")
    gds_file, png_file, width = arguments[0], arguments[1], int(arguments[2])
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    view = lay.LayoutView()
    view.load_layout(gds_file, False)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    view.max_hier()

    # Signal metal and the macros' outlines; the M8 and M9 straps and the
    # cells' inner layers would hide the routing.
    shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (100, 0), (235, 0)}
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        info = view.cellview(0).layout().get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
        properties.visible = info is not None and (info.layer, info.datatype) in shown
        layer.next()

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_fit()
    box = view.box()
    height = int(width * box.height() / box.width())
    view.save_image(png_file, width, height)
    print(f"picture: {png_file} of {width} x {height} pixels")


if __name__ == "__main__":
    main(sys.argv[1:])
