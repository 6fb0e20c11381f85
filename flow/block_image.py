# Picture of the block: cells coloured by unit, SRAM macros outlined and named
#   openroad -python -exit flow/block_image.py cells DATABASE LIST
#   $PYTHON_EXE flow/block_image.py draw LIST PICTURE

import sys
from collections import Counter, defaultdict

# Units by the first part of the instance name, in legend order: prefix, colour
units = [
    ("g_lane[0]", 0x1f77b4),
    ("g_lane[1]", 0x9467bd),
    ("g_lane[2]", 0x17becf),
    ("g_lane[3]", 0x3f4fd0),
    ("g_lane[4]", 0x7fb2ff),
    ("u_coarse_array", 0x2ca02c),
    ("u_fine_source", 0xff7f0e),
    ("u_window_writer", 0xd62728),
    ("u_original_writer", 0xe377c2),
    ("u_cost_unit", 0xbcbd22),
    ("u_error_surface", 0x98df8a),
    ("u_sequencer", 0xffbb78),
    ("u_ahb_regs", 0xffdd44),
    ("u_config_sync", 0x8c564b),
]
wrapper_colour = 0xc7c7c7
clock_colour = 0x7f7f7f
other_colour = 0x4a4a4a
macro_colour = 0xffffff
text_colour = "#ffffff"
background = 0x000000

# The flow's clock-tree cells, named after the nets they drive
clock_names = ("clkbuf_", "clkload", "delaybuf")

# Pins that would tie units together through the clock and the scan chains
skipped_pins = {"CLK", "SE", "SI"}


