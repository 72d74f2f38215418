#!/usr/bin/env python3
# Slow model with one setup arc 100 ps optimistic, and functional constraints with a late clock

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: port_timing_bad_views.py GOOD_LIBERTY BAD_LIBERTY GOOD_SDC BAD_SDC")
good_liberty, bad_liberty, good_sdc, bad_sdc = sys.argv[1:5]

# Lower the rising setup arc of in_valid against clk
text = open(good_liberty).read()
arc = re.search(r'pin\("in_valid"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\)',
                text, re.S)
if not arc or 'pin("' in arc.group(0)[5:]:
    sys.exit(f"port_timing_bad_views: no setup arc of in_valid in {good_liberty}")
value = float(arc.group(1))
text = text[:arc.start(1)] + f"{value - 0.1:.5f}" + text[arc.end(1):]
open(bad_liberty, "w").write(text)
print(f"port_timing_bad_views: in_valid setup_rising {value:.5f} -> {value - 0.1:.5f} ns in {bad_liberty}")

# Move the late clk arrival of the constraints 100 ps later
text = open(good_sdc).read()
late = re.search(r"^set clk_arrival_late ([\d.]+)$", text, re.M)
if not late:
    sys.exit(f"port_timing_bad_views: no late clk arrival in {good_sdc}")
value = float(late.group(1))
text = text[:late.start(1)] + f"{value + 0.1:.4f}" + text[late.end(1):]
open(bad_sdc, "w").write(text)
print(f"port_timing_bad_views: clk_arrival_late {value:.4f} -> {value + 0.1:.4f} ns in {bad_sdc}")
