#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py
# Register input cones of a new netlist, for a functional ECO
# ==============================================================================

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh]|s?lgcp)")
TIE        = re.compile(r"^sg13g2_tie(hi|lo)$")
CELL       = re.compile(r"^sg13g2_")
PAD        = re.compile(r"^sg13g2_IOPad")

# Pins that carry data into a register or a clock gate. Clock, reset and
# scan pins of a new cell join the database's own trees instead.
DATA_PINS = {"D", "GATE"}
OUTPUT_PINS = {"Q", "Q_N", "GCLK", "X", "Y", "L_HI", "L_LO"}


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.parse(list(tokens(open(path).read())))

    def bits(self, name, low_high=None):
        if low_high is None:
            low_high = self.widths.get(name)
        if low_high is None:
            return [name]
        msb, lsb = low_high
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def expression(self, items):
        # A pin's connection as a list of bit names, most significant first
        if not items:
            return []
        if items[0] == "{":
            result, part = [], []
            depth = 0
            for item in items[1:-1]:
                if item == "," and depth == 0:
                    result += self.expression(part)
                    part = []
                    continue
                depth += item == "{"
                depth -= item == "}"
                part.append(item)
            return result + self.expression(part)
        if re.match(r"^\d+'", items[0]):
            size, value = items[0].split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return ["1'b%d" % ((number >> index) & 1) for index in range(int(size) - 1, -1, -1)]
        name = items[0]
        if len(items) == 1:
            return self.bits(name)
        if items[1] == "[" and items[3] == "]":
            return ["%s[%s]" % (name, items[2])]
        if items[1] == "[" and items[3] == ":":
            return self.bits(name, (int(items[2]), int(items[4])))
        raise ValueError("connection not understood: %s" % " ".join(items))

    def parse(self, items):
        position = 0
        while position < len(items):
            item = items[position]
            if item in ("module", "endmodule"):
                while items[position] != ";" and item == "module":
                    position += 1
                position += 1
                continue
            if item in ("input", "output", "wire", "inout"):
                end = items.index(";", position)
                declaration = items[position + 1:end]
                width = None
                if declaration and declaration[0] == "[":
                    width = (int(declaration[1]), int(declaration[3]))
                    declaration = declaration[5:]
                for name in declaration:
                    if name == ",":
                        continue
                    if width is not None:
                        self.widths[name] = width
                    if item != "wire":
                        self.ports[name] = item
                position = end + 1
                continue
            if item == "assign":
                raise ValueError("assign statements are not handled")

            # Cell instance: MASTER NAME ( .PIN(expr), ... );
            master, name = item, items[position + 1]
            if items[position + 2] != "(":
                raise ValueError("instance %s of %s not understood" % (name, master))
            position += 3
            pins = {}
            while items[position] != ")":
                if items[position] == ",":
                    position += 1
                    continue
                if items[position] != ".":
                    raise ValueError("instance %s: named pins expected" % name)
                pin = items[position + 1]
                depth = 0
                start = position + 3
                position = start
                while True:
                    if items[position] == "(":
                        depth += 1
                    elif items[position] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    position += 1
                bits = self.expression(items[start:position])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, index)] = bit
                position += 1
            self.cells[name] = (master, pins)
            position += 2

    def drivers(self):
        result = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                base = pin.split("[")[0]
                is_output = base in OUTPUT_PINS if CELL.match(master) else None
                if is_output is None:
                    continue
                if is_output:
                    result[net] = (name, pin)
        return result


def macro_outputs(netlist, macro_pins):
    # Outputs of macros and blocks, from their pin directions
    result = {}
    for name, (master, pins) in netlist.cells.items():
        if CELL.match(master) and not PAD.match(master):
            continue
        for pin, net in pins.items():
            if (master, pin.split("[")[0]) in macro_pins:
                result[net] = (name, pin)
    return result


