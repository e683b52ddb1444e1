#!/usr/bin/env python3
# ==============================================================================
# break_scan_enable.py
# Ties one scan flip-flop's scan enable low
# ==============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Tie the scan enable of one scan flip-flop to 0")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()

    # The first flip-flop whose data input differs from its scan input. Where
    # the chain follows the functional path the two are one net, and a lost
    # enable would change nothing.
    for match in re.finditer(r"^ *\S+ +(\S+) +\((?:[^;])*?\);", text, re.M):
        cell = match.group(0)
        enable = re.search(r"\.SCE\(([^)]*)\)", cell)
        scan = re.search(r"\.SCD\(([^)]*)\)", cell)
        data = re.search(r"\.D\(([^)]*)\)", cell)
        if not (enable and scan and data) or scan.group(1).strip() == data.group(1).strip():
            continue
        start = match.start() + enable.start()
        end = match.start() + enable.end()
        open(arguments.output, "w").write(text[:start] + ".SCE(1'b0)" + text[end:])
        print("break_scan_enable: %s takes its data input while the chain shifts" % match.group(1))
        return 0

    print("break_scan_enable: no scan flip-flop with a data input apart from its scan input", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
