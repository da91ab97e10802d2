#!/usr/bin/env python3
# deliberate test bug: the flow settings ask for a reach of 20 um, which
# release 1.4's array does not give, so the mapping must be refused
import sys

text = open(sys.argv[1]).read()
old = "set spare_reach 25.0"
if text.count(old) != 1:
    sys.exit(f"{sys.argv[1]}: the spare reach is not found once")
open(sys.argv[2], "w").write(text.replace(old, "set spare_reach 20.0"))
