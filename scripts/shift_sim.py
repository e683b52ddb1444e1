#!/usr/bin/env python3
# ==============================================================================
# shift_sim.py
# Scan shift bench of a placed netlist, cells from Liberty
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

# Flip-flop outputs change this long after their clock edge, so that a
# flip-flop behind a deeper clock path never takes its neighbour's new value
CLOCK_TO_Q_NS = 0.1

# Shift at 25 MHz
PERIOD_NS = 40.0

# Cells that a chain passes through, data input first
CHAIN_CELLS = [(r"sg13g2_IOPadIn", "pad", "p2c"), (r"sg13g2_IOPadOut", "c2p", "pad"),
               (r"sg13g2_(buf|dlygate)", "A", "X"), (r"sg13g2_inv", "A", "Y")]

# Cells on a clock path in shift mode, with the input that leads to the
# clock: clock muxes pass their test clock
CLOCK_CELLS = [(r"sg13g2_IOPadIn", "pad"), (r"sg13g2_\w*lgcp", "CLK"), (r"sg13g2_(buf|dlygate)", "A"),
               (r"sg13g2_inv", "A"), (r"sg13g2_mux2", "A1")]


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def liberty_groups(text, start, end):
    # Groups and attributes between two offsets: (name, argument, body
    # start, body end) for groups, (name, value) for simple attributes
    entries = []
    pattern = re.compile(r'\s*([\w.]+)\s*(\(([^)]*)\))?\s*(\{|:\s*("(?:[^"\\]|\\.)*"|[^;]*?)\s*;|;)', re.S)
    brace = re.compile(r'[{}"]')
    position = start
    while position < end:
        match = pattern.match(text, position)
        if not match:
            position = text.find("\n", position) + 1 or end
            continue
        name, argument, opener, value = match.group(1), match.group(3), match.group(4), match.group(5)
        if opener == "{":
            depth = 1
            index = match.end()
            while depth:
                found = brace.search(text, index)
                if found.group() == '"':
                    index = text.index('"', found.end()) + 1
                    continue
                depth += 1 if found.group() == "{" else -1
                index = found.end()
            entries.append((name, (argument or "").strip().strip('"'), match.end(), index - 1))
            position = index
        else:
            entries.append((name, (value or "").strip().strip('"')))
            position = match.end()
    return entries


def attributes(text, entry):
    return {e[0]: e[1] for e in liberty_groups(text, entry[2], entry[3]) if len(e) == 2}


def read_liberty(path, wanted):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    library = [e for e in liberty_groups(text, 0, len(text)) if len(e) == 4][0]
    entries = liberty_groups(text, library[2], library[3])
    widths = {}
    for entry in entries:
        if len(entry) == 4 and entry[0] == "type":
            values = attributes(text, entry)
            widths[entry[1]] = (int(values["bit_from"]), int(values["bit_to"]))
    cells = {}
    for entry in entries:
        if len(entry) != 4 or entry[0] != "cell" or entry[1] not in wanted:
            continue
        cell = {"pins": [], "ff": None, "statetable": None, "state_pins": {}}
        for item in liberty_groups(text, entry[2], entry[3]):
            if len(item) != 4:
                continue
            values = attributes(text, item)
            if item[0] in ("pin", "bus") and values.get("direction") in ("input", "output", "inout"):
                bits = widths.get(values.get("bus_type")) if item[0] == "bus" else None
                cell["pins"].append({"name": item[1], "direction": values["direction"], "bits": bits,
                                     "function": values.get("function"),
                                     "state_function": values.get("state_function")})
            elif item[0] == "ff":
                cell["ff"] = dict(values, states=[s.strip() for s in item[1].split(",")])
            elif item[0] == "latch":
                cell["latch"] = True
            elif item[0] == "statetable":
                names = [s.strip().strip('"').split() for s in item[1].split(",")]
                cell["statetable"] = {"inputs": names[0], "state": names[1][0], "table": values["table"]}
        cells[entry[1]] = cell
    return cells


