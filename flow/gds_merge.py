#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts merged in")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--top", default="durban_cmb")
    parser.add_argument("--macros", default="fakeram7_256x256,fakeram7_256x32")
    args = parser.parse_args()

    # TECHNOLOGY
    # The layer map comes from the platform's technology file. Its LEF paths
    # count from the DEF's folder, so they are replaced by absolute ones here,
    # or the signal vias would be lost.
    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    lefs += [os.path.join(lef_dir, "%s.lef" % macro) for macro in args.macros.split(",")]
    missing = [path for path in lefs if not os.path.isfile(path)]
    if missing:
        sys.exit("missing LEF: %s" % ", ".join(missing))
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    # SRAMs stay empty cells, as the platform ships no layout for them. Drawn from
    # their LEF, each signal pin would stand 24 nm from the macro's own M4 supply
    # straps, which the deck reads as a spacing error of the top.
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

    # DEF
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("no cell %s in %s" % (args.top, args.def_file))

    # CELL LAYOUTS
    # Standard cells take their drawn layout from the kit's GDS.
    gds_dir = os.path.join(args.platform, "gds")
    for vt in ("R", "L", "SL"):
        layout.read(os.path.join(gds_dir, "asap7sc7p5t_28_%s_220121a.gds" % vt))
    called = set(top.called_cells())
    empty = sorted(layout.cell(index).name for index in called if layout.cell(index).is_empty())
    unexpected = [name for name in empty if name not in args.macros.split(",")]
    if unexpected:
        sys.exit("cells without a layout: %s" % ", ".join(unexpected[:10]))
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.cell_index() not in called:
            layout.delete_cell(cell.cell_index())

    # The library and cell records are written without dates, so that a
    # rebuilt GDS equals the earlier one byte for byte.
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    layout.write(args.gds_file, save_options)
    print("wrote %s: %d cells, without a layout: %s" % (args.gds_file, layout.cells(), ", ".join(empty) or "none"))


if __name__ == "__main__":
    main()
