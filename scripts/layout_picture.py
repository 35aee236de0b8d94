# Layout and congestion pictures

import argparse
import csv
import os
import re
import sys
import tempfile

import klayout.db as kdb
import klayout.lay as klay
from openroad import Design, Tech

# Colours of the units, each a top-level instance of rtl/dcc.sv, the access unit by its own parts
UNITS = [
    (("u_intake",), "L3 intake", "#4e79a7"),
    (("u_sched",), "scheduler", "#f28e2b"),
    (("u_access.u_table",), "access table", "#e15759"),
    (("u_access.u_cmd",), "command", "#76b7b2"),
    (("u_access.u_tag",), "tag unit", "#59a14f"),
    (("u_access.u_wdata",), "write data", "#edc948"),
    (("u_access.u_rdata",), "read data", "#b07aa1"),
    (("u_bank",), "bank engine", "#ff9da7"),
    (("u_resp",), "response", "#9c755f"),
    (("u_ring",), "ring node", "#17becf"),
    (("u_clocks", "u_rst_ctl", "u_rst_fab", "u_rst_ring"), "clocks and resets", "#d62728"),
    (("g_wbuf", "g_rbuf"), "register file ties", "#2f2f2f"),
]
NEUTRAL = ("tree and repair buffers", "#c8c8c8")

# Congestion classes, each from its lower limit in percent of a tile's capacity
CLASSES = [(50, "#fdd49e"), (70, "#fc8d59"), (85, "#d7301f"), (100, "#7f0000")]


def unit_of(name):
    # Give the unit of a named instance, or None for a name that a tool or synthesis made
    name = name.replace("\\", "")
    for prefixes, label, colour in UNITS:
        for prefix in prefixes:
            if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "["):
                return label
    return None


def assign_units(block):
    # Colour the synthesised logic by the nearest named register through small nets
    # Nets of more than 32 pins (clocks, resets, scan enable) are not followed, since they join every unit.
    units = {}
    frontier = []
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        cells.append(inst)
        unit = unit_of(inst.getName())
        if unit:
            units[inst.getName()] = unit
            frontier.append(inst)
    while frontier:
        following = []
        for inst in frontier:
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() != "SIGNAL" or net.getITermCount() > 32:
                    continue
                for other in net.getITerms():
                    neighbour = other.getInst()
                    if neighbour.getName() not in units and not neighbour.getMaster().isBlock():
                        units[neighbour.getName()] = units[inst.getName()]
                        following.append(neighbour)
        frontier = following
    return cells, units


def neutral(name):
    # Tell a buffer that the clock tree builder or timing repair inserted
    return not (name.startswith("_") or unit_of(name))


def keepout_box(block):
    # Find the keep-out, the hard blockage whose area holds no row
    rows = [row.getBBox() for row in block.getRows()]
    found = []
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if blockage.isSoft():
            continue
        if not any(row.xMin() < box.xMax() and box.xMin() < row.xMax() and row.yMin() < box.yMax() and box.yMin() < row.yMax()
                   for row in rows):
            found.append(box)
    if len(found) != 1:
        sys.exit(f"layout_picture: expected one keep-out, found {len(found)}")
    return found[0]


