# Power by group, unit and clock, for openroad -python

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

from openroad import Design, Tech

CLOCKS = ["clk", "apb_pclk"]
CLOCK_BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
CLOCK_GATE = "sg13g2_slgcp_1"
FILL = re.compile(r"sg13g2_(fill|decap)_")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
GROUPS = [("clock", "clock network", "clock_power_mw"), ("sequential", "sequential", "sequential_power_mw"),
          ("combinational", "combinational", "combinational_power_mw"), ("sram", "SRAM", "macro_power_mw")]
UNITS = [("input stage", ["u_in_stage"]), ("column store", ["u_col_store"]), ("horizontal lanes", ["u_hfilt"]),
         ("vertical lanes", ["u_vfilt"]), ("tracker", ["u_tracker"]), ("banks", ["u_banks"]), ("writer", ["u_writer"]),
         ("APB and configuration", ["u_apb_regs", "u_cfg_sync", "u_apb_reset"])]
TOLERANCE_MW = 0.01

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="folder written by signoff run --out")
parser.add_argument("--out")
args = parser.parse_args()


def fail(message):
    print(f"power_table: FAIL, {message}")
    sys.exit(1)


def need(path):
    path = os.path.join(args.run, path)
    if not os.path.exists(path):
        fail(f"there is no {path}")
    return path


# Check the inputs
if not os.path.isdir(args.run):
    fail(f"there is no run folder {args.run}")
tsv_path = need("power/instances.tsv")
activity_path = need("activity/activity.tcl")
odb_path = need("layout/final.odb")
report_path = need("report.json")