# Liberty expressions: ! and ' (not), ^, * or space (and), + and | (or)
def verilog_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'^*+|&()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            value = "~%s" % primary()
        elif token == "(":
            value = "(%s)" % disjunction()
            take()
        else:
            value = "1'b%s" % token if token in "01" else token
        while peek() == "'":
            take()
            value = "~%s" % value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = "(%s ^ %s)" % (value, primary())
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = "(%s & %s)" % (value, exclusive())
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = "(%s | %s)" % (value, conjunction())
        return value

    return disjunction()


def sum_of_primes(names, on, dont_care):
    # Every prime implicant of a function of few inputs, as a Verilog sum
    count = len(names)
    allowed = set(on) | set(dont_care)
    cubes = []
    for code in range(3 ** count):
        cube = [(code // 3 ** i) % 3 for i in range(count)]
        members = [tuple(bits) for bits in product_bits(cube)]
        if all(m in allowed for m in members) and any(m in on for m in members):
            cubes.append(cube)
    primes = [c for c in cubes
              if not any(o != c and all(b == 2 or a == b for a, b in zip(c, o)) for o in cubes)]
    terms = []
    for cube in primes:
        literals = [name if level == 1 else "~" + name
                    for name, level in zip(names, cube) if level != 2]
        terms.append("(%s)" % " & ".join(literals) if literals else "1'b1")
    return " | ".join(terms) or "1'b0"


def product_bits(cube):
    # Input values covered by a cube of 0, 1 and 2 (either)
    values = [[]]
    for level in cube:
        values = [v + [b] for v in values for b in ((0, 1) if level == 2 else (level,))]
    return values


def cell_model(name, cell):
    ports = []
    lines = []
    for pin in cell["pins"]:
        width = "[%d:%d] " % pin["bits"] if pin["bits"] else ""
        ports.append(pin["name"])
        lines.append("    %s %s%s;" % (pin["direction"], width, pin["name"]))

    if cell.get("latch"):
        sys.exit("shift_sim: %s is a latch, which this bench does not model" % name)

    ff = cell["ff"]
    if ff:
        state, inverse = ff["states"]
        lines.append("    reg %s;" % state)
        lines.append("    wire %s = ~%s;" % (inverse, state))
        lines.append("    wire clock = %s;" % verilog_expression(ff["clocked_on"]))
        events = ["posedge clock"]
        branches = []
        for control, level in (("clear", "1'b0"), ("preset", "1'b1")):
            if control in ff:
                lines.append("    wire %s = %s;" % (control, verilog_expression(ff[control])))
                events.append("posedge %s" % control)
                branches.append("if (%s) %s <= #%g %s;" % (control, state, CLOCK_TO_Q_NS, level))
        branches.append("%s <= #%g %s;" % (state, CLOCK_TO_Q_NS, verilog_expression(ff["next_state"])))
        lines.append("    always @(%s)" % " or ".join(events))
        lines.append("        " + "\n        else ".join(branches))

    # A statetable, as in a clock gate: rows of input levels, each setting
    # the state (H, L) or keeping it (N). The state is written as a sum of
    # all prime implicants, so that an unknown input that cannot change it,
    # such as the enable of an open gate, leaves it known.
    table = cell["statetable"]
    if table:
        state = table["state"]
        inputs = table["inputs"]
        results = {}
        for row in table["table"].split(","):
            levels, _, result = [part.split() for part in row.split(":")]
            for values in range(1 << len(inputs)):
                bits = [(values >> (len(inputs) - 1 - i)) & 1 for i in range(len(inputs))]
                if all(level == "-" or bit == (level == "H") for level, bit in zip(levels, bits)):
                    results.setdefault(tuple(bits), result[0])
        keeps = [bits for bits, result in results.items() if result == "N"]
        highs = [bits for bits, result in results.items() if result == "H"]
        lines.append("    reg %s;" % state)
        lines.append("    always @*")
        lines.append("        if ((%s) === 1'b0) %s = %s;"
                     % (sum_of_primes(inputs, keeps, []), state, sum_of_primes(inputs, highs, keeps)))

    for pin in cell["pins"]:
        function = pin["function"] or pin["state_function"]
        if pin["direction"] in ("output", "inout") and function:
            lines.append("    assign %s = %s;" % (pin["name"], verilog_expression(function)))

    return "module %s (%s);\n%s\nendmodule\n" % (name, ", ".join(ports), "\n".join(lines))


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\].,;:=]")


