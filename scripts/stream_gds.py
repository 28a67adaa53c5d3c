#!/usr/bin/env python3
# Salal GDS stream

import argparse
import os
import re
import sys

import klayout.db as db

SRAM_MASTERS = [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
]

# Empty cells inside the SRAM layouts (bit-cell kit corners, edges and taps)
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def view(kind, name):
    """Return the platform's copy of a view where there is one, else the kit's."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    for folder in (os.path.join(platform, kind),
                   os.path.join(kit, "sg13g2_stdcell", kind),
                   os.path.join(kit, "sg13g2_sram", kind)):
        path = os.path.join(folder, name)
        if os.path.exists(path):
            return path
    sys.exit(f"stream: no view {kind}/{name}")


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell and SRAM layouts")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    lef_files = [view("lef", "sg13g2_tech.lef"), view("lef", "sg13g2_stdcell.lef")]
    lef_files += [view("lef", f"{macro}.lef") for macro in SRAM_MASTERS]
    gds_files = [view("gds", "sg13g2_stdcell.gds")] + [view("gds", f"{macro}.gds") for macro in SRAM_MASTERS]

    # Read the DEF with absolute LEF paths and the platform's layer map
    # Relative LEF paths would count from the DEF's folder, and the signal vias would be lost with only a warning.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.dbu = 0.001
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_labels = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_fills = True
    config.produce_net_names = False
    config.produce_inst_names = False

    layout = db.Layout()
    print(f"stream: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None or top.name != "salal":
        sys.exit(f"stream: the DEF's top cell is {top.name if top else 'missing'}, not salal")

    # Empty the abstract cells that the LEFs made, keeping the vias
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            abstracts.add(cell.name)
            cell.clear()
    print(f"stream: {len(abstracts)} cells to take from the kit's layouts")

    # Merge the kit's layouts, which fill the emptied cells by name
    for path in gds_files:
        print(f"stream: merging {path}")
        layout.read(path)

    # Check that every used cell got its layout
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        if cell.is_empty() and not ALLOWED_EMPTY.fullmatch(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"stream: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")

    # Keep only the design and what it uses
    for extra in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        extra.prune_cell()

    layout.write(args.gds_file)
    print(f"stream: wrote {args.gds_file}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
