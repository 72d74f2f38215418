# Release 1.4 revision: route the changed nets only

# A copy of the edited database holds every other net as a special net, so that the router
# sees their wires as fixed shapes and routes nothing but the changed nets. Their new wires
# are then written into the edited database, whose other wires stay as they were. Where the
# new wires cannot keep their spacing to a held net, that net is routed again in the next round.
import os
import subprocess
import sys

import odb

results = os.environ["RESULTS_DIR"]
eco_dir = os.path.dirname(os.path.abspath(__file__))
edited = os.path.join(results, "revision_edit.odb")
with open(os.path.join(results, "revision_nets.txt")) as handle:
    changed = [line.strip() for line in handle if line.strip()]


def fail(message):
    print(f"revision: FAIL {message}", flush=True)
    sys.exit(1)


def report(message):
    print(f"revision: {message}", flush=True)


def find_net(block, name):
    for candidate in (name, name.replace("\\[", "[").replace("\\]", "]"), name.replace("[", "\\[").replace("]", "\\]")):
        net = block.findNet(candidate)
        if net is not None:
            return net
    fail(f"net {name} is not in {block.getName()}")


def run(command, environment, log):
    with open(log, "w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        lines = [line.rstrip() for line in handle if line.startswith("revision: ")]
    for line in lines:
        print(line, flush=True)
    if status != 0 or any(line.startswith("revision: FAIL") for line in lines):
        fail(f"{command[-1]} failed, see {log}")
    return lines


# Route in rounds on the lowest layers, and release the held nets that the violations meet
routed = list(changed)
top_layer = os.environ.get("REVISION_TOP_LAYER", "Metal3")
rounds = int(os.environ.get("REVISION_ROUNDS", "4"))
clean = False
for round_number in range(1, rounds + 1):
    report(f"round {round_number}, {len(routed)} nets to route")
    nets_file = os.path.join(results, f"revision_route_{round_number}.txt")
    with open(nets_file, "w") as handle:
        handle.write("\n".join(routed) + "\n")
    held_def = os.path.join(results, "revision_held.def")
    run(["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.join(eco_dir, "refused_hold.py"),
         edited, nets_file, held_def], dict(os.environ), os.path.join(results, f"revision_hold_{round_number}.log"))
    environment = dict(os.environ, REVISION_HELD_DEF=held_def, REVISION_TOP_LAYER=top_layer,
                       REVISION_DRC=os.path.join(results, f"revision_route_{round_number}_drc.rpt"),
                       REVISION_RELEASE=os.path.join(results, f"revision_release_{round_number}.txt"),
                       REVISION_ROUTED=os.path.join(results, "revision_routed.odb"),
                       REVISION_ROUTE_ITERATIONS=os.environ.get("REVISION_ROUTE_ITERATIONS", "20"))
    lines = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", os.environ.get("NUM_CORES", "8"),
                 os.path.join(eco_dir, "refused_route.tcl")], environment,
                os.path.join(results, f"revision_route_{round_number}.log"))
    if "revision: route clean" in lines:
        clean = True
        break
    with open(environment["REVISION_RELEASE"]) as handle:
        release = [line.strip() for line in handle if line.strip()]
    if not release:
        fail(f"round {round_number} left violations between changed nets only")
    routed += sorted(set(release) - set(routed))
if not clean:
    fail(f"the changed nets did not route clean in {rounds} rounds")

# Write the new wires into the edited database, from the router's DEF, since the wire decoder's
# patches (RECT) cannot be read from Python
sys.path.insert(0, eco_dir)
import refused_def  # noqa: E402

routed_def = os.path.join(results, "revision_routed.def")
run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(eco_dir, "refused_write_def.tcl")],
    dict(os.environ, REVISION_ODB=os.path.join(results, "revision_routed.odb"), REVISION_DEF=routed_def),
    os.path.join(results, "revision_write_def.log"))
routes = refused_def.net_routes(routed_def)
plain_routes = {key.replace("\\", ""): paths for key, paths in routes.items()}
database = odb.dbDatabase.create()
database = odb.read_db(database, edited)
target = database.getChip().getBlock()
target_tech = database.getTech()
dbu = target_tech.getDbUnitsPerMicron()
for name in routed:
    net = find_net(target, name)
    paths = plain_routes.get(net.getName().replace("\\", ""))
    if not paths:
        if net.getITermCount() + net.getBTermCount() > 1:
            fail(f"net {name} has no wire after routing")
        report(f"net {name} has one pin and no wire")
        continue
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    layers = set()
    for layer_name, items in paths:
        layer = target_tech.findLayer(layer_name)
        if layer is None:
            fail(f"net {name} uses layer {layer_name}, which the technology does not have")
        layers.add(layer_name)
        encoder.newPath(layer, "ROUTED")
        for item in items:
            if item[0] == "point":
                if item[3] is None:
                    encoder.addPoint(item[1], item[2])
                else:
                    encoder.addPoint(item[1], item[2], item[3])
            elif item[0] == "rect":
                encoder.addRect(*item[1:])
            else:
                via = target_tech.findVia(item[1])
                if via is not None:
                    encoder.addTechVia(via)
                    continue
                block_via = target.findVia(item[1])
                if block_via is None:
                    fail(f"net {name} uses via {item[1]}, which the edited database does not have")
                encoder.addVia(block_via)
    encoder.end()
    report(f"net {name} routed on {', '.join(sorted(layers))}, {wire.getLength() / dbu:.1f} um")

odb.write_db(database, os.path.join(results, "6_1_fill.odb"))
released = sorted(set(routed) - set(changed))
report(f"{len(routed)} nets routed again: {len(changed)} changed, {len(released)} held nets released "
       f"({', '.join(released) if released else 'none'})")
report("done")