def read_netlist(paths):
    # Modules: ports in order with direction and width, instances with the
    # net bits of each pin, and assigned aliases. Escaped names keep their
    # backslash, so that "\\a[0] " stays apart from bit 0 of a bus a.
    modules = {}
    for path in paths:
        text = re.sub(r"//.*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(3)
            module = {"ports": {}, "order": [t.strip() for t in match.group(2).split(",")],
                      "instances": {}, "aliases": []}
            for statement in body.split(";"):
                tokens = TOKEN.findall(statement)
                if not tokens:
                    continue
                if tokens[0] in ("input", "output", "inout"):
                    width = (int(tokens[2]), int(tokens[4])) if tokens[1] == "[" else None
                    module["ports"][tokens[-1]] = {"direction": tokens[0], "bits": width}
                elif tokens[0] == "assign":
                    module["aliases"].append((tokens[1], tokens[3]))
                elif tokens[0] not in ("wire", "reg") and len(tokens) > 2 and tokens[2] == "(":
                    module["instances"][tokens[1]] = {
                        "cell": tokens[0], "pins": instance_pins(tokens[3:])}
            modules[name] = module
    return modules


def instance_pins(tokens):
    pins = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == ".":
            pin = tokens[index + 1]
            depth = 0
            bits = []
            index += 2
            while True:
                token = tokens[index]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif token not in ("{", "}", ","):
                    bits.append(token)
                index += 1
            pins[pin] = bits
        index += 1
    return pins


def bit_names(name, bits, count):
    # Bits of a port, most significant first, as Verilog concatenates
    if bits is None:
        if count == 1:
            return [name]
        bits = (count - 1, 0)
    high, low = bits
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


def cell_pin(modules, cells, cell, pin):
    # Direction and width of a pin of a cell or of a module of the netlists
    if cell in modules:
        port = modules[cell]["ports"].get(pin, {})
        return port.get("direction", "input"), port.get("bits")
    for entry in cells.get(cell, {}).get("pins", []):
        if entry["name"] == pin:
            return entry["direction"], entry["bits"]
    return "input", None


def connectivity(modules, cells, module):
    # Net aliases joined, then the loads and driver of each net and the net
    # of each pin
    alias = {}

    def root(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for left, right in module["aliases"]:
        alias[root(left)] = root(right)
    loads = {}
    drivers = {}
    pins = {}
    for name, inst in module["instances"].items():
        for pin, bits in inst["pins"].items():
            direction, width = cell_pin(modules, cells, inst["cell"], pin)
            for bit_name, net in zip(bit_names(pin, width, len(bits)), bits):
                net = root(net)
                pins[(name, bit_name)] = net
                if direction == "input":
                    loads.setdefault(net, []).append((name, bit_name))
                else:
                    drivers[net] = (name, bit_name)
    return {"root": root, "loads": loads, "drivers": drivers, "pins": pins}


def module_links(modules, cells, name):
    module = modules[name]
    if "links" not in module:
        module["links"] = connectivity(modules, cells, module)
    return module["links"]


def clock_edge(modules, cells, name, net):
    # Port that clocks a net in shift mode, and whether the net is inverted
    # from it: through pads, clock gates, buffers, inverters and the test
    # input of clock muxes, and out of a block into its parent
    module = modules[name]
    links = module_links(modules, cells, name)
    inverted = False
    for _ in range(64):
        driver = links["drivers"].get(net)
        if driver is None:
            return net, inverted
        cell = module["instances"][driver[0]]["cell"]
        step = next((pin for pattern, pin in CLOCK_CELLS if re.match(pattern, cell)), None)
        if step is None:
            sys.exit("shift_sim: %s: clock net %s driven by %s" % (name, net, cell))
        inverted ^= cell.startswith("sg13g2_inv")
        net = links["pins"][(driver[0], step)]
    sys.exit("shift_sim: %s: clock path of %s too long" % (name, net))


def trace_chain(modules, cells, name, start, end):
    # Flip-flops from an input port to an output port, each as the port that
    # clocks it and whether it takes the falling edge, and the parity of the
    # inverters between the ports. Blocks of the netlists are traced inside.
    module = modules[name]
    links = module_links(modules, cells, name)
    end = links["root"](end)

    def successors(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end:
                found.append(([], parity, None))
            for inst_name, pin in links["loads"].get(current, []):
                cell = module["instances"][inst_name]["cell"]
                if pin == "SCD":
                    edge = clock_edge(modules, cells, name, links["pins"][(inst_name, "CLK")])
                    found.append(([edge], parity, links["pins"].get((inst_name, "Q"))))
                elif cell in modules and pin.startswith("scan_in["):
                    out_pin = pin.replace("scan_in", "scan_out")
                    inner, inverted = trace_chain(modules, cells, cell, pin, out_pin)
                    edges = []
                    for port, falling in inner:
                        outer, flip = clock_edge(modules, cells, name, links["pins"][(inst_name, port)])
                        edges.append((outer, falling ^ flip))
                    found.append((edges, parity ^ inverted, links["pins"].get((inst_name, out_pin))))
                for pattern, data, output in CHAIN_CELLS:
                    following = links["pins"].get((inst_name, output))
                    if re.match(pattern, cell) and pin == data and following:
                        pending.append((following, parity ^ cell.startswith("sg13g2_inv")))
        return found

    net = links["root"](start)
    edges = []
    inverted = 0
    while True:
        found = successors(net)
        if len(found) != 1:
            sys.exit("shift_sim: %s: chain from %s %s after %d flip-flops"
                     % (name, start, "forks" if found else "breaks", len(edges)))
        added, parity, net = found[0]
        edges += added
        inverted ^= parity
        if net is None:
            return edges, inverted
        if len(edges) > 10 ** 6:
            sys.exit("shift_sim: %s: chain from %s loops" % (name, start))


def shift_cycles(edges):
    # Rising edges from a bit's arrival at the input, just after a rising
    # edge, until it shows at the output. Edges are counted in half periods,
    # rising on even counts and falling on odd ones, and each flip-flop takes
    # the bit at its next own edge.
    time = 0
    for _, falling in edges:
        time += 1
        if time % 2 != falling:
            time += 1
    return (time + 1) // 2


# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

def bench(top, module, chains, clock, holds, reset):
    lines = ["`timescale 1ns/10ps", "", "module shift_bench;", ""]
    count = len(chains)
    longest = max(chain[1] for chain in chains)
    cycles = 2 * longest + 16
    lines += [
        "    localparam int  CHAINS = %d;" % count,
        "    localparam int  CYCLES = %d;" % cycles,
        "    localparam real PERIOD = %.1f;" % PERIOD_NS,
        "    localparam int  FLOPS [CHAINS] = '{%s};" % ", ".join(str(c[0]) for c in chains),
        "    localparam int  DELAY [CHAINS] = '{%s};" % ", ".join(str(c[1]) for c in chains),
        "    localparam bit  INVERTED [CHAINS] = '{%s};" % ", ".join(str(c[2]) for c in chains),
        "",
    ]

    # Ports
    connections = []
    for port in module["order"]:
        info = module["ports"][port]
        width = "[%d:%d] " % info["bits"] if info["bits"] else ""
        kind = "logic" if info["direction"] == "input" else "wire"
        lines.append("    %s %s%s;" % (kind, width, port))
        connections.append("        .%s (%s)" % (port, port))
    lines += ["", "    %s dut (" % top, ",\n".join(connections), "    );", ""]

    # Clock and inputs: every input low but the clock, the test straps and
    # the reset
    lines += ["    initial %s = 1'b0;" % clock,
              "    always #(PERIOD / 2) %s = ~%s;" % (clock, clock), ""]
    lines.append("    initial begin")
    for port in module["order"]:
        info = module["ports"][port]
        if info["direction"] == "input" and port not in [clock] + list(holds) + [reset]:
            lines.append("        %s = '0;" % port)
    for port, value in holds.items():
        lines.append("        %s = 1'b%s;" % (port, value))
    lines.append("        %s = 1'b0;" % reset)
    lines.append("    end")
    lines.append("")

    lines += [
        "    bit stream   [CHAINS][CYCLES];",
        "    bit observed [CHAINS][CYCLES];",
        "    logic [CHAINS-1:0] sample;",
        "    int errors;",
        "    int compared;",
        "",
        "    initial begin",
        "        foreach (stream[chain, cycle]) begin",
        "            stream[chain][cycle] = $urandom_range(1);",
        "        end",
        "",
        "        // Reset, released before the first shift",
        "        repeat (3) @(posedge %s);" % clock,
        "        #1 %s = 1'b1;" % reset,
        "        repeat (2) @(posedge %s);" % clock,
        "",
        "        // Each cycle the outputs are read and the next bits applied,",
        "        // 1 ns after the rising edge",
        "        for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "            @(posedge %s);" % clock,
        "            #1;",
        "            sample = scan_out;",
        "            for (int chain = 0; chain < CHAINS; chain++) begin",
        "                if (cycle >= DELAY[chain]) begin",
        "                    compared++;",
        "                    if (sample[chain] !== (stream[chain][cycle - DELAY[chain]] ^ INVERTED[chain])) begin",
        "                        errors++;",
        "                        if (errors <= 10) begin",
        "                            $display(\"chain %0d cycle %0d: scan_out %b, shifted in %b\",",
        "                                     chain, cycle, sample[chain], stream[chain][cycle - DELAY[chain]]);",
        "                        end",
        "                    end",
        "                end",
        "                scan_in[chain] = stream[chain][cycle];",
        "            end",
        "        end",
        "",
        "        for (int chain = 0; chain < CHAINS; chain++) begin",
        "            $display(\"SHIFT chain %0d: %0d flip-flops, %0d shift cycles, %0d bits shifted out and compared\",",
        "                     chain, FLOPS[chain], DELAY[chain], CYCLES - DELAY[chain]);",
        "        end",
        "        if (errors != 0) begin",
        "            $error(\"SHIFT FAIL: %0d of %0d bits differ\", errors, compared);",
        "        end else begin",
        "            $display(\"SHIFT PASS: %0d bits compared\", compared);",
        "        end",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--hold", action="append", default=["test_mode=1", "scan_en=1"])
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit("shift_sim: no module %s in the netlists" % args.top)
    used = {inst["cell"] for module in modules.values() for inst in module["instances"].values()}
    used -= set(modules)
    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path, used - set(cells)))
    missing = sorted(used - set(cells))
    if missing:
        sys.exit("shift_sim: no Liberty for %s" % ", ".join(missing))

    top = modules[args.top]
    inputs = bit_names("scan_in", top["ports"]["scan_in"]["bits"], 1)
    outputs = bit_names("scan_out", top["ports"]["scan_out"]["bits"], 1)
    chains = []
    for start, end in sorted(zip(inputs, outputs)):
        edges, inverted = trace_chain(modules, cells, args.top, start, end)
        strays = sorted({port for port, _ in edges} - {args.clock})
        if strays:
            sys.exit("shift_sim: chain from %s has flip-flops clocked from %s" % (start, ", ".join(strays)))
        chains.append((len(edges), shift_cycles(edges), inverted, sum(f for _, f in edges)))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "cells.v").write_text("`timescale 1ns/10ps\n\n" + "\n".join(
        cell_model(name, cells[name]) for name in sorted(cells)))
    holds = dict(hold.split("=") for hold in args.hold)
    (out / "shift_bench.sv").write_text(bench(args.top, top, chains, args.clock, holds, args.reset))
    (out / "files.f").write_text("\n".join([str((out / "cells.v").resolve())]
                                           + [str(Path(p).resolve()) for p in args.netlist]
                                           + [str((out / "shift_bench.sv").resolve())]) + "\n")
    for number, (flops, cycles, inverted, falling) in enumerate(chains):
        print("chain %d: %d flip-flops, %d on the falling edge, %d shift cycles%s"
              % (number, flops, falling, cycles, ", inverted" if inverted else ""))


if __name__ == "__main__":
    main()
