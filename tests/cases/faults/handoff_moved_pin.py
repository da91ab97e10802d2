#!/usr/bin/env python3
# deliberate test bug: one south pin of the LEF abstract is moved one track
# pitch and a half along its edge, so the LEF no longer matches the layout
import os
import re
import sys

TOP = os.environ.get("TOP", "cpr")

PIN = "lane_data[100]"
SHIFT_UM = 0.072

if len(sys.argv) != 3:
    sys.exit("usage: handoff_moved_pin.py HANDOFF_DIR BAD_HANDOFF_DIR")
handoff, bad = sys.argv[1:]

os.makedirs(bad, exist_ok=True)
for name in os.listdir(handoff):
    target = os.path.join(bad, name)
    if os.path.lexists(target):
        os.remove(target)
    if name != f"{TOP}.lef":
        os.symlink(os.path.abspath(os.path.join(handoff, name)), target)

with open(os.path.join(handoff, f"{TOP}.lef")) as handle:
    text = handle.read()
start = text.find(f"  PIN {PIN}\n")
end = text.find(f"  END {PIN}\n", start)
if start < 0 or end < 0:
    sys.exit(f"handoff_moved_pin: no pin {PIN} in {TOP}.lef")


def shift(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
    return f"RECT  {x0 + SHIFT_UM:.3f} {y0:.3f} {x1 + SHIFT_UM:.3f} {y1:.3f} ;"


block, count = re.subn(r"RECT\s+([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", shift, text[start:end])
if count == 0:
    sys.exit(f"handoff_moved_pin: pin {PIN} has no RECT")
with open(os.path.join(bad, f"{TOP}.lef"), "w") as handle:
    handle.write(text[:start] + block + text[end:])