def write_cells(database, listing):
    from openroad import Design, Tech

    # The technology object must outlive the design, or openroad crashes.
    technology = Tech()
    design = Design(technology)
    design.readDb(database)
    block = design.getBlock()
    scale = block.getDefUnits()

    def microns(box):
        return " ".join(f"{value / scale:.3f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    with open(listing, "w") as out:
        out.write(f"die {microns(block.getDieArea())}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            kind = master.getType()
            if kind in ("CORE_SPACER", "CORE_WELLTAP"):
                continue
            name = inst.getName().replace("\\", "")
            if master.isBlock():
                out.write(f"macro {name} {master.getName()} {microns(inst.getBBox())}\n")
                continue
            inputs = []
            outputs = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                if iterm.isOutputSignal():
                    outputs.append(str(net.getId()))
                elif iterm.getMTerm().getName() not in skipped_pins:
                    inputs.append(str(net.getId()))
            out.write(f"cell {name} {master.getName()} {microns(inst.getBBox())} "
                      f"{','.join(inputs) or '-'} {','.join(outputs) or '-'}\n")


# Cells that synthesis named after no unit take the unit of the nearest
# registers that they feed, by majority, and the rest that of their drivers.
def spread(unit_of, cells, nets, seeds, towards, away):
    frontier = [name for name in cells if unit_of.get(name) in seeds]
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for net in cells[name][towards]:
                for other in nets[away][net]:
                    if other not in unit_of:
                        votes[other][unit_of[name]] += 1
        frontier = []
        for other, count in votes.items():
            unit_of[other] = sorted(count.items(), key=lambda item: (-item[1], item[0]))[0][0]
            frontier.append(other)


def draw(listing, picture):
    import klayout.db as kdb
    import klayout.lay as klay

    die = None
    macros = []
    cells = {}
    with open(listing) as channel:
        for line in channel:
            fields = line.split()
            if fields[0] == "die":
                die = kdb.DBox(*map(float, fields[1:5]))
            elif fields[0] == "macro":
                macros.append((fields[1], kdb.DBox(*map(float, fields[3:7]))))
            else:
                name, master = fields[1], fields[2]
                inputs = [] if fields[7] == "-" else fields[7].split(",")
                outputs = [] if fields[8] == "-" else fields[8].split(",")
                cells[name] = {"master": master, "box": kdb.DBox(*map(float, fields[3:7])),
                               "inputs": inputs, "outputs": outputs}

    # units by name
    unit_names = [prefix for prefix, colour in units]
    wrappers = {name.split(".")[0] for name, box in macros}
    unit_of = {}
    unlisted = Counter()
    for name, cell in cells.items():
        prefix = name.split(".")[0] if "." in name else ""
        if cell["master"].startswith("ICG") or name.startswith(clock_names):
            unit_of[name] = "clock tree"
        elif prefix in unit_names:
            unit_of[name] = prefix
        elif prefix in wrappers:
            unit_of[name] = "SRAM wrappers"
        elif prefix:
            unlisted[prefix] += 1
    named = Counter(unit_of.values())
    for prefix, count in sorted(unlisted.items()):
        print(f"block_image: {prefix} ({count} cells) is no unit of the legend")
    missing = [unit for unit in unit_names if not named[unit]]
    if missing:
        sys.exit(f"block_image: no cell is named after {', '.join(missing)}")

    # units by connection
    seeds = set(unit_names) | {"SRAM wrappers"}
    nets = {"drivers": defaultdict(list), "sinks": defaultdict(list)}
    for name, cell in cells.items():
        for net in cell["outputs"]:
            nets["drivers"][net].append(name)
        for net in cell["inputs"]:
            nets["sinks"][net].append(name)
    spread(unit_of, cells, nets, seeds, "inputs", "drivers")
    spread(unit_of, cells, nets, seeds, "outputs", "sinks")
    for name in cells:
        unit_of.setdefault(name, "other")
    total = Counter(unit_of.values())
    for unit in unit_names + ["SRAM wrappers", "clock tree", "other"]:
        print(f"block_image: {unit:18s} {named[unit]:6d} cells by name, {total[unit]:6d} in all")

    # layout of the picture
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    colours = dict(units)
    colours.update({"SRAM wrappers": wrapper_colour, "clock tree": clock_colour, "other": other_colour})
    layers = {}
    for number, unit in enumerate(colours):
        layers[unit] = layout.layer(kdb.LayerInfo(number + 1, 0))
    macro_layer = layout.layer(kdb.LayerInfo(100, 0))
    die_layer = layout.layer(kdb.LayerInfo(101, 0))
    text_layer = layout.layer(kdb.LayerInfo(102, 0))

    for name, cell in cells.items():
        top.shapes(layers[unit_of[name]]).insert(cell["box"])

    # The stroke font is about 0.8 of its size wide for each character.
    size = die.height() / 18

    def text(string, x, y, rotated=False):
        transformation = kdb.DTrans(kdb.DTrans.R90 if rotated else kdb.DTrans.R0, kdb.DVector(x, y))
        top.shapes(text_layer).insert(kdb.DText(string, transformation, size, -1))

    top.shapes(die_layer).insert(die)
    line = die.height() / 180
    for name, box in macros:
        frame = kdb.Region(box.to_itype(layout.dbu)) - kdb.Region(box.enlarged(-line, -line).to_itype(layout.dbu))
        top.shapes(macro_layer).insert(frame)
        label = name.split(".")[0]
        text(label, box.center().x + size / 2, box.center().y - 0.4 * size * len(label), rotated=True)

    # legend and caption below the block
    x = die.left
    y = die.bottom - 2 * size
    for unit, colour in colours.items():
        width = 3.2 * size + 0.8 * size * len(unit)
        if x + width > die.right:
            x = die.left
            y -= 1.7 * size
        top.shapes(layers[unit]).insert(kdb.DBox(x, y, x + size, y + size))
        text(unit, x + 1.5 * size, y)
        x += width
    y -= 2.2 * size
    text(f"{len(cells):,} cells and {len(macros)} SRAM macros, die {die.width():.1f} x {die.height():.1f} um", die.left, y)
    y -= 1.7 * size
    text("cells whose name gives no unit take the unit of the registers they feed", die.left, y)
    area = kdb.DBox(die.left - size, y - size, die.right + size, die.top + size)

    # view
    view = klay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    view.add_missing_layers()
    shown = {layout.get_info(layer).layer: colours[unit] for unit, layer in layers.items()}
    shown.update({100: macro_colour, 101: 0x808080, 102: background})
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        colour = shown[properties.source_layer]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if properties.source_layer == 101 else 0
        properties.width = 1
        view.set_layer_properties(iterator, properties)
        iterator.next()

    # Texts take the text colour; the text layer's own colour is the
    # background's, which hides the point that marks each text's origin.
    view.set_config("background-color", f"#{background:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("text-color", text_colour)
    view.set_config("apply-text-trans", "true")
    view.max_hier()
    width = 1600
    height = int(width * area.height() / area.width())
    view.save_image_with_options(picture, width, height, 2, 2, 0, area, False)
    print(f"block_image: {picture}, {width} x {height} pixels")


if __name__ == "__main__":
    if sys.argv[1] == "cells":
        write_cells(sys.argv[2], sys.argv[3])
    elif sys.argv[1] == "draw":
        draw(sys.argv[2], sys.argv[3])
    else:
        sys.exit(f"block_image: unknown step {sys.argv[1]}")