def lef_outputs(paths):
    result = set()
    for path in paths:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif len(fields) >= 2 and fields[0] == "PIN":
                pin = fields[1].split("[")[0]
            elif len(fields) >= 2 and fields[0] == "DIRECTION" and fields[1] == "OUTPUT":
                result.add((macro, pin))
    return result


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--existing", required=True, help="final netlist of the released layout")
    parser.add_argument("--registers", required=True, help="existing registers whose next state changes")
    parser.add_argument("--lef", action="append", default=[], help="views of macros, blocks and pads")
    parser.add_argument("--prefix", default="rev2", help="prefix of new gate and net names")
    parser.add_argument("--output", required=True, help="Tcl file for the ECO")
    args = parser.parse_args()

    new = Netlist(args.netlist)
    old = Netlist(args.existing)
    changed = [line.split("#")[0].strip() for line in open(args.registers)]
    changed = [name for name in changed if name]
    macro_pins = lef_outputs(args.lef)

    drivers = new.drivers()
    drivers.update(macro_outputs(new, macro_pins))

    old_nets = set(net for _, pins in old.cells.values() for net in pins.values())

    def sequential(name):
        return bool(SEQUENTIAL.match(new.cells[name][0]))

    for name in changed:
        if name not in new.cells or name not in old.cells:
            sys.exit("eco_cones: changed register %s is missing from a netlist" % name)
        if not sequential(name):
            sys.exit("eco_cones: %s is not a register" % name)

    added = [name for name, (master, _) in new.cells.items()
             if SEQUENTIAL.match(master) and name not in old.cells]
    removed = [name for name, (master, _) in old.cells.items()
               if SEQUENTIAL.match(master) and name not in new.cells
               and not name.startswith(args.prefix)]

    # Walk back from the data pins of the changed and added registers to
    # registers, clock gates, macros, blocks, pads and ties
    gates = []
    seen = set()
    leaves = {}
    roots = [(name, pin) for name in changed + added for pin in new.cells[name][1] if pin in DATA_PINS]
    stack = [new.cells[name][1][pin] for name, pin in roots]
    while stack:
        net = stack.pop()
        if net in seen or net in leaves:
            continue
        if net.startswith("1'b"):
            leaves[net] = ("tie", net[-1])
            continue
        if net in new.ports and new.ports[net] == "input":
            leaves[net] = ("port", net)
            continue
        if net not in drivers:
            sys.exit("eco_cones: net %s has no driver" % net)
        cell, pin = drivers[net]
        master = new.cells[cell][0]
        if TIE.match(master):
            leaves[net] = ("tie", "1" if "hi" in master else "0")
        elif cell in added:
            leaves[net] = ("new", cell, pin)
        elif not CELL.match(master) or PAD.match(master) or SEQUENTIAL.match(master):
            if cell not in old.cells:
                sys.exit("eco_cones: %s drives the cone but is not in the layout" % cell)
            leaves[net] = ("pin", cell, pin)
        else:
            seen.add(net)
            gates.append(cell)
            for input_pin, input_net in new.cells[cell][1].items():
                if input_pin.split("[")[0] not in OUTPUT_PINS:
                    stack.append(input_net)

    # Nets inside the patch get new names, apart from the outputs of new
    # registers, which keep the netlist's names
    names = {}
    counter = 0
    for cell in sorted(set(gates)) + added:
        for pin, net in new.cells[cell][1].items():
            if pin.split("[")[0] in OUTPUT_PINS and net not in names:
                if cell in added and not re.match(r"^_\d+_$", net) and net not in old_nets:
                    names[net] = net
                else:
                    counter += 1
                    names[net] = "%s_net%d" % (args.prefix, counter)

    def connection(cell, pin, net):
        if net in names:
            return ["net", names[net]]
        if net in leaves:
            return list(leaves[net])
        # Clock, reset and scan pins of new cells join the net of the nearest
        # load that shares the net in the new netlist and exists in the layout
        if net not in siblings:
            loads = sorted((other, other_pin) for other, (_, pins) in new.cells.items()
                           for other_pin, other_net in pins.items()
                           if other_net == net and other in old.cells and other != cell
                           and CELL.match(new.cells[other][0]) and not PAD.match(new.cells[other][0])
                           and other_pin.split("[")[0] not in OUTPUT_PINS)
            if not loads:
                sys.exit("eco_cones: %s/%s on %s has no load in the layout to follow" % (cell, pin, net))
            siblings[net] = loads
        return ["sibling", net]

    siblings = {}

    with open(args.output, "w") as stream:
        stream.write("# Generated by scripts/eco_cones.py from %s\n" % args.netlist)
        stream.write("set eco_changed {%s}\n" % " ".join("{%s}" % name for name in changed))
        stream.write("set eco_removed_registers {%s}\n" % " ".join("{%s}" % name for name in removed))
        stream.write("set eco_cells {\n")
        counter = 0
        for cell in sorted(set(gates)) + added:
            master, pins = new.cells[cell]
            if cell in added:
                instance = cell
            else:
                counter += 1
                instance = "%s_gate%d" % (args.prefix, counter)
            stream.write("    {{%s} %s {\n" % (instance, master))
            for pin, net in sorted(pins.items()):
                stream.write("        {%s} {%s}\n" % (pin, " ".join("{%s}" % item for item in connection(cell, pin, net))))
            stream.write("    }}\n")
        stream.write("}\n")
        stream.write("set eco_rewire {\n")
        for name in changed:
            for pin, net in sorted(new.cells[name][1].items()):
                if pin in DATA_PINS:
                    stream.write("    {{%s} %s {%s}}\n" % (name, pin, " ".join("{%s}" % item for item in connection(name, pin, net))))
        stream.write("}\n")
        stream.write("set eco_siblings {\n")
        for net, loads in sorted(siblings.items()):
            stream.write("    {%s} {%s}\n" % (net, " ".join("{%s %s}" % pair for pair in loads)))
        stream.write("}\n")

    print("eco_cones: %d changed registers, %d new registers and clock gates, %d gates in their cones, %d leaf nets"
          % (len(changed), len(added), len(set(gates)), len(leaves)))
    if removed:
        print("eco_cones: registers of the layout missing from the new netlist: %s" % " ".join(removed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
