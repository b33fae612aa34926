#!/usr/bin/env python3
"""Write the list of the hand-off views with their sizes, SHA-256 sums and the
commit they were built from, and fail if a view is missing or empty.

usage: handoff_list.py FOLDER VIEW... [--written PATTERN...]

Files that the rebuild itself writes into the checkout (the generated crossing
table, the recorded figures, the pictures) are named with --written and do
not count as changes.
"""

import fnmatch

import hashlib
import subprocess
import sys
from pathlib import Path

LIST_NAME = "nls_views.txt"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def commit(written):
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True, check=True).stdout.splitlines()
    changed = [line for line in status if not any(fnmatch.fnmatch(line[3:], pattern) for pattern in written)]
    return head, "\n".join(changed)


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    folder = Path(sys.argv[1])
    views = sys.argv[2:]
    written = []
    if "--written" in views:
        at = views.index("--written")
        views, written = views[:at], views[at + 1:]
    missing = [name for name in views if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    if missing:
        for name in missing:
            print(f"FAIL  hand-off view {name} is missing or empty in {folder}")
        return 1
    head, changed = commit(written)
    lines = [f"# hand-off views of nls_top, written by scripts/handoff_list.py",
             f"commit {head}" + (" with uncommitted changes to tracked files" if changed else ""),
             ""]
    width = max(len(name) for name in views)
    for name in views:
        path = folder / name
        lines.append(f"{name:<{width}}  {path.stat().st_size:>12}  {digest(path)}")
    (folder / LIST_NAME).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if changed:
        print(f"FAIL  the views come from a checkout with changes to tracked files:\n{changed}")
        return 1
    print(f"PASS  {len(views)} hand-off views listed in {folder / LIST_NAME}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
