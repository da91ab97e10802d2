#!/usr/bin/env python3
# deliberate test bug: the SS timing model is handed over as the FF view,
# renamed so that only its timing gives it away
import os
import sys

if len(sys.argv) != 3:
    sys.exit("usage: handoff_wrong_corner.py HANDOFF_DIR BAD_HANDOFF_DIR")
handoff, bad = sys.argv[1:]

os.makedirs(bad, exist_ok=True)
for name in os.listdir(handoff):
    target = os.path.join(bad, name)
    if os.path.lexists(target):
        os.remove(target)
    if name != "cpr_ff.lib":
        os.symlink(os.path.abspath(os.path.join(handoff, name)), target)

with open(os.path.join(handoff, "cpr_ss.lib")) as handle:
    text = handle.read()
if "library (cpr_ss)" not in text:
    sys.exit("handoff_wrong_corner: cpr_ss.lib has no library (cpr_ss)")
with open(os.path.join(bad, "cpr_ff.lib"), "w") as handle:
    handle.write(text.replace("library (cpr_ss)", "library (cpr_ff)", 1))
