# ----------------------------------------------------------------------
# picture.py
# Layout picture of the streamed block
# ----------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

SIGNAL_LAYERS = {"M4": 40, "M5": 50, "M6": 60, "M7": 70}
SIGNAL_WIDTH_UM = 0.1


def main(arguments):
    if len(arguments) != 3:
        sys.exit("usage: picture.py GDS PNG WIDTH")
    gds_file, png_file, width = arguments[0], arguments[1], int(arguments[2])

    source = db.Layout()
    source.read(gds_file)
    top = source.top_cell()

    # Macros and standard cells are drawn as their instances' outlines.
    # Signal wires are told from the supply straps by their width, so the
    # straps on M5 to M9 and the rails are left out. The macros are drawn
    # over the wires that cross them, so that the floorplan reads.
    macros = db.Region()
    cells = db.Region()
    for instance in top.each_inst():
        box = instance.bbox()
        if instance.cell.name.startswith("fake"):
            macros.insert(box)
        elif not instance.cell.name.startswith(("FILLER", "TAPCELL", "DECAP")):
            cells.insert(box)
    wires = {}
    for name, number in SIGNAL_LAYERS.items():
        index = source.find_layer(number, 0)
        region = db.Region(top.shapes(index))
        narrow = [shape for shape in region.each()
                  if min(shape.bbox().width(), shape.bbox().height()) * source.dbu < SIGNAL_WIDTH_UM]
        wires[name] = db.Region(narrow)

    layers = [
        ("placed cells", cells.merged(), 0xe8c860, 0xe8c860, 0),
        ("M4 and M6", wires["M4"] + wires["M6"], 0xe07070, 0xe07070, 0),
        ("M5 and M7", wires["M5"] + wires["M7"], 0x7090e0, 0x7090e0, 0),
        ("macros", macros, 0x606a7a, 0x202830, 0),
    ]
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    handle = view.cellview(index)
    layout = handle.layout()
    layout.dbu = source.dbu
    cell = layout.create_cell(top.name)
    handle.cell = cell
    for number, (name, region, fill, frame, dither) in enumerate(layers):
        target = layout.layer(1000 + number, 0)
        cell.shapes(target).insert(region)
        properties = lay.LayerProperties()
        properties.source = f"{1000 + number}/0@1"
        properties.name = name
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    die = layout.layer(1999, 0)
    cell.shapes(die).insert(top.bbox())
    properties = lay.LayerProperties()
    properties.source = "1999/0@1"
    properties.frame_color = 0x000000
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)

    # Four samples a pixel each way, so dense wiring reads as a tint
    view.max_hier()
    box = top.dbbox().enlarged(2.0, 2.0)
    height = int(width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image_with_options(png_file, width, height, 1, 4, 0, box, False)
    print(f"picture: {png_file} of {width} x {height} pixels")


if __name__ == "__main__":
    main(sys.argv[1:])
