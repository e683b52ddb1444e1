#!/usr/bin/env python3
# ==============================================================================
# layout_picture.py
# PNG of the routed chip with units, memories and grid
# ==============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------------------
# Colours
# ------------------------------------------------------------------------------

UNIT_COLOURS = [
    0x1f77b4, 0xd62728, 0x2ca02c, 0xff7f0e, 0x9467bd, 0x17becf,
    0xfdbf6f, 0x8c564b, 0xbcbd22, 0xe7298a, 0x393b79, 0x66a61e,
]
LANE_COLOUR     = 0x9ecae1
TREE_COLOUR     = 0x404040
OTHER_COLOUR    = 0xb0b0b0
SPACER_COLOUR   = 0xdde1e6
PAD_COLOUR      = 0xb4bbc6
BOND_COLOUR     = 0x838d9b
STRAP_COLOUR    = 0xe2dbee
MEMORY_COLOUR   = 0xeeeeee
OUTLINE_COLOUR  = 0x202020
CORE_COLOUR     = 0x707070
DIE_FILL_COLOUR = 0xfafafa

# The viewer marks each text origin with a dot in the layer's colour, so
# labels sit on a near-white layer and start on light ground
LABEL_COLOUR = 0xf4f4f4
HOLLOW       = 1

GRID_LAYERS = ("Metal5", "TopMetal1", "TopMetal2")

# Distribution trees connect to every unit, so their cells get a shade of
# their own and never vote for a unit
TREE_NAME = re.compile(r"^clkbuf|_tree_\d")

# Nets above this fanout (clocks, resets, scan enable) carry no vote
VOTE_FANOUT = 16

# A unit of fewer placed cells goes to the shade for other cells
MIN_UNIT_CELLS = 20

# Text of the viewer's built-in font, and the white margin, in pixels
CHAR_WIDTH  = 8
LINE_HEIGHT = 14
MARGIN_PX   = 4

ORIENTATIONS = {
    "N": db.Trans.R0,   "S": db.Trans.R180, "W": db.Trans.R90,  "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0,  "FW": db.Trans.M45, "FE": db.Trans.M135,
}


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
            }
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
    return macros, sites


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW       = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
PAIR      = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
STRAP     = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(?:STRIPE|RING)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, with_nets):
    design = {"name": None, "units": 1000, "components": [], "rows": [], "straps": [], "nets": []}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            head = line.lstrip()
            if head.startswith("END "):
                section = None
                continue
            if section is None:
                if head.startswith("DESIGN "):
                    design["name"] = head.split()[1]
                elif head.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(head.split()[3])
                elif head.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", head)]
                    design["die"] = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
                elif head.startswith("ROW "):
                    match = ROW.match(head)
                    design["rows"].append((match.group(1), *[int(n) for n in match.groups()[1:]]))
                elif head.startswith("COMPONENTS "):
                    section = "components"
                elif head.startswith("SPECIALNETS "):
                    section = "special"
                elif head.startswith("NETS ") and with_nets:
                    section = "nets"
                continue

            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, macro, x, y, orient = match.groups()
                    design["components"].append((name, macro, int(x), int(y), orient))

            elif section == "special":
                match = STRAP.search(line)
                if match:
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    design["straps"].append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))

            # Only the connection list, which ends at the first '+'
            elif section == "nets":
                if head.startswith("- "):
                    net = []
                    design["nets"].append(net)
                    words = head.split(None, 2)
                    head = words[2] if len(words) > 2 else ""
                elif net is None or head.startswith(("+", "NEW")):
                    net = None
                    continue
                connections, plus, _ = head.partition("+")
                net.extend(instance for instance, _ in PAIR.findall(connections) if instance != "PIN")
                if plus:
                    net = None
    return design


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def placed_box(x, y, orient, width, height):
    box = db.Trans(ORIENTATIONS[orient], db.Vector()) * db.Box(0, 0, width, height)
    return box.moved(x - box.left, y - box.bottom)


def child_transform(parent_box, orient, child_width, child_height):
    rotation = db.Trans(ORIENTATIONS[orient], db.Vector())
    box = rotation * db.Box(0, 0, child_width, child_height)
    return db.Trans(db.Vector(parent_box.left - box.left, parent_box.bottom - box.bottom)) * rotation


def core_box(rows, sites, units):
    core = db.Box()
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            continue
        site_width, site_height = (round(v * units) for v in sites[site])
        width = max(step_x * (count_x - 1) + site_width, site_width)
        height = max(step_y * (count_y - 1) + site_height, site_height)
        core += db.Box(x, y, x + width, y + height)
    return core


