#!/usr/bin/env python3
"""Which of the die's 10 um windows a set of sign-off drc runs reached.

Usage: drc_windows.py FINAL_DEF CSV SEED=DRC_FOLDER...   (JOBS=N processes, default 4;
       NEEDED=FILE, windows as column:row, in place of the whole die)

Sign-off's drc check cuts a sample of the die's windows into files
window<N>.gds in its drc folder. Each file holds every shape near its window
whole, so the window is found as the one that holds the median of the
shapes' centres. The die is split as the check splits it: ceil(width / 10)
columns and ceil(height / 10) rows of equal size, counted from the lower left
corner. Each run's report.json must show its drc check passed.

Writes CSV (one row a run: seed, windows cut, new windows, windows so far,
the drc check's status and markers, and the windows as column:row), prints
the same, and exits 1 when a run can't be read, a run did not pass, or a
needed window (every window of the die, or those that NEEDED lists) was
reached by no run.
"""
import csv
import json
import math
import multiprocessing
import os
import re
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10


def die_of(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(numbers) != 4:
                    break
                x0, y0, x1, y1 = (value / units for value in numbers)
                return x0, y0, x1, y1
    sys.exit(f"drc_windows: no UNITS and DIEAREA read from {def_path}")


def window_of(path, die, columns, rows):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    xs, ys = [], []
    for layer in layout.layer_indexes():
        shapes = tops[0].begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            xs.append(box.center().x)
            ys.append(box.center().y)
            shapes.next()
    if not xs:
        raise ValueError(f"{path} holds no shape")
    x0, y0, x1, y1 = die
    x, y = statistics.median(xs), statistics.median(ys)
    column = min(columns - 1, max(0, int((x - x0) / ((x1 - x0) / columns))))
    row = min(rows - 1, max(0, int((y - y0) / ((y1 - y0) / rows))))
    return column, row


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.split("\n\n")[1])
    def_path, csv_path, runs = sys.argv[1], sys.argv[2], sys.argv[3:]
    die = die_of(def_path)
    columns = math.ceil((die[2] - die[0]) / WINDOW_UM - 1e-9)
    rows = math.ceil((die[3] - die[1]) / WINDOW_UM - 1e-9)
    every = {(column, row) for column in range(columns) for row in range(rows)}
    print(f"drc_windows: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {columns} x {rows} = {len(every)} windows")
    if os.environ.get("NEEDED"):
        with open(os.environ["NEEDED"]) as handle:
            words = handle.read().split()
        needed = set()
        for word in words:
            match = re.fullmatch(r"(\d+):(\d+)", word)
            if not match or (int(match.group(1)), int(match.group(2))) not in every:
                sys.exit(f"drc_windows: {os.environ['NEEDED']}: '{word}' is no window of the die")
            needed.add((int(match.group(1)), int(match.group(2))))
        if not needed:
            sys.exit(f"drc_windows: {os.environ['NEEDED']} lists no window")
        print(f"drc_windows: {len(needed)} windows needed, from {os.environ['NEEDED']}")
    else:
        needed = every

    failed = 0
    reached = set()
    table = []
    for run in runs:
        seed, _, folder = run.partition("=")
        folder = folder.rstrip("/")
        files = sorted(name for name in os.listdir(os.path.join(folder, "drc")) if re.fullmatch(r"window\d+\.gds", name)) \
            if os.path.isdir(os.path.join(folder, "drc")) else []
        verdict = ""
        try:
            with open(os.path.join(folder, "report.json")) as handle:
                drc = json.load(handle)["checks"]["drc"]
            verdict = f"{drc['status']}, {drc['figures']['drc_violations']['value']} markers"
        except (OSError, KeyError, TypeError, ValueError) as error:
            verdict = f"unread report.json ({error})"
        if not files:
            print(f"FAIL  {seed}: no window files in {folder}/drc")
            failed += 1
            continue
        if verdict != "pass, 0 markers":
            print(f"FAIL  {seed}: drc in {folder}/report.json: {verdict}")
            failed += 1
        try:
            with multiprocessing.Pool(int(os.environ.get("JOBS", "4"))) as pool:
                windows = set(pool.starmap(window_of, [(os.path.join(folder, "drc", name), die, columns, rows) for name in files]))
        except (ValueError, OSError) as error:
            print(f"FAIL  {seed}: {error}")
            failed += 1
            continue
        if len(windows) != len(files):
            print(f"FAIL  {seed}: {len(files)} window files fall in {len(windows)} windows")
            failed += 1
        new = windows - reached
        reached |= windows
        table.append([seed, len(windows), len(new), len(reached), verdict,
                      " ".join(f"{column}:{row}" for column, row in sorted(windows))])
        print(f"{seed}: {len(windows)} windows, {len(new)} new, {len(reached)} so far; {verdict}")

    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        handle.write(f"# written by scripts/drc_windows.py from {len(runs)} drc runs on {os.path.basename(def_path)}; "
                     f"windows as column:row of {columns} x {rows}, from the lower left\n")
        writer.writerow(["seed", "windows", "new", "so_far", "drc", "reached"])
        writer.writerows(table)

    missing = sorted(needed - reached)
    if missing:
        print(f"FAIL  coverage: {len(missing)} of {len(needed)} needed windows reached by no run: "
              + " ".join(f"{column}:{row}" for column, row in missing))
        failed += 1
    else:
        print(f"PASS  coverage: all {len(needed)} needed windows reached")
    print(f"drc_windows: {len(table)} runs read, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
