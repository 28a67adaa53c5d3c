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

# Role written on each SRAM, by wrapper instance
MACRO_LABELS = {
    "u_pmask0": ["pair mask 0"],
    "u_pmask1": ["pair mask 1"],
    "u_pmask2": ["pair mask 2"],
    "u_pmask3": ["pair mask 3"],
    "u_rqueue": ["residual", "queue"],
    "u_paircost": ["pair cost"],
    "u_bndcost": ["boundary", "cost"],
    "u_backptr": ["back pointers"],
}

# Units by instance name prefix, with legend text and colour (the first match wins)
UNITS = [
    ("ingress", 0xd62728, ("u_ingress.",)),
    ("rule engine", 0xff8c1a, ("u_engine.",)),
    ("compactor", 0xe6c619, ("u_compactor.",)),
    ("pair store", 0xf08cb4, ("u_pair_store.", "u_pmask")),
    ("matcher", 0x2f6fb5, ("u_back.u_matcher.",)),
    ("weight fetch", 0x3bb0a8, ("u_back.u_weight_fetch.", "u_paircost.", "u_bndcost.")),
    ("marker FIFO", 0x8c1c13, ("u_back.u_marker_fifo.",)),
    ("queue, commit", 0x4e9a3a, ("u_back.u_rqueue_ctrl.", "u_back.u_commit.", "u_rqueue.")),
    ("sequencer, log", 0x9467bd, ("u_back.u_sequencer.", "u_back.u_step_log.", "u_backptr.")),
    ("registers", 0x8c5a3c, ("u_regs.", "u_cfg_port.", "u_cfg_reset.")),
]
OTHER_UNIT = ("other", 0xd4d4d4)

# Cells that carry no logic and stay undrawn
SPACER_PREFIXES = ("sg13g2_fill", "sg13g2_decap")

MACRO_FILL = 0x56606b
DIE_FRAME = 0x202020
TEXT_COLOUR = 0x1a1a1a
MACRO_TEXT_COLOUR = 0xffffff
REGION_FRAME = 0x10305a

# Sizes on the image in pixels
LABEL_HEIGHT = 15
LEGEND_TEXT_HEIGHT = 14
MARGIN = 8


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


def text_region(lines, height, dbu):
    """Return lines of text as polygons, each line centred, cap height in um, origin at the block's centre."""
    generator = db.TextGenerator.default_generator()
    magnification = height / generator.dheight()
    pitch = 1.5 * height / dbu
    region = db.Region()
    for number, line in enumerate(lines):
        glyphs = generator.text(line, dbu, magnification)
        box = glyphs.bbox()
        y = (len(lines) - 1) / 2 * pitch - number * pitch
        region += glyphs.moved(-box.center().x, round(y - box.height() / 2))
    return region


