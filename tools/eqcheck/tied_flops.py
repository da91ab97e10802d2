#!/usr/bin/env python3
"""usage: tied_flops.py NETLIST

eqcheck does not pair a DFFASRHQNx1 whose set and clear sit on tie-high nets
with a register that has neither, so each such cell of the proof's copy is
rewritten in place as a DFFHQNx1 on the same clock, data and output. A set
or clear on any other net leaves the cell as it is."""
import re
import sys

path = sys.argv[1]
text = open(path).read()

tie_high = set(re.findall(r"^\s*TIEHI\w*\s+\S+\s*\(\s*\.H\(([^()\s]+)\)\s*\)\s*;", text, re.M))
cell = re.compile(r"^(\s*)DFFASRHQNx1_ASAP7_75t_(\w+)\s+(\S+)\s*\(([^;]*)\);", re.M)


def rewrite(match):
    indent, flavour, name, body = match.groups()
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
    if set(pins) != {"CLK", "D", "QN", "RESETN", "SETN"}:
        sys.exit(f"tied_flops: {name} has pins {sorted(pins)}")
    if pins["RESETN"].strip() not in tie_high or pins["SETN"].strip() not in tie_high:
        return match.group(0)
    print(f"eqcheck: {name} has its set and clear tied high, taken as DFFHQNx1_ASAP7_75t_{flavour}")
    return (f"{indent}DFFHQNx1_ASAP7_75t_{flavour} {name} (.CLK({pins['CLK']}),\n"
            f"{indent}    .D({pins['D']}),\n{indent}    .QN({pins['QN']}));")


open(path, "w").write(cell.sub(rewrite, text))
