#!/usr/bin/env python3
# Scan netlist with one gate replaced by its complement

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: scan_capture_bad_gate.py GOOD_NETLIST CHAINS BAD_NETLIST")
good, chains, bad = sys.argv[1:4]
text = open(good).read()
order = {}
for line in open(chains):
    number, *flops = line.split()
    order[int(number)] = flops

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
OUTPUTS = ("X", "Y", "Q", "GCLK", "L_HI", "L_LO")

# each gate and its complement on the same inputs, with the output pins
COMPLEMENT = {
    "nand2": ("and2", "Y", "X"), "and2": ("nand2", "X", "Y"),
    "nand3": ("and3", "Y", "X"), "and3": ("nand3", "X", "Y"),
    "nor2": ("or2", "Y", "X"), "or2": ("nor2", "X", "Y"),
    "nor3": ("or3", "Y", "X"), "or3": ("nor3", "X", "Y"),
    "xor2": ("xnor2", "X", "Y"), "xnor2": ("xor2", "Y", "X"),
    "a21oi": ("a21o", "Y", "X"), "a21o": ("a21oi", "X", "Y"),
}

# find every instance's pins, the driver of every net and its loads
cells = {}
pins = {}
driver = {}
loads = {}
for cell, name, body in INSTANCE.findall(text):
    name = name.strip().lstrip("\\")
    cells[name] = cell
    pins[name] = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
    for pin, net in pins[name].items():
        if pin in OUTPUTS:
            driver[net] = name
        else:
            loads.setdefault(net, []).append(name)


def complement_of(name):
    """The gate behind a flop's D through single-load buffers, if it has a complement."""
    net = pins[name].get("D")
    while net in driver and len(loads.get(net, [])) == 1:
        gate = driver[net]
        kind = re.match(r"sg13g2_(\w+?)_\d+$", cells[gate])
        if kind is None:
            return None
        if kind.group(1) in ("buf", "dlygate4sd3", "dlygate4sd1", "dlygate4sd2"):
            net = pins[gate].get("A")
            continue
        return gate if kind.group(1) in COMPLEMENT else None
    return None


# take the first suitable flop of chain 2 from its hundredth on
for flop in order[2][100:]:
    gate = complement_of(flop)
    if gate:
        break
else:
    sys.exit("scan_capture_bad_gate: no gate with a complement feeds only one flop of chain 2")

kind = re.match(r"sg13g2_(\w+?)_\d+$", cells[gate]).group(1)
other, old_pin, new_pin = COMPLEMENT[kind]
identifier = "\\" + gate + " " if re.search(r"\W", gate) else gate
match = re.search(r"(?m)^\s*" + re.escape(cells[gate]) + r"\s+" + re.escape(identifier) + r"\s*\(", text)
end = text.index(";", match.start()) + 1
instance = text[match.start():end]
instance = instance.replace(cells[gate], f"sg13g2_{other}_1", 1).replace(f".{old_pin}(", f".{new_pin}(", 1)
text = text[:match.start()] + instance + text[end:]

open(bad, "w").write(text)
print(f"scan_capture_bad_gate: {cells[gate]} {gate} is now sg13g2_{other}_1, and feeds only {flop}")
print(f"scan_capture_bad_gate: wrote {bad}")
