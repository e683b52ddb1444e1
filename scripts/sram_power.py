#!/usr/bin/env python3
# ==============================================================================
# sram_power.py
# SRAM clock-pin power from counted accesses
# ==============================================================================

import argparse
import itertools
import re
import sys
import tomllib
from pathlib import Path

# The timer weighs each clock-pin energy of a macro by the product of its
# pins' static probabilities, as if MEN, WEN and REN were independent. Where
# one net drives MEN and REN, a read then counts at P(MEN) of its energy.
# The counted accesses give each state's real share, and the difference is
# added to each instance of the macro in the sign-off's configuration.

LANE_PORTS = {"u_backlog_ram": "2P_256x32", "u_credit_ram": "2P_256x32", "u_rate_ram": "1P_256x32"}
TOP_PORTS = {"u_desc_fmt.u_desc_ram": "2P_256x32", "u_desc_fmt.u_history_ram0": "1P_256x32",
             "u_desc_fmt.u_history_ram1": "1P_256x32", "u_tile_conv.u_profile_ram": "1P_64x64"}
MASTER = "RM_IHPSG13_%s_c2_bm_bist"

SUMMARY = re.compile(r"^SRAM-ACCESS scope=(\S+) macro=(\S+) port=([AB]) (.*)$")


def fail(text):
    sys.exit("sram-power: " + text)


def read_counts(path):
    counts = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        match = SUMMARY.match(line)
        if not match:
            continue
        scope, macro, port, fields = match.groups()
        parts = scope.split(".")
        owner = ".".join(parts[2:-2] + [macro])
        values = dict(item.split("=") for item in fields.split())
        counts[owner, port] = {key: int(value) for key, value in values.items()}
    if not counts:
        fail("no SRAM-ACCESS lines in %s" % path)
    return counts


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail("unbalanced Liberty group")


def clock_energies(path, port):
    """Energy per clock cycle in pJ of each when-condition of the port's clock pin"""
    text = Path(path).read_text()
    unit = re.search(r'capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)', text)
    voltage = re.search(r'voltage_unit\s*:\s*"?1V"?', text)
    if not unit or unit.group(2).lower() != "pf" or float(unit.group(1)) != 1.0 or not voltage:
        fail("%s: expected 1 pF and 1 V units" % path)
    start = re.search(r"pin\s*\(\s*%s_CLK\s*\)" % port, text)
    if not start:
        fail("%s: no pin %s_CLK" % (path, port))
    pin = block(text, start.start())
    energies = []
    for match in re.finditer(r"internal_power\s*\(\s*\)", pin):
        group = block(pin, match.start())
        when = re.search(r'when\s*:\s*"([^"]+)"', group)
        values = [float(value) for value in re.findall(r'values\s*\(\s*"?([-0-9.eE]+)"?\s*\)', group)]
        if not when or len(values) != 2:
            fail("%s: unparsed internal_power of %s_CLK" % (path, port))
        literals = {}
        for literal in when.group(1).replace(" ", "").split("&"):
            name = literal.lstrip("!").replace("%s_" % port, "")
            literals[name] = not literal.startswith("!")
        if set(literals) != {"MEN", "WEN", "REN"}:
            fail("%s: condition %s does not name MEN, WEN and REN" % (path, when.group(1)))
        energies.append((literals, sum(values)))
    if len(energies) != 8:
        fail("%s: %d conditions on %s_CLK, 8 expected" % (path, len(energies), port))
    return energies


def port_power(energies, count, frequency_mhz):
    """Clock-pin power in uW: from the counted states, and as the timer weighs it"""
    cycles = count["cycles"]
    states = {(True, False, True): count["reads"], (True, True, False): count["writes"],
              (False, False, True): count["idle_ren"], (False, True, False): count["idle_wen"],
              (True, False, False): count["men"] - count["reads"] - count["writes"]}
    states[False, False, False] = cycles - sum(states.values())
    if states[False, False, False] < 0:
        fail("counts of more states than cycles")
    probability = {"MEN": count["men"] / cycles,
                   "WEN": (count["writes"] + count["idle_wen"]) / cycles,
                   "REN": (count["reads"] + count["idle_ren"]) / cycles}
    counted = 0.0
    weighed = 0.0
    for literals, energy in energies:
        key = (literals["MEN"], literals["WEN"], literals["REN"])
        counted += energy * states.get(key, 0) / cycles
        share = 1.0
        for name, high in literals.items():
            share *= probability[name] if high else 1.0 - probability[name]
        weighed += energy * share
    return counted * frequency_mhz, weighed * frequency_mhz


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="the access count's simulation log")
    parser.add_argument("--liberty", required=True, help="folder of the kit's SRAM Liberty")
    parser.add_argument("--corner", default="typ_1p20V_25C")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--lane", default="u_lane0", help="the lane copy whose counts stand for the lane's own run")
    parser.add_argument("--config", action="append", default=[], help="LEVEL=CONFIG.toml to check")
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    counts = read_counts(args.log)
    frequency = 1e3 / args.period_ns
    levels = {"mac_chip": {name: size for name, size in TOP_PORTS.items()},
              "sched_lane": {"%s.%s" % (args.lane, name): size for name, size in LANE_PORTS.items()}}

    lines = ["Clock-pin power of each SRAM from %s, %s Liberty, %.2f MHz" % (args.log, args.corner, frequency), "",
             "%-10s %-28s %-4s %10s %10s %10s" % ("Level", "Instance", "Port", "Counted uW", "Timer uW", "Added uW")]
    added = {}
    for level, instances in levels.items():
        for name, size in instances.items():
            master = MASTER % size
            for port in ("A", "B"):
                if (name, port) not in counts:
                    if port == "A":
                        fail("no count of %s port A" % name)
                    continue
                energies = clock_energies("%s/%s_%s.lib" % (args.liberty, master, args.corner), port)
                counted, weighed = port_power(energies, counts[name, port], frequency)
                added.setdefault((level, master), {}).setdefault(name, 0.0)
                added[level, master][name] += counted - weighed
                lines.append("%-10s %-28s %-4s %10.1f %10.1f %10.1f" % (level, name, port, counted, weighed, counted - weighed))
    lines.append("")
    lines.append("%-10s %-34s %12s %12s" % ("Level", "Macro", "Mean added", "Configured"))
    status = 0
    configured = {}
    for item in args.config:
        level, path = item.split("=", 1)
        with open(path, "rb") as stream:
            table = tomllib.load(stream)
        configured[level] = table.get("power", {}).get("macro_mw", {})
    for (level, master), instances in sorted(added.items()):
        mean = sum(instances.values()) / len(instances) / 1e3
        value = configured.get(level, {}).get(master)
        text = "-" if value is None else "%.4f mW" % value
        lines.append("%-10s %-34s %9.4f mW %12s" % (level, master, mean, text))
        if level in configured and (value is None or abs(value - mean) > max(args.tolerance * mean, 0.002)):
            lines.append("FAIL: %s %s is configured at %s against %.4f mW from the counts" % (level, master, text, mean))
            status = 1
    for level in configured:
        for master in configured[level]:
            if (level, master) not in added:
                lines.append("FAIL: %s configures %s, which has no counted instance" % (level, master))
                status = 1
    lines.append("")
    lines.append("SRAM POWER %s" % ("PASS" if status == 0 else "FAIL"))
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(status)


if __name__ == "__main__":
    main()
