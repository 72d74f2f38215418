# Placed cells by unit, for openroad -python

import argparse
import os
import re
import sys

from openroad import Design, Tech

# Units in legend order, with the hierarchy prefixes of their registers
UNITS = [
    ("input", "input", "#1f77b4", ["u_in_stage"]),
    ("col_store", "column store", "#ff7f0e", ["u_col_store"]),
    ("hfilt", "horizontal lanes", "#2ca02c", ["u_hfilt"]),
    ("vfilt", "vertical lanes", "#d62728", ["u_vfilt"]),
    ("tracker", "tracker", "#9467bd", ["u_tracker"]),
    ("banks", "banks", "#8c564b", ["u_banks"]),
    ("writer", "writer", "#e377c2", ["u_writer"]),
    ("apb", "APB", "#17becf", ["u_apb_regs", "u_cfg_sync"]),
]
NEUTRAL = ("neutral", "buffers, ties, resets", "#c0c0c0")
SPARE = ("spare", "spare cells", "#000000")
FILL = re.compile(r"sg13g2_(fill|decap)_")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
SYNTHESIS_NAME = re.compile(r"_\d+_$")

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--after-clock-step", action="store_true", help="the clock step has removed the fences")
args = parser.parse_args()

if not os.path.isfile(args.odb):
    sys.exit(f"units: FAIL, no database {args.odb}")
tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
print(f"units: read {args.odb}")

# Map hierarchy prefixes to units
unit_of_prefix = {}
for key, _, _, prefixes in UNITS:
    for prefix in prefixes:
        unit_of_prefix[prefix] = key


def prefix_unit(name):
    return unit_of_prefix.get(name.split(".", 1)[0], "neutral")


# Number the registers, clock gates and macros, which stop the walk
insts = [inst for inst in block.getInsts() if not FILL.match(inst.getMaster().getName())]
register_bit = {}
unit_masks = {key: 0 for key, _, _, _ in UNITS}
unit_masks["neutral"] = 0
for inst in insts:
    master = inst.getMaster()
    if master.isSequential() or master.isBlock():
        bit = 1 << len(register_bit)
        register_bit[inst.getId()] = bit
        unit_masks[prefix_unit(inst.getName())] |= bit
named = len(register_bit) - unit_masks["neutral"].bit_count()
print(f"units: {len(insts)} cells, {len(register_bit)} registers, {named} of them in a unit")
if named == 0:
    sys.exit("units: FAIL, no register carries a unit name")


# List the cells that read a cell's outputs
def fanout(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial() or not iterm.isOutputSignal():
            continue
        for sink in net.getITerms():
            if sink.isInputSignal():
                yield sink.getInst()


# Collect the first registers after every other cell, as a bit mask
# The walk keeps its own stack, since cones can be deeper than the Python recursion limit.
reached = {}
for start in insts:
    if start.getId() in register_bit or start.getId() in reached:
        continue
    stack = [(start, list(fanout(start)), 0)]
    reached[start.getId()] = 0
    while stack:
        inst, sinks, mask = stack.pop()
        descended = False
        while sinks:
            sink = sinks.pop()
            sink_id = sink.getId()
            if sink_id in register_bit:
                mask |= register_bit[sink_id]
            elif sink_id in reached:
                mask |= reached[sink_id]
            else:
                reached[sink_id] = 0
                stack.append((inst, sinks, mask))
                stack.append((sink, list(fanout(sink)), 0))
                descended = True
                break
        if descended:
            continue
        reached[inst.getId()] = mask
        if stack:
            parent, parent_sinks, parent_mask = stack.pop()
            stack.append((parent, parent_sinks, parent_mask | mask))


# Give each cell its unit by the majority of the registers it feeds
def walk_unit(inst):
    mask = reached[inst.getId()]
    counts = [((mask & unit_masks[key]).bit_count(), key) for key, _, _, _ in UNITS]
    count, key = max(counts, key=lambda item: item[0])
    return key if count > 0 else "neutral"


# Write the table for the picture
# Ties and the buffers that the flow inserted stay neutral, so that only the synthesized logic takes a unit colour.
totals = {}
with open(args.out, "w") as table:
    die = block.getDieArea()
    table.write(f"dbu {block.getDbUnitsPerMicron()}\n")
    table.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    for key, label, color in [unit[:3] for unit in UNITS] + [NEUTRAL, SPARE]:
        table.write(f"class {key} {color} {label}\n")
    for inst in insts:
        master = inst.getMaster()
        name = inst.getName()
        if name.startswith("spare_"):
            unit = "spare"
        elif inst.getId() in register_bit:
            unit = prefix_unit(name)
        elif TIE.match(master.getName()) or not SYNTHESIS_NAME.match(name):
            unit = "neutral"
        else:
            unit = walk_unit(inst)
        totals[unit] = totals.get(unit, 0) + 1
        box = inst.getBBox()
        kind = "macro" if master.isBlock() else "cell"
        table.write(f"{kind} {unit} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")

    # Outline the channel fences
    fences = 0
    for region in block.getRegions():
        if not region.getName().startswith("drw_channel"):
            continue
        for box in region.getBoundaries():
            table.write(f"fence {region.getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
            fences += 1

for key, label, _ in [unit[:3] for unit in UNITS] + [NEUTRAL, SPARE]:
    print(f"units: {label:24s} {totals.get(key, 0):6d} cells")
print(f"units: {fences} channel fences")
if fences == 0 and not args.after_clock_step:
    sys.exit("units: FAIL, the database has no region named drw_channel")
print(f"units: wrote {args.out}")
