#!/usr/bin/env python3
# deliberate test bug: the patched flag register is set by bit 0 of f
# instead of the limit compare, so the edit would load a loop register
import sys

text = open(sys.argv[1]).read()
old = "freq_limit_seen_q <= freq_limit_seen_q || freq_limit;"
if text.count(old) != 1:
    sys.exit(f"{sys.argv[1]}: the flag's set term is not found once")
open(sys.argv[2], "w").write(text.replace(old, "freq_limit_seen_q <= freq_limit_seen_q || freq[0];"))
