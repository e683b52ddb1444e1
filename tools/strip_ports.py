#!/usr/bin/env python3
# ==============================================================================
# strip_ports.py
# Netlists with scan taken off for an equivalence check
# ==============================================================================

import argparse
import fnmatch
import pathlib
import re
import shutil
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(([^;]*?)\)\s*;[ \t]*\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)", re.S)


def connections(text):
    return {pin: net for pin, net in CONNECTION.findall(text)}


def top_module(text, top):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"strip_ports: no module {top}")
    body_end = text.index("endmodule", header.end())
    return header, body_end


def remove_outputs(text, top, ports):
    """Each removed output stays as a wire, so its drivers keep their net."""
    header, body_end = top_module(text, top)
    names = [name.strip() for name in header[1].split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"strip_ports: {top} lacks one of {' '.join(ports)}")
    body = text[header.end():body_end]
    for port in ports:
        declared = re.search(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;", body, re.M)
        pattern = rf"^([ \t]*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;[ \t]*\n"
        body, count = re.subn(pattern, "" if declared else rf"\1wire\2{port};\n", body, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports: {port} is not declared once as an output of {top}")
    return text[:header.start(1)] + ", ".join(kept) + text[header.end(1):header.end()] + body + text[body_end:]


def edit_instances(text, top, edit):
    """Applies edit(master, name, pins, whole) to each instance of the top, which returns its replacement."""
    header, body_end = top_module(text, top)
    body = text[header.end():body_end]
    pieces, last = [], 0
    for match in INSTANCE.finditer(body):
        if match[1] in ("module", "assign", "input", "output", "wire"):
            continue
        replacement = edit(match[1], match[2], connections(match[3]), match[0])
        if replacement is not None:
            pieces.append(body[last:match.start()])
            pieces.append(replacement)
            last = match.end()
    pieces.append(body[last:])
    return text[:header.end()] + "".join(pieces) + text[body_end:]


def touches(pins, ports):
    return any(re.match(rf"\\?{re.escape(port)}\b", net) for net in pins.values() for port in ports)


def strip(text, top, arguments, plan):
    """Takes scan off one netlist. Pads are found by their ports in the netlist
    under test, and by name in the copies that follow it, whose nets are named
    otherwise."""
    if plan["outputs"]:
        text = remove_outputs(text, top, plan["outputs"])

    def edit(master, name, pins, whole):
        is_pad = any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.pads)
        if is_pad and (name in plan["dropped"] or plan["find"] and touches(pins, plan["outputs"])):
            plan["dropped"].add(name)
            return ""
        if is_pad and (name in plan["passed"] or plan["find"] and touches(pins, arguments.pass_input)):
            plan["passed"].add(name)
            inside = pins.get("p2c", "")
            # A space ends an escaped name
            return f"  assign {inside} = {pins['pad']} ;\n" if inside else ""
        ties = dict(rule.split("=", 1) for rule in arguments.tie)
        if not ties.keys() & pins.keys():
            return None
        return CONNECTION.sub(lambda found: f".{found[1]}({ties[found[1]]})" if found[1] in ties else found[0], whole)

    return edit_instances(text, top, edit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[], help="output that the reference lacks")
    parser.add_argument("--pads", action="append", default=[], help="masters of the pad cells")
    parser.add_argument("--pass", dest="pass_input", action="append", default=[],
                        help="input whose pad becomes a wire, as its Liberty function has it")
    parser.add_argument("--tie", action="append", default=[], help="PIN=VALUE of a block's scan input")
    parser.add_argument("--reference", nargs=2, metavar=("SOURCE", "TARGET"))
    parser.add_argument("--stages", nargs=2, metavar=("SOURCE", "TARGET"))
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # Netlist under test
    plan = {"outputs": arguments.port, "dropped": set(), "passed": set(), "find": True}
    text = pathlib.Path(arguments.netlist).read_text()
    pathlib.Path(arguments.output).write_text(strip(text, arguments.top, arguments, plan))
    print(f"strip_ports: {len(plan['dropped'])} pads dropped, {len(plan['passed'])} pads made wires")

    # Reference, which lacks the outputs and the pads of unread inputs
    if arguments.reference:
        reference = {"outputs": [], "dropped": set(), "passed": set(plan["passed"]), "find": False}
        text = pathlib.Path(arguments.reference[0]).read_text()
        pathlib.Path(arguments.reference[1]).write_text(strip(text, arguments.top, arguments, reference))

    # Synthesis stages guide the proof only with the reference's ports and boxes
    if arguments.stages:
        source, target = map(pathlib.Path, arguments.stages)
        shutil.copytree(source, target)
        ladder = source / "ladder.txt"
        if not ladder.exists():
            sys.exit(f"strip_ports: {ladder} is missing")
        stages = [line.split("\t") for line in ladder.read_text().splitlines() if line.startswith("stage\t")]
        if not stages:
            sys.exit(f"strip_ports: {ladder} names no stage")
        for _, stage, file_name, stage_top in stages:
            if stage_top != arguments.top:
                sys.exit(f"strip_ports: stage {stage} has the top {stage_top}")
            copy = {"outputs": arguments.port, "dropped": set(plan["dropped"]),
                    "passed": set(plan["passed"]), "find": False}
            text = (source / file_name).read_text()
            (target / file_name).write_text(strip(text, arguments.top, arguments, copy))
        print(f"strip_ports: {len(stages)} stages stripped alike")


if __name__ == "__main__":
    main()