def memory_label(name):
    # The wrapper's macro is always u_macro, so the wrapper names the memory
    return re.sub(r"\.u_macro$", "", name)


def wrapped(text, columns):
    lines = [""]
    for part in re.split(r"(?=\.)", text):
        if lines[-1] and len(lines[-1]) + len(part) > columns:
            lines.append(part)
        else:
            lines[-1] += part
    return lines


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

def unit_of_name(name):
    if TREE_NAME.search(name):
        return "trees"
    if "." in name:
        return name.split(".", 1)[0]
    return None


def assign_units(cells, nets):
    """Units by name, then by connection to cells of a known unit.

    The synthesized netlist is flat, so only registers and wrapped cells keep
    their unit's prefix. Every other cell takes the unit that most of its
    low-fanout neighbours belong to, round by round outward from the named
    cells.
    """
    units = {name: unit_of_name(name) for name in cells}
    neighbours = defaultdict(list)
    for members in nets:
        members = [m for m in members if m in units]
        if 2 <= len(members) <= VOTE_FANOUT:
            weight = 1.0 / (len(members) - 1)
            for member in members:
                neighbours[member].append((members, weight))

    unknown = {name for name in cells if units[name] is None}
    while unknown:
        decided = {}
        for name in unknown:
            votes = Counter()
            for members, weight in neighbours[name]:
                for member in members:
                    unit = units[member]
                    if member != name and unit and unit != "trees":
                        votes[unit] += weight
            if votes:
                decided[name] = votes.most_common(1)[0][0]
        if not decided:
            break
        units.update(decided)
        unknown -= decided.keys()
    return units, len(unknown)


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

