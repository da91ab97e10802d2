#!/usr/bin/env python3
# deliberate test bug: the shift constraints are handed over without their
# output delays, so every output port is an endpoint that nothing constrains
import os
import sys

TOP = os.environ.get("TOP", "cpr")

if len(sys.argv) != 3:
    sys.exit("usage: handoff_free_shift_outputs.py HANDOFF_DIR BAD_HANDOFF_DIR")
handoff, bad = sys.argv[1:]

os.makedirs(bad, exist_ok=True)
for name in os.listdir(handoff):
    target = os.path.join(bad, name)
    if os.path.lexists(target):
        os.remove(target)
    if name != f"{TOP}_shift.sdc":
        os.symlink(os.path.abspath(os.path.join(handoff, name)), target)
        continue
    with open(os.path.join(handoff, name)) as handle:
        lines = handle.readlines()
    kept = [line for line in lines if not line.startswith("set_output_delay")]
    if len(kept) == len(lines):
        sys.exit(f"no set_output_delay in {name}")
    with open(target, "w") as handle:
        handle.writelines(kept)
