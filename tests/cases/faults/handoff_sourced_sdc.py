#!/usr/bin/env python3
# deliberate test bug: the project's functional SDC is handed over as it is,
# so it still sources the sign-off helper and takes its budgets from a variable
import os
import sys

TOP = os.environ.get("TOP", "cpr")

if len(sys.argv) != 3:
    sys.exit("usage: handoff_sourced_sdc.py HANDOFF_DIR BAD_HANDOFF_DIR")
handoff, bad = sys.argv[1:]
project_sdc = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "constraints", "cpr_func.sdc")

os.makedirs(bad, exist_ok=True)
for name in os.listdir(handoff):
    target = os.path.join(bad, name)
    if os.path.lexists(target):
        os.remove(target)
    source = project_sdc if name == f"{TOP}_func.sdc" else os.path.join(handoff, name)
    os.symlink(os.path.abspath(source), target)
