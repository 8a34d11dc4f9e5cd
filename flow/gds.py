"""Stream the routed DEF to GDS with the kit's cell and SRAM layouts."""

import os
import sys

import klayout.db as db

DESIGN = "agrigento_chan"
SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]


def main(def_file, gds_file):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

    # The layer map puts pins on the drawing and pin datatypes and their
    # names on the text datatype, where the kit's LVS deck looks for labels.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(platform, "sg13g2.map")
    lefdef.read_lef_with_def = False
    # the LEFs that the layout was made with
    lefdef.lef_files = [
        os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    ] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in SRAMS]
    lefdef.produce_pin_names = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(DESIGN)
    if top is None:
        sys.exit(f"gds: {def_file} has no cell {DESIGN}")

    # cells drawn from LEF are emptied and then filled from the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    layout.read(os.path.join(platform, "gds", "sg13g2_stdcell.gds"))
    for name in SRAMS:
        layout.read(os.path.join(kit, "sg13g2_sram", "gds", name + ".gds"))

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(DESIGN).copy_tree(top)

    # Each cell that the design places must have a layout. The SRAMs' bit cell
    # kit holds a few cells that are empty by design.
    missing = []
    for cell in merged.each_cell():
        if cell.name == DESIGN or not cell.is_empty():
            continue
        if cell.name.startswith("RM_IHPSG13_") and "BITKIT" in cell.name:
            continue
        missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")
    orphans = [c.name for c in merged.each_cell() if c.name != DESIGN and c.parent_cells() == 0]
    if orphans:
        sys.exit(f"gds: cells outside the design: {', '.join(orphans)}")

    merged.write(gds_file)
    print(f"gds: wrote {gds_file}, {merged.cells()} cells")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
