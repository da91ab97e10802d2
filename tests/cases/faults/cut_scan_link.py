#!/usr/bin/env python3
# deliberate test bug: the scan input of the middle flop of chain 3 is cut
# from its predecessor and left floating, so the chain is broken there
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import scan_shift

if len(sys.argv) != 3:
    sys.exit("usage: cut_scan_link.py NETLIST BAD_NETLIST")
netlist, bad_netlist = sys.argv[1:]

cells, loads = scan_shift.read_netlist(netlist)
chain = []
net = "scan_in[3]"
while True:
    reached = scan_shift.endpoints(net, cells, loads)
    if len(reached) != 1 or reached[0][0] != "flop":
        break
    chain.append(reached[0][1])
    net = cells[reached[0][1]][1]["QN"]
if len(chain) < 3:
    sys.exit(f"cut_scan_link: chain 3 of {netlist} has only {len(chain)} flops")
victim = chain[len(chain) // 2]

with open(netlist) as handle:
    text = handle.read()
start = text.find(f"\\{victim} ")
if start < 0 or text.find(f"\\{victim} ", start + 1) >= 0:
    sys.exit(f"cut_scan_link: {victim} not found exactly once")
end = text.index(";", start)
statement, count = re.subn(r"\.SI\([^()]*\)", ".SI(scan_cut)", text[start:end])
if count != 1:
    sys.exit(f"cut_scan_link: {victim} has {count} SI pins")
with open(bad_netlist, "w") as handle:
    handle.write(text[:start] + statement + text[end:])
print(f"cut_scan_link: SI of {victim}, flop {len(chain) // 2 + 1} of chain 3, left floating")
