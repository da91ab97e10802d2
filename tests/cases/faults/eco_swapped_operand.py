#!/usr/bin/env python3
# deliberate test bug: two answer slots of the ECO edit swap their slot
# decodes, so the patched netlist reports status in the wrong slots
import sys

lines = open(sys.argv[1]).read().splitlines()
masters = {}
for line in lines:
    words = line.split()
    if words[0] == "cell":
        masters[words[1]] = words[2]
slots = [index for index, line in enumerate(lines)
         if line.startswith("connect ") and line.split()[2] == "A1" and masters.get(line.split()[1], "").startswith("AO31")]
if len(slots) < 2:
    sys.exit(f"{sys.argv[1]}: fewer than two AO31 slot terms to swap")
first, second = slots[0], slots[1]
words_first = lines[first].split()
words_second = lines[second].split()
words_first[3], words_second[3] = words_second[3], words_first[3]
lines[first] = " ".join(words_first)
lines[second] = " ".join(words_second)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
print(f"swapped the slot decodes of {words_first[1]} and {words_second[1]}")
