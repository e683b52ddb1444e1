#!/usr/bin/env python3
# ==============================================================================
# mode_compare.py
# Timed endpoints of one mode against another
# ==============================================================================

import argparse
import sys
from collections import defaultdict
from pathlib import Path

CHECKS = ["setup", "hold", "recovery", "removal", "output_setup", "output_hold"]


class TableError(Exception):
    pass


def read_endpoints(path):
    lines = path.read_text().splitlines()
    if len(lines) < 3 or not lines[0].startswith("# Timed endpoints of "):
        raise TableError(f"{path} has no title line")
    if not lines[-1].startswith("# END "):
        raise TableError(f"{path} does not end with its END line")
    rows = {}
    for number, line in enumerate(lines[2:-1], 3):
        fields = line.split("\t")
        if len(fields) != 5:
            raise TableError(f"{path}:{number}: cannot read '{line}'")
        check, kind, slack, endpoint, start = fields
        rows[(endpoint, check)] = (kind, float(slack), start)
    if int(lines[-1].split()[2]) != len(rows):
        raise TableError(f"{path}: {len(rows)} rows, the END line says otherwise")
    return rows


def worst(rows):
    table = {}
    for (endpoint, check), (kind, slack, start) in rows.items():
        if check not in table or slack < table[check][0]:
            table[check] = (slack, endpoint, start)
    return table


def count(rows, check):
    return sum(1 for key in rows if key[1] == check)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True, help="the mode that is judged, such as capture")
    parser.add_argument("--against", required=True, help="the mode it is compared with, such as shift")
    parser.add_argument("--corner", action="append", required=True,
                        help="CORNER=MODE_TABLE,AGAINST_TABLE, once for each corner")
    parser.add_argument("--listed", type=int, default=5, help="worst endpoints named for each kind")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    out = []
    rule = "-" * 100
    try:
        tables = []
        for entry in args.corner:
            corner, _, files = entry.partition("=")
            mode_file, _, against_file = files.partition(",")
            tables.append((corner, read_endpoints(Path(mode_file)), read_endpoints(Path(against_file)),
                           mode_file, against_file))
    except (OSError, ValueError, TableError) as error:
        print(f"mode_compare: {error}", file=sys.stderr)
        return 1

    out.append(f"Timed endpoints, {args.mode} against {args.against}, times in ns")
    out.append(rule)
    for corner, _, _, mode_file, against_file in tables:
        out.append(f"{corner}: {mode_file}, {against_file}")
    out.append("")

    # Worst slack of each check in both modes
    out.append("Worst slack by check")
    out.append(rule)
    row = "{:<16} {:<8} {:<13} {:>9} {:>10} {:>8}  {}"
    out.append(row.format("Corner", "Mode", "Check", "Worst", "Endpoints", "Failing", "Worst endpoint"))
    for corner, judged, reference, _, _ in tables:
        for mode, rows in ((args.mode, judged), (args.against, reference)):
            table = worst(rows)
            for check in CHECKS:
                if check not in table:
                    out.append(row.format(corner, mode, check, "-", 0, 0, ""))
                    continue
                slack, endpoint, start = table[check]
                failing = sum(1 for key, value in rows.items() if key[1] == check and value[1] < 0.0)
                out.append(row.format(corner, mode, check, f"{slack:.3f}", count(rows, check), failing,
                                      f"{start} -> {endpoint}"))
    out.append("")

    # Endpoints that only one mode times, by kind and check
    for corner, judged, reference, _, _ in tables:
        for mode, other, rows, missing in ((args.mode, args.against, judged, reference),
                                           (args.against, args.mode, reference, judged)):
            added = {key: value for key, value in rows.items() if key not in missing}
            out.append(f"Endpoints timed in {mode} and not in {other}, {corner}: {len(added)}")
            out.append(rule)
            groups = defaultdict(list)
            for (endpoint, check), (kind, slack, start) in added.items():
                groups[(kind, check)].append((slack, start, endpoint))
            row = "{:<22} {:<13} {:>10} {:>8} {:>9}"
            out.append(row.format("Kind", "Check", "Endpoints", "Failing", "Worst"))
            for (kind, check), entries in sorted(groups.items()):
                entries.sort()
                failing = sum(1 for entry in entries if entry[0] < 0.0)
                out.append(row.format(kind, check, len(entries), failing, f"{entries[0][0]:.3f}"))
            for (kind, check), entries in sorted(groups.items()):
                out.append(f"  worst {kind}, {check}")
                for slack, start, endpoint in entries[:args.listed]:
                    out.append(f"    {slack:8.3f}  {start} -> {endpoint}")
            out.append("")

    # Slack of the endpoints that both modes time
    out.append(f"Endpoints timed in both modes, slack in {args.mode} less slack in {args.against}")
    out.append(rule)
    row = "{:<16} {:<22} {:<13} {:>10} {:>10} {:>10}"
    out.append(row.format("Corner", "Kind", "Check", "Endpoints", "Least", "Most"))
    for corner, judged, reference, _, _ in tables:
        differences = defaultdict(list)
        for key, (kind, slack, _) in judged.items():
            if key in reference:
                differences[(kind, key[1])].append(slack - reference[key][1])
        for (kind, check), values in sorted(differences.items()):
            out.append(row.format(corner, kind, check, len(values), f"{min(values):.3f}", f"{max(values):.3f}"))
    out.append("")

    # Every failing endpoint of the judged mode
    for corner, judged, _, _, _ in tables:
        failing = sorted((value[1], key[1], value[2], key[0]) for key, value in judged.items() if value[1] < 0.0)
        out.append(f"Failing endpoints in {args.mode}, {corner}: {len(failing)}")
        out.append(rule)
        for slack, check, start, endpoint in failing:
            out.append(f"{slack:8.3f}  {check:<9} {start} -> {endpoint}")
        out.append("")

    Path(args.output).write_text("\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
