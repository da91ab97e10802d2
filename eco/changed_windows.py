#!/usr/bin/env python3
"""Windows of the die that hold a cell or a net wire changed by an ECO.

usage: changed_windows.py START_DEF ECO_DEF WINDOWS.txt

A cell counts when it is new or placed elsewhere, fill included, and a net
when it is new or its pins or wires differ; every point of such a net's
wires is taken at steps of 2 um. The die is split as sign-off's drc check
splits it, in windows of about 10 um counted from the lower left corner.
WINDOWS.txt gets the windows as column:row, for drc_windows.py.
"""
import math
import re
import sys

STEP_UM = 2.0


def read_def(path):
    units = None
    die = None
    cells = {}
    nets = {}
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            elif section == "NETS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    name = match.group(1)
                    nets[name] = []
                if name is not None:
                    nets[name].append(line.strip())
    if units is None or die is None or len(die) != 4:
        sys.exit(f"changed_windows: no UNITS or DIEAREA in {path}")
    return units, die, cells, nets


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    units, die, start_cells, start_nets = read_def(sys.argv[1])
    eco_units, eco_die, eco_cells, eco_nets = read_def(sys.argv[2])
    if (units, die) != (eco_units, eco_die):
        sys.exit("changed_windows: the two DEFs differ in units or die")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = math.ceil(width / 10 - 1e-9)
    rows = math.ceil(height / 10 - 1e-9)

    def window(x, y):
        column = min(columns - 1, max(0, int((x / units - die[0] / units) / (width / columns))))
        row = min(rows - 1, max(0, int((y / units - die[1] / units) / (height / rows))))
        return column, row

    windows = set()
    cells = [name for name, place in eco_cells.items() if start_cells.get(name) != place]
    for name in cells:
        _, x, y, _ = eco_cells[name]
        windows.add(window(x, y))
    nets = [name for name, text in eco_nets.items() if start_nets.get(name) != text]
    step = STEP_UM * units
    for name in nets:
        for line in eco_nets[name]:
            for route in re.finditer(r"(?:ROUTED|NEW) \S+(?: TAPER)?((?: \( [-\d*]+ [-\d*]+(?: \d+)? \))+)", line):
                previous = None
                for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", route.group(1)):
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    if previous is None:
                        windows.add(window(x, y))
                    else:
                        count = max(1, math.ceil(max(abs(x - previous[0]), abs(y - previous[1])) / step))
                        for index in range(count + 1):
                            windows.add(window(previous[0] + (x - previous[0]) * index / count,
                                               previous[1] + (y - previous[1]) * index / count))
                    previous = (x, y)
    with open(sys.argv[3], "w") as handle:
        handle.write(" ".join(f"{column}:{row}" for column, row in sorted(windows)) + "\n")
    print(f"changed_windows: {len(cells)} cells new or moved, {len(nets)} nets new or changed, "
          f"{len(windows)} of {columns * rows} windows: " + " ".join(f"{column}:{row}" for column, row in sorted(windows)))


if __name__ == "__main__":
    main()
