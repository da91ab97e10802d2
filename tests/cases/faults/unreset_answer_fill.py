#!/usr/bin/env python3
# deliberate test bug: the answer buffer's fill count keeps no reset, so
# cfg_out_valid is unknown once reset ends
import os
import shutil
import sys

if len(sys.argv) < 3:
    sys.exit("usage: unreset_answer_fill.py FOLDER RTL_FILE...")
folder, sources = sys.argv[1], sys.argv[2:]

removed = 0
for source in sources:
    target = os.path.join(folder, source)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    if os.path.basename(source) != "cpr_config.sv":
        shutil.copyfile(source, target)
        continue
    with open(source) as handle:
        lines = handle.readlines()
    kept = [line for line in lines if line.strip() != "fill_q <= '0;"]
    removed += len(lines) - len(kept)
    with open(target, "w") as handle:
        handle.writelines(kept)

if removed != 1:
    sys.exit(f"unreset_answer_fill: {removed} reset lines of fill_q found, expected exactly one")
print(f"unreset_answer_fill: reset of fill_q removed in {folder}/rtl/cpr_config.sv")
