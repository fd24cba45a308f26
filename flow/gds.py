# ----------------------------------------------------------------------
# gds.py
# Stream the routed DEF with the cell layouts
# ----------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db


def main(arguments):
    if len(arguments) != 3:
        sys.exit("usage: gds.py DESIGN DEF GDS")
    design, def_file, gds_file = arguments
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Cells that may stay empty: the SRAM views of the kit have no layout.
    allow_empty = re.compile(r"fake.*")

    # ------------------------------------------------------------------
    # Views
    # ------------------------------------------------------------------
    # The LEF paths are given in full, because the technology file counts
    # them from the DEF's folder and vias would be lost without a warning.

    flavours = ("R", "L", "SL")
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    for flavour in flavours:
        lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
    for macro in ("fakeram7_256x256", "fakeregfile_64x64"):
        lef_files.append(os.path.join(platform, "lef", f"{macro}.lef"))
    gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours]

    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    # Cells come from the GDS files, not from their LEF abstracts.
    options.lefdef_config.macro_resolution_mode = 1

    # ------------------------------------------------------------------
    # Merge
    # ------------------------------------------------------------------

    layout = db.Layout()
    layout.read(def_file, options)
    for gds in gds_files:
        layout.read(gds)

    top = layout.cell(design)
    if top is None:
        sys.exit(f"gds: the DEF holds no cell {design}")

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(design).copy_tree(top)

    # The kit's SRAMs have no layout and must stay empty, so that sign-off
    # draws them from their LEF pins as black boxes. The reader fills them
    # with their LEF pins and supply bars, and the deck then finds each bar
    # end 24 nm from a pin on the same M4 track (rule M4.S.2).
    for cell in streamed.each_cell():
        if allow_empty.fullmatch(cell.name):
            for index in streamed.layer_indexes():
                if streamed.get_info(index).layer != 235:
                    cell.shapes(index).clear()

    missing = []
    for cell in streamed.each_cell():
        if cell.name != design and cell.is_empty() and not allow_empty.fullmatch(cell.name):
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}")

    streamed.write(gds_file)
    print(f"gds: {gds_file} with {streamed.cells()} cells, top {design}")


if __name__ == "__main__":
    main(sys.argv[1:])
