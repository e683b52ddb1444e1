#!/usr/bin/env python3
# ==============================================================================
# timing_summary.py
# Summary table of the hand-off timing reports
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^GROUP\s+(\S+)\s+(\S+)\s+(setup|hold)\s+(.+?)\s+(-|-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\d+)\s+(\d+)$")
TITLE = re.compile(r"^Timing of (\S+), mode (\S+), corner (\S+), checks (.+)$")


class ReportError(Exception):
    pass


def read_report(path):
    lines = path.read_text().splitlines()
    if not lines:
        raise ReportError(f"{path} is empty")
    title = TITLE.match(lines[0])
    if not title:
        raise ReportError(f"{path} has no title line")
    design, mode, corner, checks = title.groups()
    if lines[-1] != f"END {design} {mode} {corner}":
        raise ReportError(f"{path} does not end with its END line")

    # Summary section
    try:
        start = lines.index("Summary")
    except ValueError:
        raise ReportError(f"{path} has no summary section")
    rows = []
    for number, line in enumerate(lines[start + 3:], start + 4):
        if not line.strip():
            break
        match = ROW.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        row_mode, row_corner, check, group, worst, total, failing, endpoints = match.groups()
        if (row_mode, row_corner) != (mode, corner) or check not in checks.split():
            raise ReportError(f"{path}:{number}: row of another session")
        rows.append({
            "design": design, "mode": mode, "corner": corner, "check": check, "group": group,
            "worst": None if worst == "-" else float(worst), "total": float(total),
            "failing": int(failing), "endpoints": int(endpoints),
            "path": worst_path(lines, group, check),
        })
    if not rows:
        raise ReportError(f"{path} has no group rows")
    return rows


def worst_path(lines, group, check):
    header = f"Group {group}, {check}"
    if header not in lines:
        return None
    entry = lines[lines.index(header) + 2].split(None, 1)
    return entry[1] if len(entry) == 2 else None


def text_table(rows):
    out = []
    layout = "{:<11} {:<6} {:<16} {:<6} {:<20} {:>8} {:>9} {:>8} {:>10}"
    out.append(layout.format("Level", "Mode", "Corner", "Check", "Group", "WNS", "TNS", "Failing", "Endpoints"))
    out.append("-" * 102)
    for row in rows:
        worst = "no path" if row["worst"] is None else f"{row['worst']:.3f}"
        out.append(layout.format(row["design"], row["mode"], row["corner"], row["check"], row["group"],
                                 worst, f"{row['total']:.3f}", row["failing"], row["endpoints"]))
    return out


def rst_table(rows):
    columns = ["Level", "Mode", "Corner", "Check", "Group", "WNS (ns)", "TNS (ns)", "Failing", "Endpoints"]
    cells = []
    for row in rows:
        if row["worst"] is None:
            continue
        cells.append([row["design"], row["mode"], row["corner"], row["check"], row["group"],
                      f"{row['worst']:.3f}", f"{row['total']:.3f}", str(row["failing"]), str(row["endpoints"])])
    widths = [max(len(text) for text in [title] + [line[i] for line in cells]) for i, title in enumerate(columns)]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(title.ljust(width) for title, width in zip(columns, widths)).rstrip(), rule]
    for line in cells:
        out.append(" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    out.append(rule)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", type=Path)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--rst", type=Path)
    args = parser.parse_args()

    rows = []
    try:
        for path in args.reports:
            if not path.is_file():
                raise ReportError(f"missing report {path}")
            rows.extend(read_report(path))
    except ReportError as error:
        print(f"timing_summary: {error}", file=sys.stderr)
        return 1

    failing = [row for row in rows if row["failing"] > 0]
    lines = text_table(rows)
    lines.append("")
    lines.append("Worst path of each group")
    lines.append("-" * 102)
    for row in rows:
        if row["path"]:
            lines.append(f"{row['design']:<11} {row['mode']:<6} {row['corner']:<16} {row['check']:<6} "
                         f"{row['group']:<20} {row['worst']:8.3f}  {row['path']}")
    lines.append("")
    lines.append(f"{len(args.reports)} reports, {len(rows)} rows, {len(failing)} with failing endpoints")
    args.output.write_text("\n".join(lines) + "\n")
    if args.rst:
        args.rst.write_text("\n".join(rst_table(rows)) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