# Read the per-instance power
power = {}
with open(tsv_path) as handle:
    header = handle.readline().rstrip("\n")
    if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"{tsv_path} line 1 is not the expected header: {header}")
    for number, line in enumerate(handle, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            power[fields[0]] = [float(value) * 1e3 for value in fields[2:]]
        except ValueError:
            fail(f"{tsv_path} line {number} is not an instance with four powers: {line.strip()}")
print(f"power_table: read {tsv_path}, {len(power)} instances")

# Read the toggle rate and probability of one of each pin
# The file ends in the Tcl loop that applies the table, which is skipped as one brace-balanced command.
activity = {}
depth = 0
with open(activity_path) as handle:
    for number, line in enumerate(handle, 1):
        entry = re.match(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$', line.strip())
        if depth == 0 and entry:
            try:
                activity[entry.group(1).replace("\\", "")] = (float(entry.group(2)), float(entry.group(3)))
            except ValueError:
                fail(f"{activity_path} line {number} has a rate or probability that is not a number: {line.strip()}")
        elif depth > 0 or line.startswith("foreach "):
            depth += line.count("{") - line.count("}")
        elif line.strip():
            fail(f"{activity_path} line {number} is not an activity entry: {line.strip()}")
if depth != 0:
    fail(f"{activity_path} ends inside a Tcl command")
print(f"power_table: read {activity_path}, {len(activity)} pins and ports")


def rate(pin):
    if pin not in activity:
        fail(f"{activity_path} has no activity for {pin}")
    return activity[pin]


# Read the layout
tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
insts = {}
for inst in block.getInsts():
    insts[inst.getName().replace("\\", "")] = inst
print(f"power_table: read {odb_path}, {len(insts)} instances")

# Read the sign-off figures
try:
    with open(report_path) as handle:
        figures = json.load(handle)["figures"]
    signoff = {key: float(figures[key]) for key in ["power_mw"] + [group[2] for group in GROUPS]}
except (ValueError, KeyError, TypeError) as error:
    fail(f"{report_path} does not hold the power figures ({type(error).__name__} {error})")
print(f"power_table: read {report_path}, {signoff['power_mw']:.3f} mW in all")

# Match the instances of the power table and the layout
unknown = sorted(set(power) - set(insts))
if unknown:
    fail(f"{len(unknown)} instances of {tsv_path} are not in the layout, first {unknown[0]}")
missing = sorted(name for name, inst in insts.items() if name not in power and inst.isPlaced()
                 and not FILL.match(inst.getMaster().getName()) and inst.getMaster().getType() != "CORE_SPACER")
if missing:
    fail(f"{len(missing)} placed instances of the layout have no power in {tsv_path}, first {missing[0]}")

# Walk each clock from its port through buffers, inverters and clock gates
network = {}
flops = {}
clock_stats = {}
nested = []
for port in CLOCKS:
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"the layout has no clock port {port} on a net")
    stats = Counter()
    queue = [(bterm.getNet(), 0, None)]
    for net, level, gate in queue:
        stats["pins"] += len(net.getITerms())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getName().replace("\\", "")
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if CLOCK_BUFFER.match(master.getName()) or (master.getName() == CLOCK_GATE and pin == "CLK"):
                if name in network:
                    continue
                network[name] = (port, level + 1, gate)
                if master.getName() == CLOCK_GATE:
                    stats["gate CLK"] += 1
                    nested += [name] if gate else []
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        queue.append((output.getNet(), level + 1, name if master.getName() == CLOCK_GATE else gate))
            elif master.isBlock():
                stats["SRAM clock"] += 1
            elif master.isSequential():
                stats["flop CLK"] += 1
                flops[name] = (port, gate)
            else:
                stats[f"other load {master.getName()}/{pin}"] += 1
    clock_stats[port] = stats
print(f"power_table: {len(network)} clock network cells under {' and '.join(CLOCKS)}")
if nested:
    print(f"power_table: {len(nested)} clock gates sit behind another gate, first {nested[0]}; their flops count under the nearer gate")


# Sort each instance into its power group
def group_of(name):
    master = insts[name].getMaster()
    if name in network:
        return "clock"
    if master.isBlock():
        return "sram"
    if master.isSequential() and master.getName() != CLOCK_GATE:
        return "sequential"
    return "combinational"


group = {name: group_of(name) for name in power}

# Number the registers, clock gates and macros, which stop the unit walk
unit_of_prefix = {prefix: unit for unit, prefixes in UNITS for prefix in prefixes}


def prefix_unit(name):
    return unit_of_prefix.get(name.split(".", 1)[0], "other")


cells = [name for name in power if not FILL.match(insts[name].getMaster().getName())]
register_bit = {}
unit_masks = defaultdict(int)
for name in cells:
    master = insts[name].getMaster()
    if master.isSequential() or master.isBlock():
        register_bit[name] = 1 << len(register_bit)
        unit_masks[prefix_unit(name)] |= register_bit[name]


# List the cells that read a cell's outputs
def fanout(name):
    for iterm in insts[name].getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial() or not iterm.isOutputSignal():
            continue
        for sink in net.getITerms():
            if sink.isInputSignal():
                yield sink.getInst().getName().replace("\\", "")


# Collect the first registers after every other cell, as a bit mask
# The walk keeps its own stack, since cones can be deeper than the Python recursion limit.
reached = {}
for start in cells:
    if start in register_bit or start in reached:
        continue
    stack = [(start, list(fanout(start)), 0)]
    reached[start] = 0
    while stack:
        name, sinks, mask = stack.pop()
        descended = False
        while sinks:
            sink = sinks.pop()
            if sink in register_bit:
                mask |= register_bit[sink]
            elif sink in reached:
                mask |= reached[sink]
            else:
                reached[sink] = 0
                stack.append((name, sinks, mask))
                stack.append((sink, list(fanout(sink)), 0))
                descended = True
                break
        if descended:
            continue
        reached[name] = mask
        if stack:
            parent, parent_sinks, parent_mask = stack.pop()
            stack.append((parent, parent_sinks, parent_mask | mask))


# Give each cell its unit
def unit_of(name):
    master = insts[name].getMaster().getName()
    if name in network and master != CLOCK_GATE:
        return "clock tree"
    if name in register_bit:
        return prefix_unit(name)
    if name.startswith("spare_") or TIE.match(master) or FILL.match(master):
        return "other"
    mask = reached[name]
    count, unit = max(((mask & unit_masks[unit]).bit_count(), unit) for unit, _ in UNITS)
    return unit if count > 0 else "other"


unit = {name: unit_of(name) for name in power}
print(f"power_table: {len(register_bit)} registers, clock gates and macros, {len(reached)} other cells walked")

# Format the tables
lines = []


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines.append(title)
    lines.append("")
    for row in [header] + rows:
        cells_text = [str(row[0]).ljust(widths[0])] + [str(value).rjust(widths[i + 1]) for i, value in enumerate(row[1:])]
        lines.append("  ".join(cells_text).rstrip())
    lines.append("")


total = sum(values[3] for values in power.values())

# Sum power by group
sums = {key: [0.0] * 4 for key, _, _ in GROUPS}
for name, values in power.items():
    sums[group[name]] = [a + b for a, b in zip(sums[group[name]], values)]
rows = [[label] + [f"{value:.3f}" for value in sums[key]] + [f"{100 * sums[key][3] / total:.1f}%", f"{signoff[figure]:.3f}"]
        for key, label, figure in GROUPS]
rows.append(["total"] + [f"{sum(sums[key][i] for key, _, _ in GROUPS):.3f}" for i in range(4)]
            + ["100.0%", f"{signoff['power_mw']:.3f}"])
table(f"Power by group at typical on the bench workload (mW), {args.run}",
      ["group", "internal", "switching", "leakage", "total", "share", "sign-off"], rows)

# Compare the groups with sign-off
differ = [(label, sums[key][3], signoff[figure], figure) for key, label, figure in GROUPS
          if abs(sums[key][3] - signoff[figure]) > TOLERANCE_MW]
if abs(total - signoff["power_mw"]) > TOLERANCE_MW:
    differ.append(("total", total, signoff["power_mw"], "power_mw"))
if differ:
    print("\n".join(lines))
    for label, mine, theirs, figure in differ:
        print(f"power_table: FAIL, the {label} group sums to {mine:.3f} mW, report.json gives {figure} {theirs:.3f} mW")
    sys.exit(1)
largest = max(abs(sums[key][3] - signoff[figure]) for key, _, figure in GROUPS)
print(f"power_table: every group is within {TOLERANCE_MW} mW of sign-off's figure (largest difference {largest:.1e} mW)")

# Sum power by unit and group
unit_sums = defaultdict(float)
for name, values in power.items():
    unit_sums[(unit[name], group[name])] += values[3]
unit_labels = [label for label, _ in UNITS] + ["clock tree", "other"]
rows = []
for label in unit_labels + ["total"]:
    row = [unit_sums[(label, key)] if label != "total" else sums[key][3] for key, _, _ in GROUPS]
    rows.append([label] + [f"{value:.3f}" for value in row] + [f"{sum(row):.3f}", f"{100 * sum(row) / total:.1f}%"])
column_total = sum(unit_sums.values())
if abs(column_total - total) > 1e-6:
    fail(f"the units sum to {column_total:.3f} mW, the groups to {total:.3f} mW")
table("Power by unit (mW)", ["unit"] + [label for _, label, _ in GROUPS] + ["total", "share"], rows)

# Count the clock tree by cell type and level
for port in CLOCKS:
    members = [(name, level) for name, (clock, level, _) in network.items() if clock == port]
    levels = range(1, max((level for _, level in members), default=0) + 1)
    count = Counter((insts[name].getMaster().getName(), level) for name, level in members)
    masters = sorted({master for master, _ in count})
    rows = [[master] + [count[(master, level)] or "" for level in levels] + [sum(count[(master, level)] for level in levels)]
            for master in masters]
    rows.append(["total"] + [sum(count[(master, level)] for master in masters) for level in levels] + [len(members)])
    table(f"Clock tree of {port}: cells by type and level", ["cell"] + [str(level) for level in levels] + ["total"], rows)
    stats = clock_stats[port]
    buffers = sum(1 for name, _ in members if CLOCK_BUFFER.match(insts[name].getMaster().getName()))
    rows = [["pins on clock nets", stats["pins"]], ["buffers and inverters", buffers], ["clock gates", stats["gate CLK"]],
            ["sinks", stats["flop CLK"] + stats["SRAM clock"] + stats["gate CLK"]]]
    rows += [[f"  {kind}", stats[kind]] for kind in ("flop CLK", "SRAM clock", "gate CLK")]
    rows += [[kind, stats[kind]] for kind in sorted(stats) if kind.startswith("other load")]
    table(f"Clock network of {port}", ["item", "count"], rows)

# Gather the flops behind each RTL clock gate of clk
# A clone adds a suffix (_core_1, _drw_channel_0_1) to the name of the cell it copies, so clones merge on the part before it.
clock_rate = rate("clk")[0]
clk_flops = [name for name, (port, _) in flops.items() if port == "clk"]
gated = defaultdict(list)
for name in clk_flops:
    if flops[name][1]:
        gated[re.sub(r"\.u_cell(_\w+)?$", "", flops[name][1])].append(name)
clones = defaultdict(list)
for name, (port, _, _) in network.items():
    if port == "clk" and insts[name].getMaster().getName() == CLOCK_GATE:
        clones[re.sub(r"\.u_cell(_\w+)?$", "", name)].append(name)
behind = sum(len(members) for members in gated.values())
rows = []
for gate in sorted(clones, key=lambda gate: -sum(power[flop][3] for flop in gated[gate])):
    cells_of_gate = clones[gate]
    enable = [rate(f"{cell}.GATE") for cell in cells_of_gate]
    clock_out = [rate(f"{cell}.GCLK")[0] for cell in cells_of_gate]
    rows.append([gate, len(cells_of_gate), len(gated[gate]), f"{sum(item[1] for item in enable) / len(enable):.3f}",
                 f"{sum(item[0] for item in enable) / len(enable) / 1e6:.3f}",
                 f"{100 * sum(clock_out) / len(clock_out) / clock_rate:.1f}%",
                 f"{sum(power[flop][3] for flop in gated[gate]):.3f}"])
rows.append(["total", sum(len(members) for members in clones.values()), behind, "", "", "",
             f"{sum(power[flop][3] for members in gated.values() for flop in members):.3f}"])
table(f"Clock gating of clk: {behind} of {len(clk_flops)} flops ({100 * behind / len(clk_flops):.1f}%) are behind an RTL clock gate",
      ["RTL gate", "cells", "flops", "GATE P(1)", "GATE toggles/us", "GCLK/clk", "flop power"], rows)

# Group the free-running flops of clk by register
registers = defaultdict(list)
for name in clk_flops:
    if not flops[name][1]:
        registers[re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*$", "", name))].append(name)
free = sorted(registers.items(), key=lambda item: -sum(power[flop][3] for flop in item[1]))
rows = [[register, len(members), f"{sum(power[flop][3] for flop in members):.3f}",
         f"{sum(rate(flop + '.Q')[0] for flop in members) / len(members) / 1e6:.3f}"] for register, members in free[:25]]
free_flops = [flop for _, members in free for flop in members]
rows.append(["all free-running", len(free_flops), f"{sum(power[flop][3] for flop in free_flops):.3f}",
             f"{sum(rate(flop + '.Q')[0] for flop in free_flops) / max(len(free_flops), 1) / 1e6:.3f}"])
table(f"Free-running flops of clk: the {min(25, len(free))} of {len(free)} registers with the most power (mW)",
      ["register", "flops", "power", "mean Q toggles/us"], rows)

# Print and write the tables
text = "\n".join(lines)
print(text)
if args.out:
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text + "\n")
    print(f"power_table: wrote {args.out}")
print("power_table: pass")
