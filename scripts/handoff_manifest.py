#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py
# Size and checksum of every hand-off file
# ==============================================================================

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def checkout_commit(root):
    commit = subprocess.run(["git", "-C", str(root), "rev-parse", "--short=12", "HEAD"],
                            capture_output=True, text=True, check=True).stdout.strip()

    # Files changed since the commit mark it, since they went into the views too
    changes = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return commit + ("-modified" if changes else "")


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--root", type=Path, default=Path.cwd())
    args = parser.parse_args()

    commit = checkout_commit(args.root)
    files = sorted(path for path in args.folder.rglob("*")
                   if path.is_file() and path.resolve() != args.output.resolve())
    if not files:
        print(f"handoff_manifest: no files in {args.folder}", file=sys.stderr)
        return 1

    rows = []
    for path in files:
        size = path.stat().st_size
        if size == 0:
            print(f"handoff_manifest: {path} is empty", file=sys.stderr)
            return 1
        rows.append((str(path.relative_to(args.folder)), str(size), sha256(path), commit))

    width = max(len(row[0]) for row in rows)
    lines = [f"{'File':<{width}} {'Bytes':>12}  {'SHA-256':<64}  Commit"]
    lines += [f"{name:<{width}} {size:>12}  {digest}  {commit}" for name, size, digest, commit in rows]
    args.output.write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(rows)} files at {commit} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
