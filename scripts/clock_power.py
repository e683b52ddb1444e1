#!/usr/bin/env python3
# ==============================================================================
# clock_power.py
# Clock network cells and power of one level
# ==============================================================================

import argparse
import collections
import csv
import re
import sys

# Clock path pins of the kit's cells: input, output
THROUGH = {
    "buf": ("A", "X"),
    "inv": ("A", "Y"),
    "slgcp": ("CLK", "GCLK"),
    "lgcp": ("CLK", "GCLK"),
    "mux2": (("A0", "A1"), "X"),
    "IOPadIn": ("pad", "p2c"),
    "dlygate": ("A", "X"),
}

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def kind_of(master):
    name = master[len("sg13g2_"):] if master.startswith("sg13g2_") else master
    for kind in ("slgcp", "lgcp", "dlygate", "mux2", "buf", "inv", "IOPadIn"):
        if name.startswith(kind):
            return kind
    return None


def sink_kind(master):
    if not master.startswith("sg13g2_"):
        return master
    if re.match(r"sg13g2_s?df|sg13g2_dll", master):
        return "flip-flop"
    if master.startswith("sg13g2_antenna"):
        return "antenna diode"
    return master


def read_netlist(path, top):
    with open(path) as stream:
        text = stream.read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit("clock_power: no module %s in %s" % (top, path))
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign", "(") \
                or statement.startswith("("):
            continue
        match = CELL.match(statement)
        if not match:
            sys.exit("clock_power: unparsed statement in %s: %s" % (path, statement[:120]))
        master, name, pins = match.groups()
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:]
        connections = {}
        for pin, net in PIN.findall(pins):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            connections[pin] = net
        cells[name] = (master, connections)
    if not cells:
        sys.exit("clock_power: no cells in %s" % path)
    return cells


def read_power(path):
    power = {}
    with open(path) as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        for row in rows:
            power[row["instance"]] = float(row["total_w"])
    if not power:
        sys.exit("clock_power: no rows in %s" % path)
    return power


def read_def_lengths(path, nets):
    lengths = collections.Counter()
    units = None
    inside = False
    current = None
    point = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if inside and line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                if name.startswith("\\"):
                    name = name[1:]
                current = name.replace("\\", "") if name.replace("\\", "") in nets else None
                last = None
            if current is None:
                continue
            if "ROUTED" in stripped or "NEW" in stripped:
                last = None
            for x, y in point.findall(stripped):
                if last is not None:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    lengths[current] += abs(x - last[0]) + abs(y - last[1])
                else:
                    x, y = int(x), int(y)
                last = (x, y)
    if units is None:
        sys.exit("clock_power: no UNITS in %s" % path)
    return {net: length / units for net, length in lengths.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--power", required=True, help="instance table of the power run")
    parser.add_argument("--root", action="append", required=True, help="clock source net, e.g. clk")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for clock wire length")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = read_netlist(args.netlist, args.top)
    power = read_power(args.power)
    loads = collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            loads[net].append((name, pin))

    # Walk each clock from its source net, level by level
    role = {}
    depth = {}
    sinks = collections.Counter()
    clock_nets = set()
    for root in args.root:
        if root not in loads:
            sys.exit("clock_power: clock net %s has no loads" % root)
        stack = [(root, 0, False)]
        while stack:
            net, level, gated = stack.pop()
            if net in clock_nets:
                continue
            clock_nets.add(net)
            for name, pin in loads[net]:
                master, connections = cells[name]
                kind = kind_of(master)
                through = THROUGH.get(kind)
                inputs = through[0] if through else ()
                inputs = inputs if isinstance(inputs, tuple) else (inputs,)
                if through is not None and pin == through[1]:
                    continue
                if through is None or pin not in inputs:
                    if kind in ("slgcp", "lgcp"):
                        continue
                    sinks["gated" if gated else "free", sink_kind(master)] += 1
                    continue
                output = connections.get(through[1])
                next_gated = gated or kind in ("slgcp", "lgcp")
                depth[name] = level + 1
                if output is None or output not in loads or not loads[output]:
                    role[name] = "load cell"
                    continue
                role[name] = (kind, gated)
                stack.append((output, level + 1, next_gated))

    # Role of each clock cell
    groups = collections.OrderedDict((group, collections.Counter()) for group in
                                     ("pad and mux", "tree above gates", "free leaves", "clock gates",
                                      "trees below gates", "load cells"))
    group_power = collections.Counter()
    group_cells = collections.Counter()
    missing = []
    cell_group = {}
    for name, value in role.items():
        master = cells[name][0]
        if value == "load cell":
            group = "load cells"
        else:
            kind, gated = value
            output = cells[name][1][THROUGH[kind][1]]
            drives_sink = any(kind_of(cells[load][0]) is None for load, _ in loads[output])
            if kind in ("IOPadIn", "mux2"):
                group = "pad and mux"
            elif kind in ("slgcp", "lgcp"):
                group = "clock gates"
            elif gated:
                group = "trees below gates"
            elif drives_sink:
                group = "free leaves"
            else:
                group = "tree above gates"
        cell_group[name] = group
        groups[group][master] += 1
        group_cells[group] += 1
        if name not in power:
            missing.append(name)
            continue
        group_power[group] += power[name]
    if missing:
        sys.exit("clock_power: %d clock cells missing from the power table, e.g. %s" % (len(missing), missing[0]))

    lengths = read_def_lengths(args.def_file, clock_nets) if args.def_file else {}
    group_length = collections.Counter()
    for name, group in cell_group.items():
        master, connections = cells[name]
        kind = kind_of(master)
        if kind is not None:
            group_length[group] += lengths.get(connections.get(THROUGH[kind][1]), 0.0)
    group_length["pad and mux"] += sum(lengths.get(root, 0.0) for root in args.root)

    lines = ["Clock network of %s from %s, power from %s" % (args.top, args.netlist, args.power), ""]
    lines.append("%-20s %6s %10s %10s  %s" % ("Group", "Cells", "Power uW", "Wire um", "Cells by type"))
    for group, masters in groups.items():
        text = ", ".join("%d %s" % (count, master.replace("sg13g2_", ""))
                         for master, count in sorted(masters.items(), key=lambda item: -item[1]))
        lines.append("%-20s %6d %10.1f %10.0f  %s" % (group, group_cells[group], 1e6 * group_power[group],
                                                   group_length[group], text))
    lines.append("%-20s %6d %10.1f %10.0f" % ("all", sum(group_cells.values()), 1e6 * sum(group_power.values()),
                                            sum(group_length.values())))
    lines.append("Power is each cell's own, its output net's switching included; wire is the routed length of the nets it drives.")
    lines.append("")
    lines.append("Deepest clock cell: level %d" % max(depth.values()))
    lines.append("Sinks: " + ", ".join("%d %s %s" % (count, kind, gate) for (gate, kind), count in sorted(sinks.items())))
    if args.def_file:
        lines.append("Clock wire length: %.0f um over %d nets" % (sum(lengths.values()), len(clock_nets)))
    gate_fanout = collections.Counter()
    for name, value in role.items():
        if value != "load cell" and value[0] in ("slgcp", "lgcp"):
            output = cells[name][1]["GCLK"]
            gate_fanout[min(len(loads[output]), 9)] += 1
    lines.append("Clock gates by fanout (9 = 9 or more): " +
                 ", ".join("%d: %d" % (fanout, count) for fanout, count in sorted(gate_fanout.items())))
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
