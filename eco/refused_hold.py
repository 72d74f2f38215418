# Release 1.4 revision: hold every net but the routed ones as special wires

# The router then sees the held nets' wires as fixed shapes and routes nothing else.
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import refused_def  # noqa: E402

edited, nets_file, def_file = sys.argv[1:4]
with open(nets_file) as handle:
    routed = {line.strip() for line in handle if line.strip()}

tech = Tech()
design = Design(tech)
design.readDb(edited)
block = design.getBlock()
# Take a name with or without the escapes that DEF puts before brackets
found = set()
for name in routed:
    for candidate in (name, name.replace("\\[", "[").replace("\\]", "]"), name.replace("[", "\\[").replace("]", "\\]")):
        if block.findNet(candidate) is not None:
            found.add(block.findNet(candidate).getName())
            break
missing = sorted(name for name in routed if not any(block.findNet(c) is not None for c in
                 (name, name.replace("\\[", "[").replace("\\]", "]"), name.replace("[", "\\[").replace("]", "\\]"))))
routed = found
if missing:
    print(f"revision: FAIL nets {', '.join(missing)} are not in {edited}")
    sys.exit(1)

# Read the router's patches from DEF, since the path iterator leaves them out
design.evalTclString(f"write_def {def_file}")
routes = refused_def.net_routes(def_file)
plain_routes = {name.replace("\\", ""): paths for name, paths in routes.items()}
db_tech = block.getTech()

# Copy each held wire shape by shape, vias as vias and patches as boxes, and drop its guides
held = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if net.getName() in routed:
        if wire is not None:
            odb.dbWire_destroy(wire)
        continue
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() if box.getTechVia() is not None else box.getVia()
                origin = via.getBBox()
                odb.dbSBox_create(swire, via, box.xMin() - origin.xMin(), box.yMin() - origin.yMin(), "NONE")
            else:
                odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            shapes += 1
    for layer_name, items in plain_routes.get(net.getName().replace("\\", ""), []):
        layer = db_tech.findLayer(layer_name)
        x = y = None
        for item in items:
            if item[0] == "point":
                x, y = item[1], item[2]
            elif item[0] == "rect":
                odb.dbSBox_create(swire, layer, x + item[1], y + item[2], x + item[3], y + item[4], "NONE")
                shapes += 1
    odb.dbWire_destroy(wire)
    net.clearGuides()
    net.setSpecial()
    held += 1
print(f"revision: {held} nets held as {shapes} fixed shapes, {len(routed)} nets to route", flush=True)

# Hand the copy over as DEF, since the router crashed on writing access points into a read database
design.evalTclString(f"write_def {def_file}")
print(f"revision: held copy in {def_file}", flush=True)
