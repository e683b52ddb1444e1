#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Utilization is measured on the placed design, so it includes the buffers
# and resizing of placement (a few percent over the synthesized 53 %).
UTILIZATION_TARGET = 53.0
UTILIZATION_BELOW  = 3.0
UTILIZATION_ABOVE  = 5.0

SIGNAL_LAYERS   = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOP_SIGNAL      = "Metal5"
LANE_SUPPLY     = "TopMetal1"
PADS_PER_SIDE   = 14
SCAN_CHAINS     = 4
CHAIN_BALANCE   = 0.10

# Lane segment of each chip chain, and the only falling-edge registers,
# which lead their chain
CHAIN_SEGMENTS         = [("u_lane0", 0), ("u_lane0", 1), ("u_lane1", 0), ("u_lane1", 1)]
FALLING_EDGE_REGISTERS = r"u_tx_if\.tx_(data|valid)"

# The report-to-descriptor flow runs from the west pads to the east pads in
# a band across the whole core that no macro enters
CORRIDOR_MIN_UM = 300.0

# Cells that serve a memory must stand on its pin side, and each DOUT
# register close to its pin: the flow holds them 10 to 25 um off the pin
# edge, in stretches of 20 um. Global placement may leave a few cells over a
# macro for legalization to move.
LOGIC_SIDE_SHARE = 0.90
DOUT_MEAN_UM     = 30.0
DOUT_MAX_UM      = 60.0
BURIED_SHARE     = 0.01

# Lane port groups from west to east along the inner edge
LANE_PORT_ORDER = [
    ("configuration", [r"cfg_"]),
    ("reports",       [r"rpt_"]),
    ("walk and results", [r"walk_start$", r"walk_first_step", r"walk_parity$",
                          r"walk_active$", r"req_", r"vrd_"]),
]
LANE_CENTRE_GROUP = "walk and results"
LANE_CENTRE_SHARE = 0.35