def main():
    parser = argparse.ArgumentParser(description="Draw the placed and routed block with its units and macros")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--height", type=int, default=360)
    args = parser.parse_args()

    # Read the DEF over the cell and SRAM abstracts, with instance names as properties
    # Quieten the reader, which warns on every layer left out below
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = [view("lef", "sg13g2_tech.lef"), view("lef", "sg13g2_stdcell.lef")] + \
        [view("lef", f"{macro}.lef") for macro in SRAM_MASTERS]
    config.read_lef_with_def = False
    # Size each cell from its LEF, which the reader otherwise leaves as an empty ghost
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.instance_property_name = 1
    config.produce_regions = True
    config.region_layer = "REGIONS"
    for setting in ("produce_routing", "produce_special_routing", "produce_via_geometry", "produce_labels",
                    "produce_lef_labels", "produce_lef_pins", "produce_pins", "produce_obstructions",
                    "produce_blockages", "produce_placement_blockages", "produce_fills"):
        setattr(config, setting, False)

    print(f"picture: reading {args.def_file}")
    design = db.Layout()
    design.read(args.def_file, options)
    top = design.top_cell()
    dbu = design.dbu

    # Take the die from the top cell's outline
    outline = design.find_layer(db.LayerInfo("OUTLINE"))
    if outline is None or top.shapes(outline).is_empty():
        sys.exit("picture: the DEF has no die area")
    die = db.Region(top.shapes(outline)).bbox()
    regions = design.find_layer(db.LayerInfo("REGIONS"))
    region_boxes = db.Region(top.shapes(regions)) if regions is not None else db.Region()
    if region_boxes.is_empty():
        sys.exit("picture: the DEF has no matcher region")

    # Sort the instances into macros and units
    macros = {}
    unit_cells = {name: db.Region() for name, _, _ in UNITS}
    unit_cells[OTHER_UNIT[0]] = db.Region()
    for instance in top.each_inst():
        master = instance.cell.name
        name = str(instance.property(1) or "").replace("\\", "")
        if master in SRAM_MASTERS:
            wrapper = name.split(".")[0].split("/")[0]
            if wrapper not in MACRO_LABELS:
                sys.exit(f"picture: SRAM {name} ({master}) has no label")
            macros[wrapper] = instance.bbox()
            continue
        if master.startswith(SPACER_PREFIXES):
            continue
        unit = next((unit for unit, _, prefixes in UNITS if name.startswith(prefixes)), OTHER_UNIT[0])
        unit_cells[unit].insert(instance.bbox())

    # Refuse a picture that would leave a macro or a unit out
    missing = [wrapper for wrapper in MACRO_LABELS if wrapper not in macros]
    if missing:
        sys.exit(f"picture: no SRAM instance of {', '.join(missing)} in {args.def_file}")
    empty = [unit for unit, _, _ in UNITS if unit_cells[unit].is_empty()]
    if empty:
        sys.exit(f"picture: no cell of {', '.join(empty)} in {args.def_file}")
    for unit, cells in unit_cells.items():
        print(f"picture: {unit}: {cells.count()} cells")

    # Fit the die across the width and keep the rest below it for the legend
    scale = (args.width - 2 * MARGIN) / (die.width() * dbu)
    margin = MARGIN / scale
    frame = db.DBox(die.left * dbu - margin, 0, die.right * dbu + margin, 0)
    frame.top = die.top * dbu + margin
    frame.bottom = frame.top - args.height / scale
    legend_top = die.bottom * dbu - margin
    if legend_top - frame.bottom < 4.5 * LEGEND_TEXT_HEIGHT / scale:
        sys.exit(f"picture: {args.width} x {args.height} leaves no room for the legend")

    # Draw into a fresh layout, one layer per colour
    picture = db.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell("salal")
    layers = []

    def add_layer(name, fill, frame_colour=None, hollow=False, width=1, style=None):
        index = picture.layer(db.LayerInfo(name))
        layers.append((index, fill, frame_colour if frame_colour is not None else fill, hollow, width, style))
        return canvas.shapes(index)

    # Merge each unit's cells so that a unit reads as an area
    close = round(3.0 / dbu)
    for (unit, colour, _) in UNITS + [OTHER_UNIT + ((),)]:
        add_layer(unit, colour).insert(unit_cells[unit].merged().sized(close).sized(-close))

    # Label each macro with its role
    macro_shapes = add_layer("macros", MACRO_FILL, 0x2a3036)
    macro_text = add_layer("macro labels", MACRO_TEXT_COLOUR)
    for wrapper, box in macros.items():
        macro_shapes.insert(box)
        lines = MACRO_LABELS[wrapper]
        label = text_region(lines, LABEL_HEIGHT / scale, dbu)
        fit = min(1.0, 0.9 * box.width() / label.bbox().width(), 0.85 * box.height() / label.bbox().height())
        label = text_region(lines, fit * LABEL_HEIGHT / scale, dbu)
        macro_text.insert(label.moved(box.center().x, box.center().y))

    # Frame the matcher region and the die
    add_layer("region", REGION_FRAME, hollow=True, width=2, style=2).insert(region_boxes)
    add_layer("die", DIE_FRAME, hollow=True, width=2).insert(die)

    # Lay the legend out in two rows of aligned columns below the die
    entries = [(unit, colour, False) for unit, colour, _ in UNITS] + [(OTHER_UNIT[0], OTHER_UNIT[1], False),
                                                                      ("SRAM", MACRO_FILL, False),
                                                                      ("matcher region", REGION_FRAME, True)]
    text_height = LEGEND_TEXT_HEIGHT / scale
    swatch = 1.2 * text_height
    labels = [text_region([entry], text_height, dbu) for entry, _, _ in entries]
    per_row = (len(entries) + 1) // 2
    columns = [max(labels[number].bbox().width() * dbu + swatch + 0.5 * text_height
                   for number in range(place, len(entries), per_row)) for place in range(per_row)]
    spacing = (frame.width() - 2 * margin - sum(columns)) / (per_row - 1)
    if spacing < text_height:
        sys.exit(f"picture: the legend does not fit into {args.width} px")
    row_pitch = 2.0 * text_height
    legend_text = add_layer("legend text", TEXT_COLOUR)
    for number, (entry, colour, hollow) in enumerate(entries):
        row, place = divmod(number, per_row)
        x = frame.left + margin + sum(columns[:place]) + place * spacing
        y = legend_top - (row + 0.8) * row_pitch
        sample = db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2).to_itype(dbu)
        add_layer(f"legend {entry}", colour, hollow=hollow, width=2, style=2 if hollow else None).insert(sample)
        left = round((x + swatch + 0.5 * text_height) / dbu)
        legend_text.insert(labels[number].moved(left - labels[number].bbox().left, round(y / dbu)))

    # Show the layers in the order they were made, each over the ones before
    layout_view = lay.LayoutView()
    layout_view.show_layout(picture, False)
    layout_view.clear_layers()
    for index, fill, frame_colour, hollow, width, style in layers:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        if style is not None:
            properties.line_style = style
        layout_view.insert_layer(layout_view.end_layers(), properties)

    layout_view.set_config("background-color", "#ffffff")
    layout_view.set_config("grid-visible", "false")
    layout_view.set_config("cell-box-visible", "false")
    layout_view.max_hier()
    layout_view.save_image_with_options(args.png_file, args.width, args.height, 0, 3, 0, frame, False)
    print(f"picture: wrote {args.png_file}, {args.width} x {args.height}")


if __name__ == "__main__":
    main()
