#!/usr/bin/env python3
# ==============================================================================
# four_state.py
# Cell models and file list of the four-state bench
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

from shift_sim import cell_model, read_liberty

# Kit cells at the start of a line, after an optional attribute
INSTANCE = re.compile(r"^\s*(?:\(\*.*?\*\)\s*)?((?:sg13g2|RM_IHPSG13)_\w+)\s+[\\\w]", re.M)


# ------------------------------------------------------------------------------
# Kit cells
# ------------------------------------------------------------------------------

def used_cells(paths):
    cells = set()
    for path in paths:
        text = re.sub(r"//.*", "", Path(path).read_text())
        cells.update(INSTANCE.findall(text))
    return cells


def memory_files(names, folder):
    # Each macro's model and the files that define the modules it
    # instantiates, from the kit's folder
    folder = Path(folder)
    sources = {path: path.read_text() for path in sorted(folder.glob("*.v"))}
    files = []
    for name in sorted(names):
        model = folder / (name + ".v")
        if model not in sources:
            sys.exit("four_state: no model %s" % model)
        files.append(model)
        inner = set(re.findall(r"^\s*(\w+)\s*#\s*\(", sources[model], re.M))
        for module in sorted(inner):
            defining = [path for path, text in sources.items()
                        if re.search(r"^\s*module\s+%s\b" % module, text, re.M)]
            if len(defining) != 1:
                sys.exit("four_state: %d files define %s" % (len(defining), module))
            if defining[0] not in files:
                files.append(defining[0])
    return files


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--memory-models", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = used_cells(args.design)
    memories = {name for name in used if name.startswith("RM_IHPSG13_")}
    wanted = used - memories
    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path, wanted - set(cells)))
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit("four_state: no Liberty for %s" % ", ".join(missing))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "cells.v").write_text("`timescale 1ns/10ps\n\n" + "\n".join(
        cell_model(name, cells[name]) for name in sorted(cells)))
    files = [out / "cells.v"] + memory_files(memories, args.memory_models) \
        + [Path(path) for path in args.design] + [Path(args.bench)]
    (out / "files.f").write_text("".join("%s\n" % path.resolve() for path in files))
    print("four_state: %d cell models, %d memory models, %d design files"
          % (len(cells), len(memories), len(args.design)))


if __name__ == "__main__":
    main()
