# ==============================================================================
# marker_areas.py
# Metal area under minimum-area markers, read from a GDS
# ==============================================================================

# The sign-off's decks mark small Metal3 and Metal4 pieces on the lanes' pin
# vias in their own merged layout. This reads the same places in a given GDS
# and prints the area of each merged polygon that a marker touches. It fails
# when a polygon there is under the kit's minimum, when a marker finds no
# polygon, or when the report holds no marker of the rules asked for.
import argparse
import re
import sys

import klayout.db as db

MINIMUM_AREA = {"M3.d": (30, 0.144), "M4.d": (50, 0.144)}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("markers", help="report database of the decks (lyrdb)")
arguments = parser.parse_args()

report = open(arguments.markers).read()
markers = []
for item in re.findall(r"<item>(.*?)</item>", report, re.S):
    rule = re.search(r"<category>'?([^'<]*)'?</category>", item).group(1)
    if rule not in MINIMUM_AREA:
        continue
    points = re.search(r"<value>polygon: \((.*?)\)</value>", item).group(1)
    coordinates = [tuple(float(v) for v in pair.split(",")) for pair in points.split(";")]
    xs = [x for x, _ in coordinates]
    ys = [y for _, y in coordinates]
    markers.append((rule, db.DBox(min(xs), min(ys), max(xs), max(ys))))
if not markers:
    sys.exit(f"marker_areas: no M3.d or M4.d marker in {arguments.markers}")

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()

failed = 0
for rule, box in markers:
    layer_number, minimum = MINIMUM_AREA[rule]
    layer = layout.layer(layer_number, 0)
    probe = box.enlarged(0.5, 0.5).to_itype(layout.dbu)
    region = db.Region(top.begin_shapes_rec_touching(layer, probe))
    region.merge()
    touching = [polygon for polygon in region.each()
                if polygon.bbox().overlaps(box.to_itype(layout.dbu))]
    if not touching:
        print(f"FAIL {rule} at {box}: no polygon")
        failed += 1
        continue
    area = min(polygon.area() for polygon in touching) * layout.dbu ** 2
    verdict = "PASS" if area >= minimum - 1e-9 else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict} {rule} at {box}: {area:.4f} um2, minimum {minimum}")

sys.exit(1 if failed else 0)
