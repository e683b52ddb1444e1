#!/usr/bin/env python3
# ==============================================================================
# sram_access.py
# SRAM access table and allowance check from the bench log
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

# Every port of the ten macros, by instance below the chip
LANE_PORTS = [("u_backlog_ram", "A"), ("u_backlog_ram", "B"),
              ("u_credit_ram", "A"), ("u_credit_ram", "B"),
              ("u_rate_ram", "A")]
PORTS = [("u_desc_fmt.u_desc_ram", "A"), ("u_desc_fmt.u_desc_ram", "B"),
         ("u_desc_fmt.u_history_ram0", "A"), ("u_desc_fmt.u_history_ram1", "A"),
         ("u_tile_conv.u_profile_ram", "A")] \
    + [("%s.%s" % (lane, macro), port) for lane in ("u_lane0", "u_lane1") for macro, port in LANE_PORTS]

FIELDS = ["cycles", "men", "writes", "reads", "used", "unused", "idle_men", "idle_wen", "idle_ren", "errors"]
WORD_FIELDS = ["writes", "overwritten", "unchanged", "errors"]

# A copy of a profile that a register or a read in flight already holds
NEVER_ALLOWED = {"duplicate"}

WORD = r"(\S+)"
SUMMARY = re.compile(r"^SRAM-ACCESS scope=%s macro=%s port=([AB]) " % (WORD, WORD)
                     + " ".join(r"%s=(\d+)" % field for field in FIELDS) + r"$")
UNUSED = re.compile(r"^SRAM-ACCESS-UNUSED scope=%s macro=%s port=([AB]) count=(\d+) category=(.+)$" % (WORD, WORD))
IDLE = re.compile(r"^SRAM-ACCESS-IDLE scope=%s macro=%s port=([AB]) pin=(MEN|WEN|REN) count=(\d+) category=(.+)$" % (WORD, WORD))
WORDS = re.compile(r"^SRAM-ACCESS-WORDS scope=%s macro=%s " % (WORD, WORD)
                   + " ".join(r"%s=(\d+)" % field for field in WORD_FIELDS) + r"$")


def fail(text):
    sys.exit("sram-access: " + text)


def instance(scope, macro, depth=2):
    # mac_chip_tb.dut.<owner>.u_sram_access.<port counter>, or
    # mac_chip_tb.dut.<owner>.<word counter>
    parts = scope.split(".")
    if len(parts) < 2 + depth or parts[1] != "dut":
        fail("unexpected scope %s" % scope)
    return ".".join(parts[2:-depth] + [macro])


# ------------------------------------------------------------------------------
# Log
# ------------------------------------------------------------------------------

def read_log(path):
    counts = {}
    words = {}
    details = []
    errors = []
    passed = False
    for line in Path(path).read_text(errors="replace").splitlines():
        if line.strip() == "BENCH PASS":
            passed = True
        if line.startswith("SRAM-ACCESS-ERROR"):
            errors.append(line)
            continue
        if not line.startswith("SRAM-ACCESS"):
            continue
        match = SUMMARY.match(line)
        if match:
            key = (instance(match.group(1), match.group(2)), match.group(3))
            if key in counts:
                fail("%s port %s reported twice" % key)
            counts[key] = dict(zip(FIELDS, (int(value) for value in match.groups()[3:])))
            continue
        match = WORDS.match(line)
        if match:
            macro = instance(match.group(1), match.group(2), depth=1)
            if macro in words:
                fail("%s word count reported twice" % macro)
            words[macro] = dict(zip(WORD_FIELDS, (int(value) for value in match.groups()[2:])))
            continue
        match = UNUSED.match(line)
        if match:
            key = (instance(match.group(1), match.group(2)), match.group(3))
            details.append((key, "unused", "", match.group(5), int(match.group(4))))
            continue
        match = IDLE.match(line)
        if match:
            key = (instance(match.group(1), match.group(2)), match.group(3))
            details.append((key, "idle", match.group(4), match.group(6), int(match.group(5))))
            continue
        fail("unparsed line: %s" % line)
    if not passed:
        fail("the bench did not pass (no BENCH PASS in %s)" % path)
    for line in errors[:5]:
        print(line)
    if errors:
        fail("%d monitor errors" % len(errors))
    missing = [key for key in PORTS if key not in counts]
    if missing:
        fail("no count for %s" % ", ".join("%s port %s" % key for key in missing))
    extra = [key for key in counts if key not in PORTS]
    if extra:
        fail("unknown port %s" % ", ".join("%s port %s" % key for key in extra))
    macros = list(dict.fromkeys(macro for macro, _ in PORTS))
    missing = [macro for macro in macros if macro not in words]
    if missing:
        fail("no word count for %s" % ", ".join(missing))
    extra = [macro for macro in words if macro not in macros]
    if extra:
        fail("unknown macro %s" % ", ".join(extra))
    for macro, values in words.items():
        if values["errors"]:
            fail("%s: %d word count errors" % (macro, values["errors"]))
        writes = sum(counts[key]["writes"] for key in PORTS if key[0] == macro)
        if values["writes"] != writes:
            fail("%s: %d writes in the word count against %d at the ports" % (macro, values["writes"], writes))
    for key, _, _, _, _ in details:
        if key not in counts:
            fail("detail for %s port %s without its count" % key)
    for key, values in counts.items():
        if values["cycles"] == 0:
            fail("%s port %s counted no cycle" % key)
        if values["errors"]:
            fail("%s port %s: %d monitor errors" % (key[0], key[1], values["errors"]))
    return counts, words, details


