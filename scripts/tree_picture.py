#!/usr/bin/env python3
# Salal clock tree picture

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from picture import LEGEND_TEXT_HEIGHT, MARGIN, OTHER_UNIT, SRAM_MASTERS, UNITS, text_region, view

MACRO_FILL = 0xc8c8c8
MACRO_FRAME = 0x9a9a9a
DIE_FRAME = 0x808080
TRUNK_COLOURS = {"clk_dec": 0x101010, "clk_cfg": 0x707070}
TEXT_COLOUR = 0x1a1a1a
GATE_FRAME = 0x000000

# Line widths and marker size in pixels
TRUNK_WIDTH = 2.0
SUBTREE_WIDTH = 1.0
GATE_SIZE = 10


def read_sizes(paths):
    """Return the size in um of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    """Yield the statements of a DEF section, each joined onto one line."""
    text = []
    for line in lines:
        if line.startswith("END "):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    """Return the die box, placed instances, pin locations and net connections of a DEF, in um."""
    die = None
    scale = 1000.0
    instances = {}
    pins = {}
    nets = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                for statement in statements(lines):
                    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        instances[name.replace("\\", "")] = (master, float(x) / scale, float(y) / scale, orient)
            elif line.startswith("PINS"):
                for statement in statements(lines):
                    match = re.match(r"- (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                    if match:
                        pins[match.group(1)] = (float(match.group(2)) / scale, float(match.group(3)) / scale)
            elif line.startswith("NETS"):
                for statement in statements(lines):
                    head = statement.split(" + ")[0]
                    name = head.split()[1]
                    nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    if die is None:
        sys.exit(f"tree picture: {path} has no die area")
    return die, instances, pins, nets


def unit_style(name):
    """Return the legend name and colour of the unit that a gate serves."""
    return next(((unit, colour) for unit, colour, prefixes in UNITS if name.startswith(prefixes)), OTHER_UNIT)


def main():
    parser = argparse.ArgumentParser(description="Draw the clock tree over the block's outline")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    # Read the layout and the cell sizes
    print(f"tree picture: reading {args.def_file}")
    lefs = [view("lef", "sg13g2_stdcell.lef")] + [view("lef", f"{macro}.lef") for macro in SRAM_MASTERS]
    sizes = read_sizes(lefs)
    die, instances, pins, nets = read_def(args.def_file)

    def centre(name):
        master, x, y, orient = instances[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    # Index each instance's pins by net
    pin_nets = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_nets.setdefault(inst, {})[pin] = net

    # Walk each clock from its port, splitting the nets into trunk and subtrees
    # Each net is drawn as a star from its driver to its loads, not as its routed wires.
    trunk = {clock: [] for clock in TRUNK_COLOURS}
    subtrees = {}
    gates = {}
    for clock in TRUNK_COLOURS:
        port_net = next((net for net, connections in nets.items() if ("PIN", clock) in connections), None)
        if port_net is None or clock not in pins:
            sys.exit(f"tree picture: no net on the port {clock}")
        pending = [(port_net, pins[clock], None)]
        while pending:
            net, source, gate = pending.pop()
            for inst, pin in nets[net]:
                if inst == "PIN" or inst not in instances:
                    continue
                master = instances[inst][0]
                target = centre(inst)
                segment = (source, target)
                if gate is None:
                    trunk[clock].append(segment)
                else:
                    subtrees.setdefault(gate, []).append(segment)
                if re.match(r"sg13g2_(buf|inv)_", master) and pin == "A":
                    output = pin_nets[inst].get("X") or pin_nets[inst].get("Y")
                    if output:
                        pending.append((output, target, gate))
                elif master.startswith("sg13g2_slgcp") and pin == "CLK":
                    gates[inst] = target
                    if "GCLK" in pin_nets[inst]:
                        pending.append((pin_nets[inst]["GCLK"], target, inst))
    if not gates:
        sys.exit(f"tree picture: {args.def_file} has no clock gate on either clock")
    macros = [name for name, (master, _, _, _) in instances.items() if master in SRAM_MASTERS]
    if not macros:
        sys.exit(f"tree picture: {args.def_file} has no SRAM")
    for clock, segments in trunk.items():
        print(f"tree picture: {clock} trunk, {len(segments)} connections")
    print(f"tree picture: {len(gates)} gates, {sum(len(segments) for segments in subtrees.values())} connections behind them")

    # Fit the die across the width and keep a band below it for the legend
    dbu = 0.001
    scale = (args.width - 2 * MARGIN) / (die[2] - die[0])
    margin = MARGIN / scale
    text_height = LEGEND_TEXT_HEIGHT / scale
    row_pitch = 2.0 * text_height
    order = [unit for unit, _, _ in UNITS] + [OTHER_UNIT[0]]
    used_units = sorted({unit_style(gate) for gate in gates}, key=lambda style: order.index(style[0]))
    entries = [(f"{clock} trunk", colour, "line") for clock, colour in TRUNK_COLOURS.items()] + \
        [(unit, colour, "line") for unit, colour in used_units] + [("clock gate", 0xffffff, "marker"), ("SRAM", MACRO_FILL, "box")]
    per_row = (len(entries) + 1) // 2
    legend_height = 2 * row_pitch + margin
    height = round((die[3] - die[1] + 2 * margin + legend_height) * scale)
    frame = db.DBox(die[0] - margin, die[1] - margin - legend_height, die[2] + margin, die[3] + margin)

    picture = db.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell("salal_clock_tree")
    layers = []

    def add_layer(name, fill, frame_colour=None, hollow=False, width=1):
        index = picture.layer(db.LayerInfo(name))
        layers.append((index, fill, frame_colour if frame_colour is not None else fill, hollow, width))
        return canvas.shapes(index)

    def line(shapes, segment, width):
        (x0, y0), (x1, y1) = segment
        shapes.insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], width / scale))

    # Draw the die and macros
    macro_shapes = add_layer("macros", MACRO_FILL, MACRO_FRAME)
    for name in macros:
        master, x, y, _ = instances[name]
        width, height_um = sizes[master]
        macro_shapes.insert(db.DBox(x, y, x + width, y + height_um))
    add_layer("die", DIE_FRAME, hollow=True, width=2).insert(db.DBox(*die))

    # Draw each unit's subtrees, then the trunks over them, then the gates on top
    unit_shapes = {}
    for unit, colour in used_units:
        unit_shapes[unit] = add_layer(unit, colour)
    for gate, segments in subtrees.items():
        shapes = unit_shapes[unit_style(gate)[0]]
        for segment in segments:
            line(shapes, segment, SUBTREE_WIDTH)
    for clock, colour in TRUNK_COLOURS.items():
        shapes = add_layer(f"{clock} trunk", colour)
        for segment in trunk[clock]:
            line(shapes, segment, TRUNK_WIDTH)
    half = GATE_SIZE / 2 / scale
    gate_layers = {unit: add_layer(f"{unit} gates", colour, GATE_FRAME) for unit, colour in used_units}
    for gate, (x, y) in gates.items():
        gate_layers[unit_style(gate)[0]].insert(db.DBox(x - half, y - half, x + half, y + half))

    # Lay the legend out in two rows of aligned columns below the die
    labels = [text_region([entry], text_height, dbu) for entry, _, _ in entries]
    swatch = 1.6 * text_height
    columns = [max(labels[number].bbox().width() * dbu + swatch + 0.5 * text_height
                   for number in range(place, len(entries), per_row)) for place in range(per_row)]
    spacing = (frame.width() - 2 * margin - sum(columns)) / max(per_row - 1, 1)
    if spacing < text_height:
        sys.exit(f"tree picture: the legend does not fit into {args.width} px")
    legend_text = add_layer("legend text", TEXT_COLOUR)
    for number, (entry, colour, kind) in enumerate(entries):
        row, place = divmod(number, per_row)
        x = frame.left + margin + sum(columns[:place]) + place * spacing
        y = die[1] - margin - (row + 0.8) * row_pitch
        if kind == "line":
            line(add_layer(f"legend {entry}", colour), ((x, y), (x + swatch, y)), TRUNK_WIDTH + 1)
        elif kind == "marker":
            middle = x + swatch / 2
            add_layer(f"legend {entry}", colour, GATE_FRAME).insert(db.DBox(middle - half, y - half, middle + half, y + half))
        else:
            add_layer(f"legend {entry}", colour, MACRO_FRAME).insert(db.DBox(x, y - swatch / 3, x + swatch, y + swatch / 3))
        left = round((x + swatch + 0.5 * text_height) / dbu)
        legend_text.insert(labels[number].moved(left - labels[number].bbox().left, round(y / dbu)))

    # Show the layers in the order they were made, each over the ones before
    layout_view = lay.LayoutView()
    layout_view.show_layout(picture, False)
    layout_view.clear_layers()
    for index, fill, frame_colour, hollow, width in layers:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        layout_view.insert_layer(layout_view.end_layers(), properties)
    layout_view.set_config("background-color", "#ffffff")
    layout_view.set_config("grid-visible", "false")
    layout_view.set_config("cell-box-visible", "false")
    layout_view.max_hier()
    layout_view.save_image_with_options(args.png_file, args.width, height, 0, 3, 0, frame, False)
    print(f"tree picture: wrote {args.png_file}, {args.width} x {height}")


if __name__ == "__main__":
    main()
