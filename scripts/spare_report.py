# Spare cell report, for openroad -python

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

from openroad import Design, Tech

SPARE = re.compile(r"spare_(\d+)_(.+)_(\d+)$")
TIE = "sg13g2_tielo"

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--units", required=True, help="cell table of flow/units.py")
parser.add_argument("--out", required=True)
parser.add_argument("--used", help="list of the spares that a metal-only revision connects")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"spare_report: FAIL  {message}")


# Read the planned clusters from the flow settings
settings = {}
with open(args.config) as handle:
    text = handle.read().replace("\\\n", " ")
for line in text.splitlines():
    match = re.match(r"\s*export\s+(DRW_SPARE_\w+|DRW_TIE_FANOUT)\s*=\s*(.*)$", line)
    if match:
        settings[match.group(1)] = match.group(2).split()
for key in ("DRW_SPARE_CLUSTERS", "DRW_SPARE_MIX", "DRW_TIE_FANOUT"):
    if key not in settings:
        sys.exit(f"spare_report: FAIL, {args.config} does not set {key}")
clusters = int(settings["DRW_SPARE_CLUSTERS"][0])
mix = Counter(settings["DRW_SPARE_MIX"])
tie_fanout = int(settings["DRW_TIE_FANOUT"][0])

if not os.path.isfile(args.odb):
    sys.exit(f"spare_report: FAIL, there is no database {args.odb}")
tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"spare_report: {args.odb}, {clusters} clusters of {sum(mix.values())} cells planned")

# Read the unit of every placed cell from the unit map
if not os.path.isfile(args.units):
    sys.exit(f"spare_report: FAIL, there is no unit map {args.units}")
units = []
unit_cells = Counter()
located = []
with open(args.units) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "class" and fields[1] not in ("neutral", "spare"):
            units.append(fields[1])
        elif fields[0] == "cell" and fields[1] in units:
            x0, y0, x1, y1 = map(int, fields[2:6])
            located.append(((x0 + x1) / 2, (y0 + y1) / 2, fields[1]))
            unit_cells[fields[1]] += 1
if not located:
    sys.exit(f"spare_report: FAIL, {args.units} places no cell in a unit")
cells = sum(1 for inst in block.getInsts() if not inst.getMaster().isBlock() and not inst.getName().startswith("spare_")
            and not re.match(r"sg13g2_(fill|decap|antenna)", inst.getMaster().getName()))


def nearest_unit(x, y):
    return min(located, key=lambda cell: (cell[0] - x) ** 2 + (cell[1] - y) ** 2)[2]


def driver_of(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0].getInst() if len(drivers) == 1 and not net.getBTerms() else None


# Read the spares that a revision uses
used = set()
if args.used:
    if not os.path.isfile(args.used):
        sys.exit(f"spare_report: FAIL, there is no list of used spares {args.used}")
    with open(args.used) as handle:
        used = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    print(f"spare_report: {len(used)} spares listed as used in {args.used}")
    for name in sorted(used):
        if block.findInst(name) is None:
            fail(f"{name} is listed as used but is not in the database")

# Check every spare cell and its ties
# A used spare has its output and its inputs on the revision's nets, except a flop's SCE and SCD,
# which stay tied so that the flop is on no chain.
found = defaultdict(Counter)
ties = Counter()
rows = []
for inst in block.getInsts():
    name = inst.getName()
    if not name.startswith("spare_"):
        continue
    match = SPARE.match(name)
    master = inst.getMaster().getName()
    if not match or not master.startswith("sg13g2_"):
        fail(f"{name} ({master}) does not follow the spare naming")
        continue
    cluster = int(match.group(1))
    if inst.getPlacementStatus() != "FIRM":
        fail(f"{name} is {inst.getPlacementStatus()}, not fixed")
    if not inst.isDoNotTouch():
        fail(f"{name} is not dont_touch")
    if master == TIE:
        ties[cluster] += 1
        net = inst.findITerm("L_LO").getNet()
        loads = [] if net is None else [i for i in net.getITerms() if i.isInputSignal()]
        if net is None or net.getBTerms() or len(loads) > tie_fanout:
            fail(f"{name} drives {len(loads)} pins or a port, at most {tie_fanout} spare inputs allowed")
        for load in loads:
            load_match = SPARE.match(load.getInst().getName())
            if not load_match or int(load_match.group(1)) != cluster or load.getInst().getMaster().getName() == TIE:
                fail(f"{name} drives {load.getInst().getName()}/{load.getMTerm().getName()}, outside its cluster's spares")
        continue
    found[cluster][master] += 1
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = f"{name}/{iterm.getMTerm().getName()}"
        net = iterm.getNet()
        if iterm.isOutputSignal():
            connected = net is not None and (len(net.getITerms()) > 1 or net.getBTerms())
            if connected and name not in used:
                fail(f"{pin} is connected to net {net.getName()}")
            if not connected and name in used:
                fail(f"{pin} of a used spare is open")
        elif iterm.isInputSignal():
            driver = None if net is None else driver_of(net)
            tied = driver is not None and driver.getMaster().getName() == TIE and driver.getName().startswith(f"spare_{match.group(1)}_")
            stays_tied = name not in used or iterm.getMTerm().getName() in ("SCE", "SCD")
            if stays_tied and not tied:
                fail(f"{pin} is not tied by its cluster's tie cell ({'open' if net is None else net.getName()})")
            if not stays_tied and (tied or net is None):
                fail(f"{pin} of a used spare is {'open' if net is None else 'still tied'}")
    x, y = inst.getLocation()
    rows.append((name, master, x / dbu, y / dbu, nearest_unit(x, y), cluster))

