#!/usr/bin/env python3
# Abstract with a write port pin on the wrong edge, TopMetal2 obstructed and TopMetal1 open

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: lef_moved_pin.py GOOD_LEF BAD_LEF")
good, bad = sys.argv[1:3]
text = open(good).read()

# Move wr_valid from the east edge to the west edge at the same height
pin = re.search(r"(  PIN wr_valid\n.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", text, re.S)
if not pin:
    sys.exit(f"lef_moved_pin: no wr_valid pin in {good}")
x0, y0, x1, y1 = (float(value) for value in pin.groups()[1:])
moved = f"{pin.group(1)}0 {y0:g} {x1 - x0:g} {y1:g}"
text = text[:pin.start()] + moved + text[pin.end():]
print(f"lef_moved_pin: wr_valid moved from x {x0:g} to x 0")

# Block TopMetal2 over the whole macro
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
obstruction = re.search(r"\n  OBS\n", text)
if not size or not obstruction:
    sys.exit(f"lef_moved_pin: no SIZE or OBS in {good}")
text = (text[:obstruction.end()] + f"    LAYER TopMetal2 ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
        + text[obstruction.end():])
print("lef_moved_pin: TopMetal2 obstructed over the macro")

# Open TopMetal1 between the supply stripes
text, count = re.subn(r"    LAYER TopMetal1 ;\n(     RECT  [^\n]*\n)+", "", text)
if count != 1:
    sys.exit(f"lef_moved_pin: no TopMetal1 obstruction in {good}")
print("lef_moved_pin: TopMetal1 obstruction removed")

open(bad, "w").write(text)
print(f"lef_moved_pin: wrote {bad}")
