#!/usr/bin/env python3
# ==============================================================================
# pad_list_check.py
# Pad list against the pads of the final GDS
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

SIDES = ["West", "South", "East", "North"]
BOND_PAD = "bondpad_70x70"
BOND_PREFIX = "IO_BOND_"
NAME_PROPERTY = 1
CORE_SUPPLIES = {"VDD", "VSS"}
IO_SUPPLIES = {"IOVDD", "IOVSS"}
TOLERANCE = 0.005

# Lead numbers run counter-clockwise from the top of the west side
LEAD_ORDER = {
    "West": lambda centre: -centre[1],
    "South": lambda centre: centre[0],
    "East": lambda centre: centre[1],
    "North": lambda centre: -centre[0],
}


def fail(message):
    print("pad_list_check: %s" % message)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Pad list
# ------------------------------------------------------------------------------

ROW = re.compile(r"^(\d+)\s+(u_pad_\w+)\s+(sg13g2_\w+)\s+(\S+)\s+(core|I/O)\s+(input|output|supply)"
                 r"\s+(\d[\d,]*\.\d+)\s+(\d[\d,]*\.\d+)$")


def read_pad_list(path):
    """Rows of the four side tables, each with the side of its section."""
    text = Path(path).read_text()
    rows = {}
    for side in SIDES:
        match = re.search(r"^\d+ %s side\n=+\n(.*?)(?=^\d+ \w+|\Z)" % side, text, re.S | re.M)
        if not match:
            fail("%s has no section for the %s side" % (path, side.lower()))
        lines = match.group(1).splitlines()
        borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
        if len(borders) != 3:
            fail("the %s side of %s has no table of three rules" % (side.lower(), path))
        for line in lines[borders[1] + 1:borders[2]]:
            found = ROW.match(line.strip())
            if not found:
                fail("unread row on the %s side: %s" % (side.lower(), line.strip()))
            lead, pad, cell, signal, domain, direction, x, y = found.groups()
            if int(lead) in rows:
                fail("lead %s is listed twice" % lead)
            rows[int(lead)] = {"side": side, "pad": pad, "cell": cell, "signal": signal.replace("\\", ""),
                               "domain": domain, "direction": direction,
                               "x": float(x.replace(",", "")), "y": float(y.replace(",", ""))}
    return rows


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def cell_labels(layout, cell):
    labels = set()
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    return labels


def read_layout(path):
    """Pads of the top cell, each with its bond pad and the label on it."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = top.dbbox()

    pads = {}
    bond_pads = {}
    for instance in top.each_inst():
        name = instance.property(NAME_PROPERTY)
        cell = instance.cell.name
        if cell == BOND_PAD:
            if name is None or not name.startswith(BOND_PREFIX):
                fail("a bond pad at %s has no name" % instance.dbbox().center())
            bond_pads[name[len(BOND_PREFIX):]] = instance.dbbox()
        elif cell.startswith("sg13g2_IOPad"):
            if name is None:
                fail("a %s at %s has no name" % (cell, instance.dbbox().center()))
            pads[name] = (cell, instance.dbbox(), instance.cell)

    # Labels of the top cell, found by position
    labels = []
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each(db.Shapes.STexts):
            labels.append((shape.text_string, shape.text_dpos))

    found = {}
    direction_of = {}
    for name, (cell, box, cell_object) in sorted(pads.items()):
        bond = bond_pads.pop(name, None)
        if bond is None:
            fail("%s has no bond pad %s%s" % (name, BOND_PREFIX, name))
        if not bond.enlarged(0.01, 0.01).overlaps(box):
            fail("bond pad %s%s does not meet its pad" % (BOND_PREFIX, name))
        names = {text for text, point in labels if bond.contains(point)}
        if len(names) != 1:
            fail("bond pad of %s carries %d labels (%s)" % (name, len(names), ", ".join(sorted(names))))
        signal = names.pop()

        # The pad's own core-side pin gives its direction
        if cell not in direction_of:
            own = cell_labels(layout, cell_object)
            if "p2c" in own and "c2p" in own:
                fail("%s has both core-side pins" % cell)
            direction_of[cell] = "input" if "p2c" in own else "output" if "c2p" in own else "supply"
        direction = direction_of[cell]
        if direction == "supply" and signal not in CORE_SUPPLIES | IO_SUPPLIES:
            fail("supply pad %s carries the label %s" % (name, signal))
        if direction != "supply" and signal in CORE_SUPPLIES | IO_SUPPLIES:
            fail("signal pad %s carries the supply label %s" % (name, signal))

        centre = bond.center()
        distance = {"West": centre.x - die.left, "East": die.right - centre.x,
                    "South": centre.y - die.bottom, "North": die.top - centre.y}
        found[name] = {"side": min(distance, key=distance.get), "pad": name, "cell": cell,
                       "signal": signal, "domain": "core" if signal in CORE_SUPPLIES else "I/O",
                       "direction": direction, "x": centre.x, "y": centre.y}
    if bond_pads:
        fail("bond pads without a pad: %s" % ", ".join(sorted(bond_pads)))

    leads = {}
    lead = 0
    for side in SIDES:
        for pad in sorted((p for p in found.values() if p["side"] == side),
                          key=lambda p: LEAD_ORDER[side]((p["x"], p["y"]))):
            lead += 1
            leads[lead] = pad
    return leads


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compares the pad list with the final GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--pad-list", default="doc/pad_list.rst")
    args = parser.parse_args()

    for path in [args.gds, args.pad_list]:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            fail("missing input %s" % path)

    listed = read_pad_list(args.pad_list)
    placed = read_layout(args.gds)

    differences = []
    for lead in sorted(set(listed) | set(placed)):
        if lead not in placed:
            differences.append("lead %d: listed as %s, not in the layout" % (lead, listed[lead]["pad"]))
            continue
        if lead not in listed:
            differences.append("lead %d: %s in the layout, not listed" % (lead, placed[lead]["pad"]))
            continue
        for field in ["side", "pad", "cell", "signal", "domain", "direction", "x", "y"]:
            want, have = listed[lead][field], placed[lead][field]
            same = abs(want - have) <= TOLERANCE if field in "xy" else want == have
            if not same:
                differences.append("lead %d: %s listed %s, layout %s" % (lead, field, want, have))

    for line in differences:
        print("FAIL %s" % line)
    if differences:
        print("pad_list_check: %d differences between %s and %s" % (len(differences), args.pad_list, args.gds))
        return 1
    print("pad_list_check: %d leads of %s match %s" % (len(placed), args.pad_list, args.gds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