class Picture:

    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, width=1, pattern=0):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((number, fill, frame if frame is not None else fill, width, pattern))
        return self.top.shapes(index)

    def save(self, area, path, width, height):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-color", "#000000")
        view.set_config("text-font", "0")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, line_width, pattern in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.width = line_width
            properties.dither_pattern = pattern
            properties.marked = False
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.zoom_box(area)
        view.save_image(str(path), width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    macros, sites = read_lef(args.lef)
    chip = read_def(args.def_file, with_nets=True)
    lane = read_def(args.lane_def, with_nets=False)
    lane_macro = lane["name"]
    units = chip["units"]
    if lane["units"] != units:
        sys.exit("layout_picture: chip and lane DEF use different units")

    def size(macro):
        if macro not in macros:
            sys.exit(f"layout_picture: no LEF for {macro}")
        return round(macros[macro]["width"] * units), round(macros[macro]["height"] * units)

    # Sort the components
    logic, pads, spacers, bonds, memories, lanes = [], [], [], [], [], []
    for name, macro, x, y, orient in chip["components"]:
        kind = macros.get(macro, {}).get("class", "CORE")
        box = placed_box(x, y, orient, *size(macro))
        if macro == lane_macro:
            lanes.append((name, box, orient))
        elif kind == "BLOCK":
            memories.append((memory_label(name), box))
        elif kind == "PAD SPACER":
            spacers.append(box)
        elif kind.startswith("PAD"):
            pads.append(box)
        elif kind == "COVER":
            bonds.append(box)
        elif kind == "CORE":
            logic.append((name, box))
    if not lanes or not memories or not logic:
        sys.exit(f"layout_picture: {len(lanes)} lanes, {len(memories)} memories, "
                 f"{len(logic)} cells in {args.def_file}")

    # Cells and memories of the lanes, in chip coordinates
    lane_logic = []
    lane_width, lane_height = size(lane_macro)
    for lane_name, lane_box, orient in lanes:
        transform = child_transform(lane_box, orient, lane_width, lane_height)
        for name, macro, x, y, cell_orient in lane["components"]:
            kind = macros.get(macro, {}).get("class", "CORE")
            box = transform * placed_box(x, y, cell_orient, *size(macro))
            if kind == "BLOCK":
                memories.append((f"{lane_name}.{memory_label(name)}", box))
            elif kind == "CORE":
                lane_logic.append(box)

    # Units of the top's cells
    cell_units, unassigned = assign_units([name for name, _ in logic], chip["nets"])
    counts = Counter(cell_units.values())
    top_units = sorted(unit for unit, count in counts.items()
                       if unit and unit != "trees" and count >= MIN_UNIT_CELLS)
    print(f"layout_picture: {len(logic)} top cells, {unassigned} without a unit, "
          f"{len(lane_logic)} lane cells, {len(memories)} memories, {len(pads)} pad cells")
    for unit in top_units:
        print(f"  {unit:<20} {counts[unit]:>6}")

    # Sizes in pixels, since the built-in font has a fixed size on screen
    die = chip["die"]
    legend_count = len(top_units) + 3
    legend_rows = (legend_count + 2) // 3
    unit_per_px = die.width() / (args.width - 2 * MARGIN_PX)
    height_px = round(die.height() / unit_per_px) + 2 * MARGIN_PX + legend_rows * LINE_HEIGHT + 8
    pad = round(4 * unit_per_px)

    # Layers from the bottom up
    picture = Picture(units)
    picture.layer(DIE_FILL_COLOUR, OUTLINE_COLOUR, 2).insert(die)
    for colour, boxes in ((SPACER_COLOUR, spacers), (PAD_COLOUR, pads), (BOND_COLOUR, bonds)):
        shapes = picture.layer(colour)
        for box in boxes:
            shapes.insert(box)

    strap_shapes = picture.layer(STRAP_COLOUR)
    for layer, width, x1, y1, x2, y2 in chip["straps"]:
        if layer in GRID_LAYERS:
            half = width // 2
            strap_shapes.insert(db.Box(min(x1, x2) - half, min(y1, y2) - half,
                                       max(x1, x2) + half, max(y1, y2) + half))
    picture.layer(0xffffff, CORE_COLOUR, 1, pattern=HOLLOW).insert(core_box(chip["rows"], sites, units))

    legend = [(unit, UNIT_COLOURS[index % len(UNIT_COLOURS)]) for index, unit in enumerate(top_units)]
    legend.append((", ".join(name for name, _, _ in lanes), LANE_COLOUR))
    legend.append(("clock, reset and scan trees", TREE_COLOUR))
    legend.append(("other cells", OTHER_COLOUR))
    shades = {label: picture.layer(colour) for label, colour in legend}
    for box in lane_logic:
        shades[legend[-3][0]].insert(box)
    for name, box in logic:
        unit = cell_units[name]
        if unit == "trees":
            shades[legend[-2][0]].insert(box)
        else:
            shades.get(unit, shades[legend[-1][0]]).insert(box)

    memory_shapes = picture.layer(MEMORY_COLOUR, OUTLINE_COLOUR, 1)
    lane_outline = picture.layer(0xffffff, OUTLINE_COLOUR, 2, pattern=HOLLOW)
    label_shapes = picture.layer(LABEL_COLOUR)

    def label(text, x, y):
        shape = db.Text(text, db.Trans(db.Point(x, y)))
        shape.valign = db.VAlign.VAlignTop
        label_shapes.insert(shape)

    # Labels at the top left of a memory, broken at the dots to fit
    for name, box in memories:
        memory_shapes.insert(box)
        columns = max(int(box.width() / unit_per_px - 8) // CHAR_WIDTH, 8)
        label("\n".join(wrapped(name, columns)), box.left + pad, box.top - pad)

    # Lane names at the west end of the pin edge, which faces the core centre
    for name, box, _ in lanes:
        lane_outline.insert(box)
        if box.center().y > die.center().y:
            label(f"{name} ({lane_macro})", box.left + pad, box.bottom + round((LINE_HEIGHT + 4) * unit_per_px))
        else:
            label(f"{name} ({lane_macro})", box.left + pad, box.top - pad)

    # Legend under the die in three columns
    column_width = die.width() // 3
    swatch = round(9 * unit_per_px)
    legend_top = die.bottom - round((MARGIN_PX + 6) * unit_per_px)
    for index, (text, _) in enumerate(legend):
        column, row = divmod(index, legend_rows)
        x = die.left + pad + column * column_width
        y = legend_top - round(row * LINE_HEIGHT * unit_per_px)
        shades[text].insert(db.Box(x, y - swatch, x + swatch, y))
        label(text, x + swatch + pad, y + round(2 * unit_per_px))

    area = db.DBox(die.left - MARGIN_PX * unit_per_px,
                   die.top + MARGIN_PX * unit_per_px - height_px * unit_per_px,
                   die.right + MARGIN_PX * unit_per_px,
                   die.top + MARGIN_PX * unit_per_px) * picture.layout.dbu
    picture.save(area, args.output, args.width, height_px)
    print(f"layout_picture: wrote {args.output} ({args.width} x {height_px})")


if __name__ == "__main__":
    main()
