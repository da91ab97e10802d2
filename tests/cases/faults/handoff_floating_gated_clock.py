#!/usr/bin/env python3
# deliberate test bug: the clock pin of one register behind a clock gate is
# left unconnected in the hand-off netlist, so its scan input has no clock in
# the stand-in session either
import os
import re
import sys

TOP = os.environ.get("TOP", "cpr")

# instance names of the configuration's top start with its prefix (u_core. in cpr16)
REGISTER = "\\" + os.environ.get("INSTANCE_PREFIX", "") + "g_pair[0].u_column.u_est0.shadow_q[1]$_DFF_P_"

if len(sys.argv) != 3:
    sys.exit("usage: handoff_floating_gated_clock.py HANDOFF_DIR BAD_HANDOFF_DIR")
handoff, bad = sys.argv[1:]

os.makedirs(bad, exist_ok=True)
for name in os.listdir(handoff):
    target = os.path.join(bad, name)
    if os.path.lexists(target):
        os.remove(target)
    if name != f"{TOP}.v":
        os.symlink(os.path.abspath(os.path.join(handoff, name)), target)

with open(os.path.join(handoff, f"{TOP}.v")) as handle:
    text = handle.read()
start = text.find(f" {REGISTER} ")
end = text.find(";", start)
if start < 0:
    sys.exit(f"handoff_floating_gated_clock: no register {REGISTER} in {TOP}.v")
instance, count = re.subn(r"\.CLK\([^()]*\)", ".CLK()", text[start:end])
if count != 1:
    sys.exit(f"handoff_floating_gated_clock: {REGISTER} has {count} CLK connections, not one")
with open(os.path.join(bad, f"{TOP}.v"), "w") as handle:
    handle.write(text[:start] + instance + text[end:])
