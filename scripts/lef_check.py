#!/usr/bin/env python3
# Abstract against the floorplan and the layout

import argparse
import re
import sys

import klayout.db as db

METALS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
SIDES = [
    ('west', r'clk|rst_n|in_valid|in_ready|in_data\[\d+\]|in_hdr\[\d+\]', 'Metal3'),
    ('east', r'wr_valid|wr_ready|wr_addr\[\d+\]|wr_data\[\d+\]', 'Metal3'),
    ('north', r'apb_\w+(\[\d+\])?|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]', 'Metal2'),
]
CORNER_UM = 20.0
# TopMetal1 minimum space, the kit's rule TM1.b
CLEARANCE_UM = 1.64
failures = 0


def verdict(ok, text):
    global failures
    if not ok:
        failures += 1
    print(f'lef_check: {"pass" if ok else "FAIL"}  {text}', flush=True)


# Read the macro's size, pins and obstructions
def read_lef(path):
    macro = {'size': None, 'pins': {}, 'obstructions': {}}
    pin = None
    target = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'SIZE':
                macro['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = {'direction': None, 'use': None, 'rects': []}
                macro['pins'][words[1]] = pin
                target = pin['rects']
            elif words[0] == 'OBS':
                target = 'obstructions'
            elif words[0] == 'DIRECTION' and pin is not None:
                pin['direction'] = words[1]
            elif words[0] == 'USE' and pin is not None:
                pin['use'] = words[1]
            elif words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT':
                box = tuple(float(word) for word in words[1:5])
                if target == 'obstructions':
                    macro['obstructions'].setdefault(layer, []).append(box)
                elif target is not None:
                    target.append((layer, box))
                else:
                    raise ValueError(f'{path} line {number}: a RECT outside any PIN or OBS')
            elif words[0] == 'END' and len(words) > 1 and pin is not None and words[1] in macro['pins']:
                pin = None
                target = None
    return macro


# Read the drawing layers of the kit's stream map
def read_map(path):
    layers = {}
    with open(path) as stream_map:
        for line in stream_map:
            words = line.split()
            if len(words) == 4 and not words[0].startswith('#') and words[3] == '0':
                kinds = words[1].split(',')
                if 'NET' in kinds or kinds == ['VIA']:
                    layers[words[0]] = (int(words[2]), 0)
    return layers


def read_ports(netlist):
    with open(netlist) as source:
        text = source.read(400000)
    ports = {}
    for direction, width, name in re.findall(r'^\s*(input|output)\s*(?:\[(\d+):0\])?\s*(\w+);', text, re.M):
        if width:
            for bit in range(int(width) + 1):
                ports[f'{name}[{bit}]'] = direction.upper()
        else:
            ports[name] = direction.upper()
    return ports


def listed(names):
    names = sorted(names)
    return f' ({", ".join(names[:4])}{", ..." if len(names) > 4 else ""})' if names else ''


def um(box):
    return db.DBox(*box)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', required=True)
    parser.add_argument('--gds', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--map', required=True)
    args = parser.parse_args()

    print(f'lef_check: reading {args.lef} against {args.gds}', flush=True)
    try:
        macro = read_lef(args.lef)
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.top_cell()
        layers = read_map(args.map)
        ports = read_ports(args.netlist)
    except Exception as error:
        verdict(False, f'the views cannot be read: {error}')
        print('lef_check: FAIL, the check could not run', flush=True)
        return 1
    verdict(bool(macro['size']) and len(layers) >= len(METALS) and len(ports) > 0,
            f'abstract, layer map and netlist read ({len(macro["pins"])} pins, {len(ports)} ports)')
    if failures:
        return 1

    # Size and pin set
    width, height = macro['size']
    die = top.dbbox()
    verdict(abs(die.left) < 1e-3 and abs(die.bottom) < 1e-3 and abs(die.right - width) < 1e-3
            and abs(die.top - height) < 1e-3, f'size {width} x {height} um equals the layout\'s extent {die}')
    signals = {name: pin for name, pin in macro['pins'].items() if pin['use'] == 'SIGNAL'}
    verdict(set(signals) == set(ports), 'signal pins equal the netlist\'s ports'
            + listed(set(ports) ^ set(signals)))
    wrong = [name for name, pin in signals.items() if ports.get(name, pin['direction']) != pin['direction']]
    verdict(not wrong, 'pin directions equal the netlist\'s' + listed(wrong))

    # Signal pins on their edges and layers
    for side, pattern, layer in SIDES:
        names = [name for name in signals if re.fullmatch(pattern, name)]
        bad = []
        for name in names:
            rects = signals[name]['rects']
            if len(rects) != 1 or rects[0][0] != layer:
                bad.append(name)
                continue
            x0, y0, x1, y1 = rects[0][1]
            edge = {'west': x0, 'east': width - x1, 'north': height - y1}[side]
            if abs(edge) > 1e-3:
                bad.append(name)
        verdict(names and not bad, f'{len(names)} pins on the {side} edge on {layer}' + listed(bad))
    placed = {name for _, pattern, _ in SIDES for name in signals if re.fullmatch(pattern, name)}
    verdict(placed == set(signals), 'every signal pin has an edge' + listed(set(signals) - placed))
    clock = signals.get('clk', {'rects': [(None, (1e9, 1e9, 1e9, 1e9))]})['rects'][0][1]
    verdict(clock[0] < 1e-3 and clock[3] <= CORNER_UM,
            f'clk at the south-west corner, within {CORNER_UM:g} um of the south edge (y {clock[1]:.2f} um)')

    # Signal pins drawn in the layout
    undrawn = []
    for name, pin in signals.items():
        for layer, box in pin['rects']:
            if layer not in layers:
                undrawn.append(name)
                continue
            index = layout.find_layer(*layers[layer])
            if index is None:
                undrawn.append(name)
                continue
            drawn = db.Region(top.begin_shapes_rec_touching(index, um(box).to_itype(layout.dbu)))
            if not (db.Region(um(box).to_itype(layout.dbu)) - drawn).is_empty():
                undrawn.append(name)
    verdict(not undrawn, 'every signal pin is drawn in the layout' + listed(undrawn))

    # Supply pins on TopMetal1
    for name, use in (('VDD', 'POWER'), ('VSS', 'GROUND')):
        pin = macro['pins'].get(name)
        ok = pin is not None and pin['use'] == use and pin['rects'] and all(
            layer == 'TopMetal1' for layer, _ in pin['rects'])
        verdict(ok, f'{name} is a {use} pin with all its shapes on TopMetal1 '
                f'({len(pin["rects"]) if pin else 0} shapes)')

    # TopMetal2 left to the SoC
    used = {layer for pin in macro['pins'].values() for layer, _ in pin['rects']} | set(macro['obstructions'])
    verdict(not used & {'TopMetal2', 'TopVia2'}, 'no pin or obstruction on TopMetal2 or TopVia2')
    for layer in ('TopMetal2', 'TopVia2'):
        index = layout.find_layer(*layers[layer])
        empty = index is None or top.bbox_per_layer(index).empty()
        verdict(empty, f'the layout has nothing on {layer}')

    # Obstructions as the layout uses each layer
    for layer in METALS:
        index = layout.find_layer(*layers[layer])
        drawn = index is not None and not top.bbox_per_layer(index).empty()
        obstruction = macro['obstructions'].get(layer, [])
        pins = [box for pin in macro['pins'].values() for name, box in pin['rects'] if name == layer]
        if not drawn:
            verdict(not obstruction, f'{layer} is unused and has no obstruction')
            continue
        extent = top.dbbox_per_layer(index)
        if any(um(box).contains(extent.p1) and um(box).contains(extent.p2) for box in obstruction):
            verdict(True, f'{layer} is obstructed over all its shapes')
            continue
        covered = db.Region()
        for box in obstruction + pins:
            covered.insert(um(box).to_itype(layout.dbu))
        left = db.Region(top.begin_shapes_rec(index)) - covered
        outside = '' if left.is_empty() else f' ({left.count()} outside, within {left.bbox().to_dtype(layout.dbu)})'
        verdict(left.is_empty(), f'{layer} shapes all lie under its obstructions and pins' + outside)

    # TopMetal1 closed but beside the supply pins
    dbu = layout.dbu
    outline = db.Region(um((0, 0, width, height)).to_itype(dbu))
    supply = db.Region()
    for pin in macro['pins'].values():
        for layer, box in pin['rects']:
            if layer == 'TopMetal1':
                supply.insert(um(box).to_itype(dbu))
    obstruction = db.Region()
    for box in macro['obstructions'].get('TopMetal1', []):
        obstruction.insert(um(box).to_itype(dbu))
    bands = supply.sized(round(CLEARANCE_UM / dbu)) & outline
    free = outline - supply - obstruction
    beyond = free - bands
    square = dbu * dbu
    verdict(beyond.is_empty(), f'TopMetal1 is open only within {CLEARANCE_UM:g} um of its pins '
            f'({free.area() * square:,.0f} um2 open, {100 * free.area() / outline.area():.2f}% of the outline, '
            f'{beyond.area() * square:,.0f} um2 beyond)')
    near = obstruction & bands
    verdict(near.is_empty(), f'TopMetal1 obstructions keep {CLEARANCE_UM:g} um from its pins'
            + ('' if near.is_empty() else f' ({near.area() * square:,.0f} um2 closer, within {near.bbox().to_dtype(dbu)})'))

    if failures:
        print(f'lef_check: FAIL, {failures} items refused', flush=True)
        return 1
    print('lef_check: pass', flush=True)
    return 0


if __name__ == '__main__':
    sys.exit(main())
