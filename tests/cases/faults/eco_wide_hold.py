#!/usr/bin/env python3
# deliberate test bug: the functional constraints ask for 10 ps more hold
# uncertainty, so hold at FF falls under the margin kept for the parent
import sys

text = open(sys.argv[1]).read()
old = "set_clock_uncertainty -hold 10 [get_clocks core_clk]"
if text.count(old) != 1:
    sys.exit(f"{sys.argv[1]}: the hold uncertainty is not found once")
open(sys.argv[2], "w").write(text.replace(old, "set_clock_uncertainty -hold 20 [get_clocks core_clk]"))
