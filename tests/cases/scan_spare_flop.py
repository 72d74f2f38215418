#!/usr/bin/env python3
# Scan netlist with a chain flop named as a spare

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: scan_spare_flop.py GOOD_NETLIST CHAINS BAD_NETLIST")
good, chains, bad = sys.argv[1:4]
text = open(good).read()
order = {}
for line in open(chains):
    number, *flops = line.split()
    order[int(number)] = flops

# Give the tenth flop of chain 7 a spare cell's name, so a spare sits on a chain
name = order[7][9]
identifier = "\\" + name + " " if re.search(r"\W", name) else name
match = re.search(r"(?m)^(\s*\w+\s+)" + re.escape(identifier) + r"(\s*\()", text)
if not match:
    sys.exit(f"scan_spare_flop: {name} not found in {good}")
text = text[:match.start()] + match.group(1) + "spare_99_sdfrbpq_1_0" + match.group(2) + text[match.end():]
open(bad, "w").write(text)
print(f"scan_spare_flop: {name} renamed spare_99_sdfrbpq_1_0, on chain 7")
