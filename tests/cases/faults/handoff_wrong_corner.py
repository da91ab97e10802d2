#!/usr/bin/env python3
# deliberate test bug: the SS timing model is handed over as the FF view,
# renamed so that only its timing gives it away
import os
import sys

TOP = os.environ.get("TOP", "cpr")

if len(sys.argv) != 3:
    sys.exit("usage: handoff_wrong_corner.py HANDOFF_DIR BAD_HANDOFF_DIR")
handoff, bad = sys.argv[1:]

os.makedirs(bad, exist_ok=True)
for name in os.listdir(handoff):
    target = os.path.join(bad, name)
    if os.path.lexists(target):
        os.remove(target)
    if name != f"{TOP}_ff.lib":
        os.symlink(os.path.abspath(os.path.join(handoff, name)), target)

with open(os.path.join(handoff, f"{TOP}_ss.lib")) as handle:
    text = handle.read()
if f"library ({TOP}_ss)" not in text:
    sys.exit(f"handoff_wrong_corner: {TOP}_ss.lib has no library ({TOP}_ss)")
with open(os.path.join(bad, f"{TOP}_ff.lib"), "w") as handle:
    handle.write(text.replace(f"library ({TOP}_ss)", f"library ({TOP}_ff)", 1))
