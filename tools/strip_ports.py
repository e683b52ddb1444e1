#!/usr/bin/env python3
# ==============================================================================
# strip_ports.py
# Copy of a netlist with top outputs turned into wires
# ==============================================================================

import argparse
import fnmatch
import re
import sys


def drop_cells(body, ports, patterns):
    """Instances of the given masters that touch one of the ports, such as their pads."""
    touching = re.compile(rf"\.\w+\s*\(\s*\\?(?:{'|'.join(map(re.escape, ports))})\b")
    instance = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((?:[^;]*?)\)\s*;[ \t]*\n", re.M | re.S)
    kept, dropped = [], 0
    last = 0
    for match in instance.finditer(body):
        master = match[1]
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns) and touching.search(match[0]):
            kept.append(body[last:match.start()])
            last = match.end()
            dropped += 1
    kept.append(body[last:])
    return "".join(kept), dropped


def strip(text, top, ports, patterns, padded):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"strip_ports: no module {top}")
    names = [name.strip() for name in header[1].split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"strip_ports: {top} lacks one of {' '.join(ports)}")
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    # Each stripped output stays as a wire, so its drivers keep their net
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports: {port} is not declared once as an output of {top}")

    # The reference loses the pads of removed and unread ports, so the copy
    # loses them too
    if patterns:
        body, dropped = drop_cells(body, ports + padded, patterns)
        print(f"strip_ports: {dropped} instances of {' '.join(patterns)} dropped")

    return text[:header.start(1)] + ", ".join(kept) + text[header.end(1):body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--drop", action="append", default=[])
    parser.add_argument("--pads-of", action="append", default=[])
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.netlist) as source:
        text = source.read()
    with open(arguments.output, "w") as target:
        target.write(strip(text, arguments.top, arguments.port, arguments.drop, arguments.pads_of))


if __name__ == "__main__":
    main()