class Picture:
    # A KLayout layout with one layer per colour, drawn to a PNG

    def __init__(self, block):
        self.scale = 1.0 / block.getDbUnitsPerMicron()
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        die = block.getDieArea()
        self.die = kdb.DBox(die.xMin() * self.scale, die.yMin() * self.scale, die.xMax() * self.scale, die.yMax() * self.scale)

    def layer(self, colour, fill=True, pattern=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((len(self.styles) + 1, colour, fill, pattern, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(kdb.DBox(box.xMin() * self.scale, box.yMin() * self.scale,
                                               box.xMax() * self.scale, box.yMax() * self.scale))

    def text(self, layer, text, x, y, size):
        # Draw text as polygons, which scale with the picture
        region = kdb.TextGenerator.default_generator().text(text, self.layout.dbu, size)
        self.top.shapes(layer).insert(region.moved(kdb.Vector(round(x / self.layout.dbu), round(y / self.layout.dbu))))

    def legend(self, entries, title):
        # Draw the legend east of the die, a swatch and a name for each colour
        text_layer = self.layer("#000000")
        step = self.die.height() / 16
        x = self.die.right + step
        y = self.die.top - step
        self.text(text_layer, title, x, y, step * 0.55)
        for colour, label, pattern in entries:
            y -= step
            swatch = self.layer(colour, pattern=pattern)
            self.top.shapes(swatch).insert(kdb.DBox(x, y - step * 0.35, x + step * 0.7, y + step * 0.35))
            self.text(text_layer, label, x + step, y - step * 0.25, step * 0.5)
        self.right = x + 9 * step

    def save(self, path, width):
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, colour, fill, pattern, width_px in self.styles:
            properties = klay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.frame_color = int(colour[1:], 16)
            properties.fill_color = int(colour[1:], 16)
            properties.dither_pattern = pattern if fill else 1
            properties.width = width_px
            view.insert_layer(view.end_layers(), properties)
        box = kdb.DBox(self.die.left - 2, self.die.bottom - 2, self.right, self.die.top + 2)
        view.zoom_box(box)
        height = int(width * box.height() / box.width())
        view.save_image(path, width, height)
        print(f"Wrote {path}, {width} x {height} px")


def layout_picture(block, path, width):
    picture = Picture(block)
    cells, units = assign_units(block)
    print(f"Coloured {len(units)} of {len(cells)} cells by unit")

    # Draw each cell in its unit's colour, or the neutral one
    neutral_layer = picture.layer(NEUTRAL[1])
    unit_layers = {label: picture.layer(colour) for prefixes, label, colour in UNITS}
    for inst in cells:
        name = inst.getName()
        if neutral(name) or name not in units:
            picture.box(neutral_layer, inst.getBBox())
        else:
            picture.box(unit_layers[units[name]], inst.getBBox())
    draw_frame(block, picture)

    # Add the legend
    entries = [(colour, label, 0) for prefixes, label, colour in UNITS]
    entries.append((NEUTRAL[1], NEUTRAL[0], 0))
    entries.append(("#606060", "keep-out", 5))
    picture.legend(entries, "dcc by unit")
    picture.save(path, width)


def marked_picture(block, path, width, names):
    # Draw every cell in grey and the listed ones on top in red
    picture = Picture(block)
    plain = picture.layer("#d0d0d0")
    marked = picture.layer("#d62728")
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]
    found = 0
    for inst in cells:
        if inst.getName() in names:
            found += 1
        else:
            picture.box(plain, inst.getBBox())
    for inst in cells:
        if inst.getName() in names:
            picture.box(marked, inst.getBBox())
    if found != len(names):
        sys.exit(f"layout_picture: {len(names) - found} of the {len(names)} listed cells are not in the database")
    print(f"Marked {found} of {len(cells)} cells")
    draw_frame(block, picture)
    picture.legend([("#d62728", f"ECO cells ({found})", 0), ("#d0d0d0", "release 1.3's cells", 0), ("#606060", "keep-out", 5)],
                   "dcc release 1.4")
    picture.save(path, width)


def draw_frame(block, picture):
    # Outline the die and the macros, label the macros, and hatch the keep-out
    frame = picture.layer("#000000", fill=False, width=2)
    labels = picture.layer("#000000")
    keepout = picture.layer("#606060", pattern=5, width=2)
    picture.top.shapes(frame).insert(picture.die)
    picture.box(keepout, keepout_box(block))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        box = inst.getBBox()
        picture.box(frame, box)
        name = re.sub(r"^g_(w|r)buf\\?\[(\d+)\\?\].*$", lambda match: match.group(1).upper() + match.group(2), inst.getName())
        picture.text(labels, name, box.xMin() * picture.scale + 1.0, (box.yMin() + box.yMax()) / 2 * picture.scale,
                     box.getDX() * picture.scale * 0.35)
    print(f"Outlined {len(macros)} macros and the keep-out")


def congestion_picture(design, block, path, width):
    # Fill OpenROAD's routing congestion heat map from the stored global routes and dump it
    # The heat map is filled only when it is first drawn, so one image is saved and thrown away before the dump.
    with tempfile.TemporaryDirectory() as folder:
        design.evalTclString(f"save_image -width 200 -display_option {{{{Heat Maps/Routing Congestion}} true}} {folder}/first.png")
        design.evalTclString(f"gui::dump_heatmap Routing {folder}/congestion.csv")
        if not os.path.exists(f"{folder}/congestion.csv"):
            sys.exit("layout_picture: the routing congestion heat map was not filled, so the database may hold no global route")
        with open(f"{folder}/congestion.csv") as dump:
            tiles = list(csv.DictReader(dump))
    if not tiles:
        sys.exit("layout_picture: the routing congestion heat map is empty")
    print(f"Read {len(tiles)} tiles of the routing congestion heat map, worst {max(float(tile['value (%)']) for tile in tiles):.0f}%")

    # Draw each tile in the colour of its class, the tiles below the first class left blank
    picture = Picture(block)
    layers = [picture.layer(colour) for limit, colour in CLASSES]
    for tile in tiles:
        value = float(tile["value (%)"])
        below = [layer for (limit, colour), layer in zip(CLASSES, layers) if limit <= value]
        if below:
            box = kdb.DBox(float(tile["x0"]), float(tile["y0"]), float(tile["x1"]), float(tile["y1"]))
            picture.top.shapes(below[-1]).insert(box)
    draw_frame(block, picture)
    entries = [("#000000", f"below {CLASSES[0][0]}%", 1)]
    uppers = [limit for limit, colour in CLASSES[1:]] + [None]
    for (limit, colour), upper in zip(CLASSES, uppers):
        entries.append((colour, f"{limit} to {upper}%" if upper else f"{limit}% and over", 0))
    entries.append(("#606060", "keep-out", 5))
    picture.legend(entries, "routing usage")
    picture.save(path, width)


def main():
    parser = argparse.ArgumentParser(description="Draw a database's units, or its global routing congestion")
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("--congestion", action="store_true", help="draw the routing congestion of a global-routed database")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--mark", help="a file of cell names, one a line, to draw in red over the others in grey")
    options = parser.parse_args()
    if not os.path.exists(options.database):
        sys.exit(f"layout_picture: {options.database} is missing")
    tech = Tech()
    design = Design(tech)
    design.readDb(options.database)
    block = design.getBlock()
    print(f"Read {options.database}")
    if options.congestion:
        congestion_picture(design, block, options.picture, options.width)
    elif options.mark:
        with open(options.mark) as listing:
            names = {line.strip() for line in listing if line.strip()}
        if not names:
            sys.exit(f"layout_picture: {options.mark} lists no cell")
        marked_picture(block, options.picture, options.width, names)
    else:
        layout_picture(block, options.picture, options.width)


main()
