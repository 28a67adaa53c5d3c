#!/usr/bin/env python3
# Salal layout picture

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

SRAM_MASTERS = [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
]

# Layers to draw, by the name that the LEF and DEF reader gives them, with fill and frame colours
SHOWN = {
    "OUTLINE": (0xc8c8c8, 0x909090),
    "Metal4.OBS": (0x3060c0, 0x203060),
    "TopMetal1": (0xd08080, 0xd08080),
}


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
    sys.exit(f"picture: no view {kind}/{name}")


def main():
    parser = argparse.ArgumentParser(description="Draw a small picture of the placed and routed block")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--height", type=int, default=300)
    args = parser.parse_args()

    # Read the DEF over the cell and SRAM abstracts
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [view("lef", "sg13g2_tech.lef"), view("lef", "sg13g2_stdcell.lef")] + \
        [view("lef", f"{macro}.lef") for macro in SRAM_MASTERS]
    config.read_lef_with_def = False
    # Draw each cell from its LEF, which the reader otherwise leaves as an empty ghost
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_obstructions = True
    config.obstructions_suffix = ".OBS"
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = False
    config.produce_labels = False
    config.produce_lef_pins = False

    print(f"picture: reading {args.def_file}")
    layout_view = lay.LayoutView()
    layout_view.load_layout(args.def_file, options, True)
    layout_view.max_hier()

    # Hide every layer but the outlines, the SRAM bodies and the upper metals
    shown = 0
    iterator = layout_view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        name = properties.source_name
        if name in SHOWN:
            fill, frame = SHOWN[name]
            properties.visible = True
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 1 if name == "OUTLINE" else 0
            shown += 1
        else:
            properties.visible = False
        layout_view.set_layer_properties(iterator, properties)
        iterator.next()
    if not shown:
        sys.exit("picture: none of the chosen layers is in the layout")

    layout_view.set_config("background-color", "#ffffff")
    layout_view.set_config("grid-visible", "false")
    layout_view.set_config("text-visible", "false")
    layout_view.set_config("cell-box-visible", "false")
    layout_view.zoom_fit()
    layout_view.save_image(args.png_file, args.width, args.height)
    print(f"picture: wrote {args.png_file}, {args.width} x {args.height}")


if __name__ == "__main__":
    main()
