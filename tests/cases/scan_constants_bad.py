#!/usr/bin/env python3
# Constant list with a flop left out and a toggling flop added

import sys

if len(sys.argv) != 4:
    sys.exit("usage: scan_constants_bad.py CONSTANTS CHAINS BAD_CONSTANTS")
constants, chains, bad = sys.argv[1:4]
lines = open(constants).read().splitlines()
listed = [line for line in lines if line and not line.startswith(("#", "reason:"))]
if not listed:
    sys.exit(f"scan_constants_bad: {constants} lists no flop to leave out")

# Leave out the first listed flop
lines.remove(listed[0])
print(f"scan_constants_bad: left out {listed[0]}")

# List the first flop of chain 0, which captures both values
first = open(chains).readline().split()[1]
lines += ["", "reason: not a constant, listed to test the check", first]
print(f"scan_constants_bad: added {first}")

open(bad, "w").write("\n".join(lines) + "\n")
print(f"scan_constants_bad: wrote {bad}")
