# ==============================================================================
# gds_prefix_vias.py
# Via cells of a block's GDS renamed after the block
# ==============================================================================

# Every layout that the flow streams out defines its vias as cells named
# VIA_<rule>, so a block and the top that places it define cells of the
# same names. A merge then keeps one definition for both. The block's via
# cells take the block's name as a prefix, in place.
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
prefix = top.name + "_"

renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = prefix + cell.name
        renamed += 1

clashes = [cell.name for cell in layout.each_cell()
           if cell.name.startswith("VIA_")]
if clashes:
    sys.exit(f"gds_prefix_vias: {len(clashes)} via cells keep their names")

# A file already renamed stays as it is, so that its checksum holds
if renamed:
    layout.write(arguments.gds)
print(f"gds_prefix_vias: {renamed} via cells of {arguments.gds} renamed with prefix {prefix}")
