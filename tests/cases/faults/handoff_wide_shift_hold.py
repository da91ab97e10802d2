#!/usr/bin/env python3
# deliberate test bug: the hold uncertainty of the hand-off shift SDC is raised
# from 10 ps to 100 ps, more than the hold slack of the scan paths behind the
# clock gates, so they fail hold in the stand-in session
import os
import re
import sys

TOP = os.environ.get("TOP", "cpr")

HOLD_PS = 100

if len(sys.argv) != 3:
    sys.exit("usage: handoff_wide_shift_hold.py HANDOFF_DIR BAD_HANDOFF_DIR")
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
text, count = re.subn(r"(set_clock_uncertainty -hold )\S+", rf"\g<1>{HOLD_PS}", text)
if count != 1:
    sys.exit(f"handoff_wide_shift_hold: {count} hold uncertainties in {TOP}_shift.sdc, not one")
with open(os.path.join(bad, f"{TOP}_shift.sdc"), "w") as handle:
    handle.write(text)
