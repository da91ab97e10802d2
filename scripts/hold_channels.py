#!/usr/bin/env python3
"""usage: hold_channels.py DEF [SRAM_MASTER]"""
import re
import sys

HALO_UM = 1.08
# the register file's outline in um
SRAM_SIZE_UM = (8.36, 33.6)


def read_def(path, sram_master):
    units = None
    srams = []
    holds = []
    widths = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                continue
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if not found:
                continue
            name, master, x, y = found.group(1), found.group(2), int(found.group(3)), int(found.group(4))
            if master == sram_master:
                srams.append((x / units, y / units))
            elif re.match(r"hold\d+$", name):
                holds.append((x / units, y / units))
    if units is None or not srams:
        sys.exit(f"{path}: no units or no {sram_master}")
    return srams, holds


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    sram_master = sys.argv[2] if len(sys.argv) == 3 else "fakeregfile_128x64"
    srams, holds = read_def(sys.argv[1], sram_master)

    # couples from west to east, each as the x span of its two macros with halos
    srams.sort()
    width, height = SRAM_SIZE_UM
    couples = []
    for west, east in zip(srams[0::2], srams[1::2]):
        couples.append((west[0] - HALO_UM, east[0] + width + HALO_UM))
    band_top = max(y for _, y in srams) + height + HALO_UM

    # channels: the west end, between each couple and the next, the east end
    edges = [float("-inf")]
    for x0, x1 in couples:
        edges += [x0, x1]
    edges.append(float("inf"))
    names = ["west end"] + [f"couples {q} and {q + 1}" for q in range(len(couples) - 1)] + ["east end"]
    counts = dict.fromkeys(names, 0)
    beside = 0
    elsewhere = 0
    for x, y in holds:
        if y > band_top:
            elsewhere += 1
            continue
        for index, name in enumerate(names):
            if edges[2 * index] <= x < edges[2 * index + 1]:
                counts[name] += 1
                break
        else:
            beside += 1
    for name in names:
        print(f"hold_buffers {name}: {counts[name]}")
    print(f"hold_buffers under the couples, in the lane band: {beside}")
    print(f"hold_buffers north of the SRAM row (y > {band_top:.2f} um): {elsewhere}")
    print(f"hold_buffers total: {len(holds)}")


if __name__ == "__main__":
    main()