ORIENT_VECTORS = {
    "N":  lambda x, y: (x, y),    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),   "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),   "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),    "FE": lambda x, y: (-y, -x),
}
DIRECTIONS = {(0, -1): "south", (0, 1): "north", (1, 0): "east", (-1, 0): "west"}


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                use = re.search(r"USE (\w+)", pin_body)
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                rects = [tuple(map(float, r.split()))
                         for r in re.findall(r"RECT ([\d.\- ]+?) ;", pin_body)]
                pins[pin] = {
                    "use": use.group(1) if use else "SIGNAL",
                    "direction": direction.group(1) if direction else "INPUT",
                    "rects": rects,
                }
            macros[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return macros


def def_sections(text):
    sections = {}
    for name in ["PINS", "COMPONENTS", "NETS", "SPECIALNETS"]:
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        sections[name] = match.group(1) if match else ""
    return sections


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sections = def_sections(text)

    rows = []
    for site, x, y, count, step in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append((int(x) / units, int(y) / units,
                     int(x) / units + int(count) * int(step) / units))

    components = {}
    for entry in sections["COMPONENTS"].split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[unescape(name)] = {
                "master": master, "status": status,
                "x": int(x) / units, "y": int(y) / units, "orient": orient,
            }
        else:
            match = re.search(r"- (\S+) (\S+)", entry)
            if match:
                components[unescape(match.group(1))] = {
                    "master": match.group(2), "status": "UNPLACED",
                    "x": 0.0, "y": 0.0, "orient": "N",
                }

    pins = {}
    for entry in sections["PINS"].split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        pins[unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }

    nets = {}
    for entry in sections["NETS"].split(";"):
        match = re.search(r"- (\S+)", entry)
        if not match:
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        nets[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in connections]

    # Pad nets are special nets, with the supplies
    for entry in sections["SPECIALNETS"].split(";"):
        match = re.search(r"- (\S+)", entry)
        if match and "+ USE SIGNAL" in entry:
            connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
            nets[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in connections]

    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def unescape(name):
    return name.replace("\\", "")


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_interface_sides(path):
    sides = {}
    text = Path(path).read_text()
    table = re.search(r"2 Signal pads.*?\n(=+ .*?)\n\n", text, re.S).group(1)
    for line in table.splitlines():
        match = re.match(r"(\w+)(\[(\d+):(\d+)\])?\s+(west|east|north|south)\s", line)
        if not match:
            continue
        name, bus, high, low, side = match.groups()
        if bus:
            for bit in range(int(low), int(high) + 1):
                sides["%s[%d]" % (name, bit)] = side
        else:
            sides[name] = side
    return sides


def read_pad_order(path):
    order = {}
    text = Path(path).read_text()
    for side in ["West", "South", "East", "North"]:
        section = re.search(r"\d+ %s side\n=+\n(.*?)(\n\d+ \w+|\Z)" % side, text, re.S).group(1)
        leads = re.findall(r"^(\d+)\s+(u_pad_\w+)", section, re.M)
        order[side.lower()] = [name for lead, name in sorted(leads, key=lambda item: int(item[0]))]
    return order


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def placed_box(component, macros):
    master = macros[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def pin_edge(master):
    # Edge of the cell outline nearest to its signal pins, as a unit vector
    width, height = master["width"], master["height"]
    distance = {(0, -1): 0.0, (0, 1): 0.0, (1, 0): 0.0, (-1, 0): 0.0}
    for pin in master["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            distance[(0, -1)] += y0
            distance[(0, 1)] += height - y1
            distance[(-1, 0)] += x0
            distance[(1, 0)] += width - x1
    return min(distance, key=distance.get)


def placed_pin_edge(component, master):
    vector = ORIENT_VECTORS[component["orient"]](*pin_edge(master))
    return DIRECTIONS[vector]


def placed_pin_point(component, master, pin):
    # Centre of a macro pin after the component's orientation
    x0, y0, x1, y1 = master["pins"][pin]["rects"][0]
    px, py = (x0 + x1) / 2, (y0 + y1) / 2
    width, height = master["width"], master["height"]
    px, py = ORIENT_VECTORS[component["orient"]](px - width / 2, py - height / 2)
    box_centre = centre(placed_box(component, {component["master"]: master}))
    return (box_centre[0] + px, box_centre[1] + py)


def pin_side(point, box, edge):
    x, y = point
    middle = centre(box)
    return {"south": y < middle[1], "north": y > middle[1],
            "west": x < middle[0], "east": x > middle[0]}[edge]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.failed = False

    def item(self, name, passed, detail):
        self.lines.append("%-4s %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
        self.failed |= not passed


def is_block(component, macros):
    return macros.get(component["master"], {}).get("class") == "BLOCK"


def is_pad(component):
    return component["master"].startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler",
                                           "bondpad"))


def standard_cells(design, macros):
    return [c for c in design["components"].values()
            if not is_block(c, macros) and not is_pad(c)]


def cell_area(cells, macros):
    return sum(macros[c["master"]]["width"] * macros[c["master"]]["height"] for c in cells)


def core_box(settings):
    values = [float(v) for v in settings["CORE_AREA"].split()]
    return tuple(values)


def check_settings(report, design, settings):
    die = [float(v) for v in settings["DIE_AREA"].split()]
    matches = all(abs(a - b) < 0.01 for a, b in zip(die, design["die"]))
    report.item("die_area", matches,
                "DEF %s against DIE_AREA %s" % (design["die"], die))


def check_halos(report, design, macros, settings, blocks):
    # The keep-out is the halo by which rows stop short of each macro; global
    # placement may still leave cells in it, which legalization moves out, but
    # none inside a macro.
    halo = float(settings.get("MACRO_ROW_HALO", "0"))
    row_faults = 0
    for x0, y, x1 in design["rows"]:
        row = (x0, y, x1, y + 3.78)
        for component in blocks:
            if overlap(row, grow(placed_box(component, macros), halo - 0.01)):
                row_faults += 1
    named = blocks_named(design, macros)
    buried = []
    in_halo = 0
    for name, component in design["components"].items():
        if is_block(component, macros) or is_pad(component):
            continue
        point = centre(placed_box(component, macros))
        for block_name, block in named:
            box = placed_box(block, macros)
            if box[0] < point[0] < box[2] and box[1] < point[1] < box[3]:
                buried.append(name)
            elif grow(box, halo)[0] < point[0] < grow(box, halo)[2] and \
                    grow(box, halo)[1] < point[1] < grow(box, halo)[3]:
                in_halo += 1
    overlaps = []
    for i, (first, a) in enumerate(named):
        for second, b in named[i + 1:]:
            if overlap(placed_box(a, macros), placed_box(b, macros)):
                overlaps.append("%s/%s" % (first, second))
    cells = len(standard_cells(design, macros))
    report.item("keep_out", halo > 0 and not row_faults and not overlaps
                and len(buried) <= BURIED_SHARE * cells,
                "halo %.1f um: %d rows reach into halos, %d macro overlaps%s; before legalization "
                "%d cells in halos and %d inside macros (at most %.0f %% of %d)"
                % (halo, row_faults, len(overlaps), (" (%s)" % overlaps[0]) if overlaps else "",
                   in_halo, len(buried), 100 * BURIED_SHARE, cells))


def blocks_named(design, macros):
    return sorted((name, c) for name, c in design["components"].items() if is_block(c, macros))


def memory_faces(report, design, macros, core):
    # Cells joined to a memory's signal pins must lie on its pin side, and
    # the pin edge must not face the core boundary
    where = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            where.setdefault(inst, []).append(net)
    faults = []
    details = []
    for name, component in blocks_named(design, macros):
        if not component["master"].startswith("RM_IHPSG13"):
            continue
        master = macros[component["master"]]
        box = placed_box(component, macros)
        edge = placed_pin_edge(component, master)
        room = {"south": box[1] - core[1], "north": core[3] - box[3],
                "west": box[0] - core[0], "east": core[2] - box[2]}[edge]
        partners = set()
        for net in where.get(name, []):
            connections = design["nets"][net]
            if len(connections) > 24:
                continue
            for inst, pin in connections:
                if inst in (name, "PIN") or inst not in design["components"]:
                    continue
                # Ties, and the buffers that repair adds at global placement
                # before any legalization, say nothing of the memory's side
                if design["components"][inst]["master"].startswith(("sg13g2_tie", "sg13g2_buf")):
                    continue
                partners.add(inst)
        inside = [p for p in partners
                  if pin_side(centre(placed_box(design["components"][p], macros)), box, edge)]
        share = len(inside) / len(partners) if partners else 0.0
        details.append("%s %s %s %.0f%%" % (name, component["orient"], edge, 100 * share))
        if share < LOGIC_SIDE_SHARE or room < 20.0:
            faults.append(name)
    report.item("memory_pin_edges", not faults and bool(details),
                "pins face their logic (%d%% of joined cells on the pin side): %s"
                % (100 * LOGIC_SIDE_SHARE, "; ".join(details) or "no memories"))


def dout_registers(report, design, macros):
    distances = []
    worst = ("", 0.0)
    for name, component in blocks_named(design, macros):
        if not component["master"].startswith("RM_IHPSG13"):
            continue
        master = macros[component["master"]]
        for net, connections in design["nets"].items():
            pins = [pin for inst, pin in connections if inst == name and "DOUT" in pin]
            if not pins:
                continue
            point = placed_pin_point(component, master, pins[0])
            for inst, pin in connections:
                if inst == name or inst not in design["components"]:
                    continue
                sink = design["components"][inst]
                if "df" not in sink["master"]:
                    continue
                here = centre(placed_box(sink, macros))
                distance = abs(here[0] - point[0]) + abs(here[1] - point[1])
                distances.append(distance)
                if distance > worst[1]:
                    worst = (inst, distance)
    if not distances:
        report.item("dout_registers", False, "no DOUT register found")
        return
    mean = sum(distances) / len(distances)
    report.item("dout_registers", mean <= DOUT_MEAN_UM and worst[1] <= DOUT_MAX_UM,
                "%d registers, mean %.1f um (limit %.0f), worst %.1f um at %s (limit %.0f)"
                % (len(distances), mean, DOUT_MEAN_UM, worst[1], worst[0], DOUT_MAX_UM))


def check_layers(report, design, settings, supply_layer):
    top = settings.get("MAX_ROUTING_LAYER", "")
    bottom = settings.get("MIN_ROUTING_LAYER", "")
    faults = []
    if top not in SIGNAL_LAYERS or SIGNAL_LAYERS.index(top) > SIGNAL_LAYERS.index(TOP_SIGNAL):
        faults.append("MAX_ROUTING_LAYER %s" % (top or "unset"))
    if bottom not in SIGNAL_LAYERS:
        faults.append("MIN_ROUTING_LAYER %s" % (bottom or "unset"))
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if supply_layer and any(layer != supply_layer for layer in pin["layers"]):
                faults.append("%s on %s" % (name, ",".join(sorted(set(pin["layers"])))))
        elif supply_layer and any(layer not in SIGNAL_LAYERS for layer in pin["layers"]):
            faults.append("%s on %s" % (name, ",".join(pin["layers"])))
    report.item("routing_layers", not faults,
                "signals %s to %s%s" % (bottom, top, ("; " + ", ".join(faults[:5])) if faults else ""))


# Cells that a chain may pass through, with their data input
CHAIN_BUFFERS = [(r"sg13g2_(buf|inv|dlygate)", "A")]

# Clock cells traced back from a flip-flop's clock pin to find its edge:
# clock gates, inverters, buffers and clock muxes (functional input)
CLOCK_CELLS = [(r"sg13g2_\w*lgcp", "CLK"), (r"sg13g2_(buf|inv|dlygate)", "A"), (r"sg13g2_mux2", "A0")]


def connectivity(design, macros):
    # Loads of each net, and the net of each driver pin or input port
    loads = {}
    drivers = {}
    outputs = {}
    pins = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins[(inst, pin)] = net
            if inst == "PIN":
                is_driver = design["pins"].get(pin, {}).get("direction") == "INPUT"
            else:
                master = macros.get(design["components"].get(inst, {}).get("master"), {})
                is_driver = master.get("pins", {}).get(pin, {}).get("direction") == "OUTPUT"
            if is_driver:
                drivers[net] = (inst, pin)
                outputs[(inst, pin)] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
    return {"loads": loads, "drivers": drivers, "outputs": outputs, "pins": pins}


def output_net(links, inst):
    for pin in ("X", "Y", "Q"):
        if (inst, pin) in links["outputs"]:
            return links["outputs"][(inst, pin)]
    return None


def is_falling(design, links, inst):
    # Odd number of inverters between the clock root and the clock pin
    net = links["pins"].get((inst, "CLK"))
    inverted = False
    for _ in range(32):
        driver = links["drivers"].get(net)
        if driver is None or driver[0] == "PIN":
            break
        master = design["components"][driver[0]]["master"]
        step = next((pin for pattern, pin in CLOCK_CELLS if re.match(pattern, master)), None)
        if step is None:
            break
        inverted ^= master.startswith("sg13g2_inv")
        net = links["pins"].get((driver[0], step))
    return inverted


def chain_successors(design, links, net, end):
    # Scan inputs, block segments and the chain's end reached from a net,
    # through buffers and inverters
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == end:
            found.append(("end", None, None))
        for inst, pin in links["loads"].get(current, []):
            master = design["components"].get(inst, {}).get("master", "")
            if pin == "SCD":
                found.append(("flop", inst, None))
            elif master == "sched_lane" and pin.startswith("scan_in["):
                found.append(("segment", inst, int(pin[8:-1])))
            elif any(re.match(pattern, master) and pin == data for pattern, data in CHAIN_BUFFERS):
                following = output_net(links, inst)
                if following:
                    pending.append(following)
    return found


def trace_chain(design, links, start, end, lane=None, lane_links=None):
    # Elements of one chain in shift order: ("flop", name) and ("segment",
    # instance, index, flops of the segment); a string where it breaks
    elements = []
    net = start
    visited = set()
    while True:
        if net is None:
            return "no net after %s" % (elements[-1][1] if elements else "the input")
        found = chain_successors(design, links, net, end)
        if len(found) != 1:
            return "%s after %s" % ("fork" if found else "break",
                                    elements[-1][1] if elements else "the input")
        kind, inst, index = found[0]
        if kind == "end":
            return elements
        if (kind, inst, index) in visited:
            return "loop at %s" % inst
        visited.add((kind, inst, index))
        if kind == "flop":
            elements.append(("flop", inst))
            net = links["outputs"].get((inst, "Q"))
        else:
            if lane is None:
                return "segment %s/%d without the lane's placement" % (inst, index)
            inner = trace_chain(lane, lane_links, port_net(lane, "scan_in[%d]" % index),
                                port_net(lane, "scan_out[%d]" % index))
            if isinstance(inner, str):
                return "in %s segment %d: %s" % (inst, index, inner)
            elements.append(("segment", inst, index, [e[1] for e in inner]))
            net = links["outputs"].get((inst, "scan_out[%d]" % index))


def port_net(design, port):
    for net, connections in design["nets"].items():
        if ("PIN", port) in connections:
            return net
    return None


def flops(design, scan):
    # Flip-flops by name, with or without a scan input
    return [name for name, c in design["components"].items()
            if re.match(r"sg13g2_sdf" if scan else r"sg13g2_(df|dl)", c["master"])]


def check_chains(report, design, macros, starts, ends, lane=None, segments=None,
                 falling_names=None):
    links = connectivity(design, macros)
    lane_links = connectivity(lane, macros) if lane else None
    plain = flops(design, False) + (flops(lane, False) if lane else [])
    scanned = flops(design, True)
    total = len(scanned) + (2 * len(flops(lane, True)) if lane else 0)
    falling = [name for name in scanned if is_falling(design, links, name)]

    faults = []
    if plain:
        faults.append("%d flip-flops without scan (first %s)" % (len(plain), plain[0]))
    lengths = []
    used = []
    leading = {}
    for number, (start, end) in enumerate(zip(starts, ends)):
        elements = trace_chain(design, links, start, end, lane, lane_links)
        if isinstance(elements, str):
            faults.append("chain %d: %s" % (number, elements))
            continue
        names = []
        passed = []
        for element in elements:
            if element[0] == "flop":
                names.append(element[1])
            else:
                passed.append((element[1], element[2]))
                names.extend(element[3])
        lengths.append(len(names))
        used.extend(passed)

        # Falling-edge flip-flops only at the head of the chain
        head = 0
        while head < len(names) and names[head] in falling:
            head += 1
        late = [name for name in names[head:] if name in falling]
        if late:
            faults.append("chain %d: falling-edge %s after a rising edge" % (number, late[0]))
        if head:
            leading[number] = head

        # Segments as the floorplan gives them, one to a chain at the chip
        if segments is not None and passed != [segments[number]]:
            faults.append("chain %d passes %s" % (number, ", ".join("%s/%d" % p for p in passed)
                                                  or "no lane segment"))

        # The last flip-flop is no synchronizer's first stage
        if names and re.search(r"\.stage(\[\d+\])?\$", names[-1]):
            faults.append("chain %d ends on %s" % (number, names[-1]))

    if falling_names is not None:
        expected = [name for name in scanned if re.match(falling_names, name)]
        if sorted(falling) != sorted(expected) or not falling:
            faults.append("falling-edge flip-flops %d, registers named %s %d"
                          % (len(falling), falling_names, len(expected)))
    if len(lengths) == len(starts) and sum(lengths) != total:
        faults.append("%d flip-flops in chains of %d" % (sum(lengths), total))
    spread = (max(lengths) - min(lengths)) / min(lengths) if lengths and min(lengths) else 1.0
    if lengths and spread > CHAIN_BALANCE:
        faults.append("lengths differ by %.1f %%" % (100 * spread))
    if not total:
        faults.append("no scan flip-flops")

    report.item("scan_chains", not faults and len(lengths) == len(starts),
                "%d of %d chains traced, %s flip-flops, %d scan flip-flops in all, lengths within "
                "%.1f %% (limit %.0f %%)%s%s%s"
                % (len(lengths), len(starts), "/".join(map(str, lengths)) or "no", total,
                   100 * spread if lengths else 0.0, 100 * CHAIN_BALANCE,
                   "; segments %s" % ", ".join("%s/%d" % p for p in used) if used else "",
                   "; falling-edge first: %s" % ", ".join("%d in chain %d" % (n, c)
                                                          for c, n in leading.items())
                   if leading else "",
                   "; " + "; ".join(faults[:4]) if faults else ""))


# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

def check_lane(report, design, macros, settings):
    core = core_box(settings)
    check_settings(report, design, settings)

    blocks = [c for c in design["components"].values() if is_block(c, macros)]
    memory_area = sum(macros[c["master"]]["width"] * macros[c["master"]]["height"] for c in blocks)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    logic = cell_area(standard_cells(design, macros), macros)
    utilization = 100 * logic / (core_area - memory_area)
    report.item("utilization", UTILIZATION_TARGET - UTILIZATION_BELOW <= utilization
                <= UTILIZATION_TARGET + UTILIZATION_ABOVE,
                "%.1f %% of the core outside the memories (%.0f of %.0f um2), target %.0f %% "
                "-%.0f/+%.0f" % (utilization, logic, core_area - memory_area, UTILIZATION_TARGET,
                                  UTILIZATION_BELOW, UTILIZATION_ABOVE))

    check_halos(report, design, macros, settings, blocks)

    # Pins on the inner edge, in the order of the top's units
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items()
              if pin["use"] not in ("POWER", "GROUND")}
    off_edge = [name for name, pin in signal.items() if pin["y"] is None or pin["y"] > die[1] + 1.0]
    spans = []
    for group, patterns in LANE_PORT_ORDER:
        xs = [pin["x"] for name, pin in signal.items()
              if any(re.match(p, name) for p in patterns) and pin["x"] is not None]
        spans.append((group, min(xs) if xs else None, max(xs) if xs else None))
    order_faults = [("%s after %s" % (b[0], a[0])) for a, b in zip(spans, spans[1:])
                    if a[2] is None or b[1] is None or a[2] > b[1]]
    width = die[2] - die[0]
    middle = (die[0] + die[2]) / 2
    centre_span = [s for s in spans if s[0] == LANE_CENTRE_GROUP][0]
    off_centre = (centre_span[1] is None or
                  max(abs(centre_span[1] - middle), abs(centre_span[2] - middle))
                  > LANE_CENTRE_SHARE * width)
    report.item("pin_sides", not off_edge and not order_faults and not off_centre and bool(signal),
                "%d signal pins, %d off the inner (south) edge%s; groups west to east %s%s"
                % (len(signal), len(off_edge), (" (first %s)" % off_edge[0]) if off_edge else "",
                   ", ".join("%s %.0f-%.0f" % (g, a or 0, b or 0) for g, a, b in spans),
                   ("; " + ", ".join(order_faults)) if order_faults else
                   ("; walk and results not at the centre" if off_centre else "")))

    memory_faces(report, design, macros, core)
    dout_registers(report, design, macros)
    check_layers(report, design, settings, LANE_SUPPLY)
    check_chains(report, design, macros, [port_net(design, "scan_in[%d]" % n) for n in range(2)],
                 [port_net(design, "scan_out[%d]" % n) for n in range(2)])


def check_chip(report, design, macros, settings, lane, interface, pad_list):
    core = core_box(settings)
    check_settings(report, design, settings)
    square = abs((core[2] - core[0]) - (core[3] - core[1])) < 4.0
    report.item("core_square", square,
                "core %.1f x %.1f um" % (core[2] - core[0], core[3] - core[1]))

    # Flat utilization: every standard cell of both levels and all memories
    blocks = [c for c in design["components"].values() if is_block(c, macros)]
    lanes = sorted((name, c) for name, c in design["components"].items()
                   if c["master"] == "sched_lane")
    top_memories = [c for c in blocks if c["master"] != "sched_lane"]
    lane_cells = cell_area(standard_cells(lane, macros), macros)
    lane_memories = [c for c in lane["components"].values() if is_block(c, macros)]
    lane_memory_area = sum(macros[c["master"]]["width"] * macros[c["master"]]["height"]
                           for c in lane_memories)
    top_memory_area = sum(macros[c["master"]]["width"] * macros[c["master"]]["height"]
                          for c in top_memories)
    top_cells = cell_area(standard_cells(design, macros), macros)
    total = top_cells + len(lanes) * (lane_cells + lane_memory_area) + top_memory_area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * total / core_area
    memory_count = len(top_memories) + len(lanes) * len(lane_memories)
    report.item("utilization", memory_count == 10 and UTILIZATION_TARGET - UTILIZATION_BELOW
                <= utilization <= UTILIZATION_TARGET + UTILIZATION_ABOVE,
                "%.1f %% flat (cells %.0f + %d x %.0f um2, %d memories %.0f um2, core %.0f um2), "
                "target %.0f %% -%.0f/+%.0f"
                % (utilization, top_cells, len(lanes), lane_cells, memory_count,
                   top_memory_area + len(lanes) * lane_memory_area, core_area,
                   UTILIZATION_TARGET, UTILIZATION_BELOW, UTILIZATION_ABOVE))

    check_halos(report, design, macros, settings, blocks)

    # Pads: 14 a side, each signal on its specified side, in lead order
    die = design["die"]
    pads = {name: c for name, c in design["components"].items()
            if c["master"].startswith("sg13g2_IOPad")}
    side_of = {}
    for name, component in pads.items():
        x, y = centre(placed_box(component, macros))
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side_of[name] = min(distance, key=distance.get)
    counts = {side: sum(1 for s in side_of.values() if s == side)
              for side in ["west", "south", "east", "north"]}
    port_of_pad = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst in pads and pin == "pad":
                port_of_pad[inst] = net
    wrong_side = []
    for pad, port in sorted(port_of_pad.items()):
        expected = interface.get(port)
        if expected != side_of[pad]:
            wrong_side.append("%s on %s, specified %s" % (port, side_of[pad], expected))
    unplaced = [port for port in interface if port not in port_of_pad.values()]
    key = {"west": lambda c: -c["y"], "south": lambda c: c["x"],
           "east": lambda c: c["y"], "north": lambda c: -c["x"]}
    order_faults = []
    for side in ["west", "south", "east", "north"]:
        placed = sorted((n for n in pads if side_of[n] == side), key=lambda n: key[side](pads[n]))
        if placed != pad_list.get(side):
            order_faults.append(side)
    report.item("pad_sides", all(v == PADS_PER_SIDE for v in counts.values()) and not wrong_side
                and not unplaced and not order_faults,
                "pads a side %s; %d signal pads, %d off their side%s%s%s"
                % (" ".join("%s %d" % kv for kv in counts.items()), len(port_of_pad), len(wrong_side),
                   (" (%s)" % wrong_side[0]) if wrong_side else "",
                   ("; ports without pad %s" % ", ".join(unplaced)) if unplaced else "",
                   ("; lead order differs on %s" % ", ".join(order_faults)) if order_faults else
                   "; lead order as the pad list"))

    # Neighbouring pads never abut, so an I/O filler stands between them
    abutting = []
    for side in ["west", "south", "east", "north"]:
        boxes = sorted(placed_box(pads[n], macros) for n in pads if side_of[n] == side)
        axis = 0 if side in ("south", "north") else 1
        boxes.sort(key=lambda b: b[axis])
        for a, b in zip(boxes, boxes[1:]):
            if b[axis] - a[axis + 2] < 1.0:
                abutting.append(side)
    report.item("pad_gaps", not abutting and bool(pads),
                "every pad has a filler gap to its neighbours%s"
                % ((" except on " + ", ".join(sorted(set(abutting)))) if abutting else ""))

    # Lanes: lane 0 north in R0, lane 1 south mirrored, pins toward the band
    middle = (die[1] + die[3]) / 2
    lane_faults = []
    if len(lanes) != 2:
        lane_faults.append("%d lanes" % len(lanes))
    else:
        (north_name, north), (south_name, south) = lanes
        if north["orient"] != "N" or north["y"] < middle:
            lane_faults.append("%s %s at y %.0f" % (north_name, north["orient"], north["y"]))
        if south["orient"] != "FS" or south["y"] > middle:
            lane_faults.append("%s %s at y %.0f" % (south_name, south["orient"], south["y"]))
    report.item("lane_orientation", not lane_faults,
                "; ".join(lane_faults) or "%s R0 north, %s MX south"
                % (lanes[0][0], lanes[1][0]))

    # Corridor: the tallest stretch of core height that no macro reaches
    edges = sorted((placed_box(c, macros)[1], placed_box(c, macros)[3]) for c in blocks)
    tallest = (0.0, core[1], core[1])
    reached = core[1]
    for bottom, top in edges + [(core[3], core[3])]:
        if bottom - reached > tallest[0]:
            tallest = (bottom - reached, reached, bottom)
        reached = max(reached, top)
    report.item("corridor", tallest[0] >= CORRIDOR_MIN_UM,
                "%.0f um free of macros across the core, y %.0f to %.0f (at least %.0f)"
                % (tallest[0], tallest[1], tallest[2], CORRIDOR_MIN_UM))

    memory_faces(report, design, macros, core)
    dout_registers(report, design, macros)
    check_layers(report, design, settings, None)
    check_chains(report, design, macros,
                 [net_of_pad(design, "u_pad_scan_in%d" % n, "p2c") for n in range(SCAN_CHAINS)],
                 [net_of_pad(design, "u_pad_scan_out%d" % n, "c2p") for n in range(SCAN_CHAINS)],
                 lane, CHAIN_SEGMENTS, FALLING_EDGE_REGISTERS)


def net_of_pad(design, pad, pin):
    for net, connections in design["nets"].items():
        if (pad, pin) in connections:
            return net
    return None


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["sched_lane", "mac_chip"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lane-def")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--pad-list", default="doc/pad_list.rst")
    args = parser.parse_args()

    report = Report()
    try:
        macros = read_lef(args.lef)
        design = read_def(args.def_file)
        settings = read_config(args.config)
        if args.level == "sched_lane":
            check_lane(report, design, macros, settings)
        else:
            lane = read_def(args.lane_def)
            check_chip(report, design, macros, settings, lane,
                       read_interface_sides(args.interface), read_pad_order(args.pad_list))
    except Exception as error:
        report.item("run", False, "%s: %s" % (type(error).__name__, error))

    print("Floorplan check of %s (%s)" % (args.level, args.def_file))
    for line in report.lines:
        print("  " + line)
    print("FLOORPLAN %s" % ("FAIL" if report.failed else "PASS"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
