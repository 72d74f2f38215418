# Spare cells with one output connected and one cell removed, for openroad -python

import sys

from openroad import Design, Tech
import odb

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

# Drive a second spare's input from a spare inverter's output
inverter = block.findInst("spare_03_inv_2_0")
load = block.findInst("spare_03_nand2_1_0")
if inverter is None or load is None:
    sys.exit("spare_bad_cells: the database has no spare_03_inv_2_0 or spare_03_nand2_1_0")
# A dont_touch cell or net refuses every connection (ODB-0369, ODB-0372), so the flags are cleared around the edit
tie_net = load.findITerm("A").getNet()
for inst in (inverter, load):
    inst.setDoNotTouch(False)
tie_net.setDoNotTouch(False)
net = odb.dbNet_create(block, "spare_bad_net")
inverter.findITerm("Y").connect(net)
load.findITerm("A").disconnect()
load.findITerm("A").connect(net)
for inst in (inverter, load):
    inst.setDoNotTouch(True)
tie_net.setDoNotTouch(True)
print("spare_bad_cells: spare_03_inv_2_0/Y drives spare_03_nand2_1_0/A")

# Remove a spare multiplexer
removed = block.findInst("spare_11_mux2_1_0")
if removed is None:
    sys.exit("spare_bad_cells: the database has no spare_11_mux2_1_0")
removed.setDoNotTouch(False)
for iterm in removed.getITerms():
    if iterm.getNet() is not None:
        iterm.getNet().setDoNotTouch(False)
odb.dbInst_destroy(removed)
print("spare_bad_cells: spare_11_mux2_1_0 removed")

design.writeDb(target)
