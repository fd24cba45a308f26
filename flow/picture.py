# ----------------------------------------------------------------------
# picture.py
# Layout picture of the streamed block
# ----------------------------------------------------------------------

import re
import sys

import klayout.db as db
import klayout.lay as lay

SIGNAL_LAYERS = {"M4": 40, "M5": 50, "M6": 60, "M7": 70}
SIGNAL_WIDTH_UM = 0.1


MARK_UM = 2.4
MARKED = (("change", "eco_", 0xd02020), ("spares", "spare_", 0x20a040))
USED_COLOR = 0x8020c0


# Places of the DEF's components whose names start with a prefix, in um
def component_places(def_file, prefix, exclude=(), only=None):
    places = []
    units = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match and match.group(1).startswith(prefix) and match.group(1) not in exclude \
                    and (only is None or match.group(1) in only):
                places.append((int(match.group(2)) / units, int(match.group(3)) / units))
    return places


# Spares that a metal-only change took, from its spare map
def used_spares(map_file):
    names = set()
    with open(map_file) as lines:
        for line in lines:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                names.add(fields[2])
    if not names:
        sys.exit(f"picture: no spare in {map_file}")
    return names


def main(arguments):
    if len(arguments) not in (3, 4, 5, 9):
        sys.exit("usage: picture.py GDS PNG WIDTH [DEF [SPARE_MAP [X1 Y1 X2 Y2]]]")
    gds_file, png_file, width = arguments[0], arguments[1], int(arguments[2])
    def_file = arguments[3] if len(arguments) > 3 else None
    used = used_spares(arguments[4]) if len(arguments) > 4 else set()
    window = [float(value) for value in arguments[5:9]] if len(arguments) == 9 else None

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
    # An ECO's new cells and spares are marked by squares larger than the
    # cells, so that they show at the picture's scale.
    # Spares that a later change took are marked apart from the others.
    if def_file:
        for name, prefix, color in MARKED:
            marks = db.Region()
            for x, y in component_places(def_file, prefix, exclude=used):
                marks.insert(db.DBox(x, y, x + MARK_UM, y + MARK_UM).to_itype(source.dbu))
            layers.append((name, marks.merged(), color, color, 0))
            print(f"picture: {marks.count()} marks of {name}")
    if used:
        marks = db.Region()
        for x, y in component_places(def_file, "spare_", only=used):
            marks.insert(db.DBox(x, y, x + MARK_UM, y + MARK_UM).to_itype(source.dbu))
        layers.append(("used spares", marks.merged(), USED_COLOR, 0x000000, 0))
        print(f"picture: {len(used)} used spares")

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
    box = db.DBox(*window) if window else top.dbbox().enlarged(2.0, 2.0)
    height = int(width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image_with_options(png_file, width, height, 1, 4, 0, box, False)
    print(f"picture: {png_file} of {width} x {height} pixels")


if __name__ == "__main__":
    main(sys.argv[1:])
