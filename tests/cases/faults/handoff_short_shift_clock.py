#!/usr/bin/env python3
# deliberate test bug: the shift clock of the hand-off SDC is cut from 10 ns to
# 100 ps, so the scan paths behind the clock gates fail setup in the stand-in
# session while nothing else in the check looks at their slack
import os
import re
import sys

TOP = os.environ.get("TOP", "cpr")

PERIOD_PS = 100

if len(sys.argv) != 3:
    sys.exit("usage: handoff_short_shift_clock.py HANDOFF_DIR BAD_HANDOFF_DIR")
handoff, bad = sys.argv[1:]

os.makedirs(bad, exist_ok=True)
for name in os.listdir(handoff):
    target = os.path.join(bad, name)
    if os.path.lexists(target):
        os.remove(target)
    if name != f"{TOP}_shift.sdc":
        os.symlink(os.path.abspath(os.path.join(handoff, name)), target)

with open(os.path.join(handoff, f"{TOP}_shift.sdc")) as handle:
    text = handle.read()
text, count = re.subn(r"(create_clock -name core_clk -period )\S+", rf"\g<1>{PERIOD_PS}", text)
if count != 1:
    sys.exit(f"handoff_short_shift_clock: {count} core_clk definitions in {TOP}_shift.sdc, not one")
with open(os.path.join(bad, f"{TOP}_shift.sdc"), "w") as handle:
    handle.write(text)