# Find, for each cluster, the nearest clk leaf net that has room for one more clock pin
# A metal change connects a spare flop's clock pin to such a net, within the fanout limit of 8.
leaves = []
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if not loads or len(loads) >= 8 or any(iterm.getMTerm().getName() != "CLK" for iterm in loads):
        continue
    if any(iterm.getInst().getMaster().getName().startswith("sg13g2_slgcp") for iterm in loads):
        continue
    x = sum(iterm.getInst().getLocation()[0] for iterm in loads) / len(loads)
    y = sum(iterm.getInst().getLocation()[1] for iterm in loads) / len(loads)
    leaves.append((x, y, net.getName(), len(loads)))
cluster_place = {}
for name, master, x, y, unit, cluster in rows:
    cluster_place.setdefault(cluster, []).append((x * dbu, y * dbu))
cluster_leaf = {}
for cluster, places in cluster_place.items():
    cx = sum(p[0] for p in places) / len(places)
    cy = sum(p[1] for p in places) / len(places)
    if leaves:
        leaf = min(leaves, key=lambda item: abs(item[0] - cx) + abs(item[1] - cy))
        cluster_leaf[cluster] = (cx, cy, leaf[2], leaf[3], (abs(leaf[0] - cx) + abs(leaf[1] - cy)) / dbu)
    else:
        cluster_leaf[cluster] = (cx, cy, "none", 0, 0.0)

# Compare with the plan
for cluster in range(clusters):
    for master, count in mix.items():
        if found[cluster][master] != count:
            fail(f"cluster {cluster:02d} holds {found[cluster][master]} {master}, planned {count}")
    if not ties[cluster]:
        fail(f"cluster {cluster:02d} has no tie cell")
extra = sorted(c for c in set(found) | set(ties) if c >= clusters)
if extra:
    fail(f"clusters {extra} are beyond the planned {clusters}")

# Write the list and the totals
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write(f"{'cell':28s} {'type':18s} {'x_um':>9s} {'y_um':>9s} {'nearest_unit':12s} state\n")
    for name, master, x, y, unit, _ in sorted(rows):
        handle.write(f"{name:28s} {master:18s} {x:9.2f} {y:9.2f} {unit:12s} {'used' if name in used else 'free'}\n")
    handle.write(f"\n{'cluster':8s} {'x_um':>9s} {'y_um':>9s} {'nearest clk leaf with room':60s} {'pins':>4s} {'distance_um':>11s}\n")
    for cluster, (cx, cy, leaf, pins, distance) in sorted(cluster_leaf.items()):
        handle.write(f"{cluster:02d}       {cx / dbu:9.2f} {cy / dbu:9.2f} {leaf:60s} {pins:4d} {distance:11.1f}\n")
types = Counter(row[1] for row in rows)
spares = len(rows)
spare_area = 0.0
for inst in block.getInsts():
    if inst.getName().startswith("spare_"):
        spare_area += inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu
print(f"spare_report: {spares} spare cells and {sum(ties.values())} tie cells in {len(set(r[5] for r in rows))} clusters,"
      f" beside {cells} other placed cells ({100.0 * spares / max(cells, 1):.2f}%)")
print("spare_report: by type " + ", ".join(f"{master} {count}" for master, count in sorted(types.items())))
print(f"spare_report: {spare_area:.0f} um2 of spare and tie cells")
cluster_unit = {}
for name, master, x, y, unit, cluster in rows:
    cluster_unit.setdefault(cluster, Counter())[unit] += 1
by_unit = Counter(counts.most_common(1)[0][0] for counts in cluster_unit.values())
total_cells = sum(unit_cells.values())
for unit in units:
    print(f"spare_report: unit {unit:10s} {unit_cells[unit]:6d} cells ({100.0 * unit_cells[unit] / total_cells:4.1f}%),"
          f" {by_unit[unit]:2d} clusters nearest ({100.0 * by_unit[unit] / max(len(cluster_unit), 1):4.1f}%)")
for name in sorted(used):
    print(f"spare_report: used {name}")
print(f"spare_report: {len(used)} spares used, {spares - len(used)} free")
print(f"spare_report: list in {args.out}")
if failures:
    print(f"spare_report: FAIL, {len(failures)} items failed")
    sys.exit(1)
print("spare_report: pass")
