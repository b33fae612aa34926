#!/usr/bin/env python3
"""Draw DRC windows with seeds 1, 2, ... until every listed new cell lies in a
judged window.

Each draw is a sign-off run of the DRC deck alone. Once its 150 windows are
written, the draw is kept and run to its end if a window holds a cell that no
kept draw holds, and stopped otherwise. The script then counts the windows of
the release run and of the kept draws with drc_windows.py, which fails if a
cell is still not judged.

usage: drc_draws.py CONFIG CELLS RELEASE_RUN --max-seed N --threads N
       (run with a Python that has klayout)
"""

import argparse
import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from drc_windows import clip_box, inside, read_cells  # noqa: E402

WINDOWS = 150


def covered(folder, cells):
    boxes = [box for _, box in map(clip_box, sorted((folder / "drc").glob("window*.gds")))]
    return {cell[0] for cell in cells if any(inside(cell, box) for box in boxes)}


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("config")
    parser.add_argument("cells")
    parser.add_argument("release_run")
    parser.add_argument("--max-seed", type=int, default=6)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    cells = read_cells(args.cells)
    judged = covered(Path(args.release_run), cells)
    kept = []
    for seed in range(1, args.max_seed + 1):
        missing = {cell[0] for cell in cells} - judged
        if not missing:
            break
        out = Path(f"build/drc-hold-seed{seed}")
        shutil.rmtree(out, ignore_errors=True)
        log = open(f"{out}.log", "w")
        run = subprocess.Popen(["signoff", "run", args.config, "--only", "drc", "--seed", str(seed),
                                "--out", str(out), "-j", str(args.threads)],
                               stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        while run.poll() is None and len(list((out / "drc").glob("window*.gds"))) < WINDOWS:
            time.sleep(10)
        time.sleep(10)
        if run.poll() is not None and run.returncode != 0:
            print(f"FAIL  DRC draw of seed {seed} ended with {run.returncode}, see {out}.log")
            return 1
        if len(list((out / "drc").glob("window*.gds"))) < WINDOWS:
            print(f"FAIL  DRC draw of seed {seed} wrote fewer than {WINDOWS} windows")
            return 1
        new = covered(out, cells) & missing
        if not new:
            print(f"seed {seed}: no window holds a cell still to be judged; draw stopped")
            if run.poll() is None:
                os.killpg(run.pid, signal.SIGTERM)
                run.wait()
            continue
        status = run.wait()
        print(f"seed {seed}: holds {len(new)} cells still to be judged; deck ended with {status}")
        if status != 0:
            print(f"FAIL  DRC draw of seed {seed} failed, see {out}.log")
            return 1
        judged |= new
        kept.append(str(out))
    counting = [sys.executable, str(Path(__file__).parent / "drc_windows.py"), "--cells", args.cells,
                args.release_run, *kept]
    return subprocess.run(counting).returncode


if __name__ == "__main__":
    sys.exit(main())