def read_allowance(path):
    allowed = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = [field.strip() for field in text.split("|")]
        if len(fields) != 5 or not all(fields) or fields[2] not in ("unused", "MEN", "WEN", "REN"):
            fail("%s:%d: expected 'macro | port | unused, MEN, WEN or REN | category | reason'" % (path, number))
        if fields[3] in NEVER_ALLOWED:
            fail("%s:%d: %s reads are never allowed" % (path, number, fields[3]))
        allowed[tuple(fields[:4])] = fields[4]
    return allowed


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def macro_rows(counts, words):
    rows = []
    for macro in dict.fromkeys(macro for macro, _ in PORTS):
        ports = [counts[key] for key in PORTS if key[0] == macro]
        both = len(ports) == 2
        total = {field: sum(port[field] for port in ports) for field in FIELDS}
        rows.append([macro, total["cycles"] // len(ports),
                     ports[0]["men"], ports[1]["men"] if both else "-",
                     total["writes"], total["reads"], total["used"], total["unused"],
                     total["idle_men"], total["idle_wen"], total["idle_ren"],
                     words[macro]["overwritten"], words[macro]["unchanged"]])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", required=True)
    parser.add_argument("--allow", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    status = Path(args.status).read_text().strip()
    if status != "0":
        fail("the simulator exited with %s" % status)
    counts, words, details = read_log(args.log)
    allowed = read_allowance(args.allow)

    header = ["Macro", "Cycles", "MEN A", "MEN B", "Writes", "Reads", "Used", "Unused",
              "Idle MEN", "Idle WEN", "Idle REN", "Overwritten", "Unchanged"]
    detail_rows = sorted([key[0], key[1], "idle %s" % pin if pin else "unused read", category, count]
                         for key, _, pin, category, count in details)
    text = rst_table(header, macro_rows(counts, words)) + "\n"
    if detail_rows:
        text += "\n" + rst_table(["Macro", "Port", "Count of", "Category", "Count"], detail_rows) + "\n"
    Path(args.table).write_text(text)
    print(text, end="")

    # Every unused read and idle enable needs an entry in the allowance list.
    # Overwritten and unchanged writes are shown and not judged.
    faults = []
    for key, kind, pin, category, count in details:
        entry = (key[0], key[1], pin if kind == "idle" else "unused", category)
        if count and entry not in allowed:
            faults.append("%s port %s: %d %s (%s)" % (key[0], key[1], count,
                          "unused reads" if kind == "unused" else "idle %s" % pin, category))
    for fault in faults:
        print("sram-access: " + fault, file=sys.stderr)
    if faults:
        fail("%d counts beyond the allowance list %s" % (len(faults), args.allow))
    print("sram-access: every unused read and idle enable is allowed by %s" % args.allow)


if __name__ == "__main__":
    main()
