#!/usr/bin/env python3
# deliberate test bug: the test enable of one weight register's clock gate is
# tied low, so that register is clocked in shift only when its enable happens
# to be high, and bits shifted through it are lost
import os
import re
import sys

# instance names of the configuration's top start with its prefix (u_core. in cpr16)
GATE = os.environ.get("INSTANCE_PREFIX", "") + "g_pair[0].u_column.u_est0.u_weight_gate.u_icg"

if len(sys.argv) != 3:
    sys.exit("usage: gate_off_in_shift.py NETLIST BAD_NETLIST")
netlist, bad_netlist = sys.argv[1:]

with open(netlist) as handle:
    text = handle.read()
start = text.find(f"\\{GATE} ")
if start < 0 or text.find(f"\\{GATE} ", start + 1) >= 0:
    sys.exit(f"gate_off_in_shift: {GATE} not found exactly once")
end = text.index(";", start)
statement, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"gate_off_in_shift: {GATE} has {count} SE pins")
with open(bad_netlist, "w") as handle:
    handle.write(text[:start] + statement + text[end:])
print(f"gate_off_in_shift: SE of {GATE} tied low")
