#!/usr/bin/env python3
# deliberate test bug: two read-back slots of the ECO 2 edit swap their
# address decodes, so freeze reads back in the wrong slots
import sys

lines = open(sys.argv[1]).read().splitlines()
terms = {}
for line in lines:
    words = line.split()
    if words[0] == "spare" and " slot " in line and "reads 0x06" in line and not words[3].startswith("complement"):
        terms[words[1]] = None
slots = [index for index, line in enumerate(lines)
         if line.startswith("connect ") and line.split()[1] in terms and line.split()[2] == "B"]
if len(slots) < 2:
    sys.exit(f"{sys.argv[1]}: fewer than two slot terms to swap")
first, second = slots[0], slots[1]
words_first = lines[first].split()
words_second = lines[second].split()
words_first[3], words_second[3] = words_second[3], words_first[3]
lines[first] = " ".join(words_first)
lines[second] = " ".join(words_second)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
print(f"swapped the address decodes of {words_first[1]} and {words_second[1]}")
