#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: drop_register.py NETLIST REGISTER OUT")
text = open(sys.argv[1]).read()
cut, count = re.subn(r"\n\s*\S+ \\" + re.escape(sys.argv[2]) + r"\s+\(.*?\);", "", text, count=1, flags=re.S)
if count != 1:
    sys.exit(f"drop register: no register {sys.argv[2]} in {sys.argv[1]}")
open(sys.argv[3], "w").write(cut)
