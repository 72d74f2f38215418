#!/usr/bin/env python3
# Port timing of the models against the flat block

import argparse
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ARCS = {'latency': ('min', 'max'), 'input': ('setup', 'hold'), 'output': ('max', 'min')}
SLACKS = {'input': ('max', 'min'), 'output': ('max', 'min')}
SDC_TOLERANCE_PS = 1.0
SHOWN = [('input', 'in_valid', 'clk'), ('input', 'in_data[0]', 'clk'), ('input', 'wr_ready', 'clk'),
         ('input', 'apb_psel', 'apb_pclk'), ('output', 'in_ready', 'clk'), ('output', 'wr_valid', 'clk'),
         ('output', 'wr_data[0]', 'clk'), ('output', 'apb_prdata[0]', 'apb_pclk')]
LATENCIES = [(f'latency {edge}', clock, clock, side)
             for clock in ('clk', 'apb_pclk') for edge in ('rise', 'fall') for side in ('min', 'max')]
failures = []


def say(text):
    print('port_timing: ' + text, flush=True)


def fail(text, shown=True):
    failures.append(text)
    if shown:
        say('FAIL  ' + text)


def pairs(items):
    found = {}
    for item in items:
        key, _, value = item.partition('=')
        found[key] = value
    return found


# Write a top module around the model with the block's own ports
def write_wrapper(netlist, path):
    with open(netlist) as source:
        text = source.read(400000)
    header = re.search(r'^module drw \((.*?)\);(.*?)^\s*(?:wire|sg13g2_|RM_)', text, re.S | re.M)
    if not header:
        fail(f'no module drw header in {netlist}')
        return False
    ports = re.findall(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);', header.group(2), re.M)
    names = [name for _, _, name in ports]
    listed = [name.strip() for name in header.group(1).split(',')]
    if not ports or sorted(names) != sorted(listed):
        fail(f'the port declarations of {netlist} do not match its port list')
        return False
    lines = ['module drw_top (%s);' % ', '.join(names)]
    lines += ['  %s %s%s;' % (direction, width + ' ' if width else '', name) for direction, width, name in ports]
    lines.append('  drw u_drw (%s);' % ', '.join('.%s(%s)' % (name, name) for name in names))
    lines.append('endmodule')
    with open(path, 'w') as wrapper:
        wrapper.write('\n'.join(lines) + '\n')
    return True


# Run one STA session and keep its log
def run_sta(script, environment, log, threads):
    env = dict(os.environ, **environment)
    with open(log, 'w') as output:
        status = subprocess.run(['sta', '-no_init', '-no_splash', '-threads', str(threads), '-exit', script],
                                env=env, stdout=output, stderr=subprocess.STDOUT).returncode
    with open(log) as output:
        text = output.read()
    return status, text


def number(word):
    return None if word == 'none' else float(word)


# Read a session's report, refusing anything it does not expect
def read_report(path, side, corner, arcs=ARCS):
    if not os.path.exists(path):
        fail(f'{corner} {side} report {path} is missing')
        return None
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or lines[0] != f'side {side} corner {corner}':
        fail(f'{path} does not start with "side {side} corner {corner}"')
        return None
    if lines[-1] != 'end':
        fail(f'{path} does not end with "end"')
        return None
    values = {}
    for index, line in enumerate(lines[1:-1], 2):
        words = line.split()
        try:
            if words[0] == 'latency':
                kind, name, clock = f'latency {words[2]}', words[1], words[1]
            else:
                kind, name, clock = words[0], words[1], words[2]
            first, second = arcs[words[0]]
            if len(words) != 7 or words[3] != first or words[5] != second:
                raise ValueError(line)
            values[(kind, name, clock, first)] = number(words[4])
            values[(kind, name, clock, second)] = number(words[6])
        except (IndexError, KeyError, ValueError):
            fail(f'{path} line {index} cannot be parsed: {line}')
            return None
    if not any(key[0] == 'input' for key in values) or not any(key[0] == 'output' for key in values):
        fail(f'{path} holds no port')
        return None
    return values


# Take the model's clock tree paths from its Liberty
def model_latency(path, corner):
    with open(path) as source:
        text = source.read()
    values = {}
    for clock in ('clk', 'apb_pclk'):
        start = text.find(f'pin("{clock}")')
        if start < 0:
            fail(f'{corner} model has no pin {clock}')
            continue
        depth = 0
        for end in range(text.index('{', start), len(text)):
            depth += {'{': 1, '}': -1}.get(text[end], 0)
            if depth == 0:
                break
        group = text[start:end]
        for side in ('min', 'max'):
            for edge in ('rise', 'fall'):
                found = re.search(r'timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\);'
                                  r'\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-\d.]+)"\);' % side, group)
                if not found:
                    fail(f'{corner} model has no {side} clock tree path on {clock}')
                    continue
                values[(f'latency {edge}', clock, clock, side)] = float(found.group(1 if edge == 'rise' else 2))
    return values


def compare(corner, flat, model, tolerance):
    compared = 0
    worst = {}
    for key in sorted(set(flat) | set(model)):
        if key[0].startswith('latency'):
            continue
        if key not in flat or key not in model:
            fail(f'{corner} {" ".join(key)} is timed on one side only')
            continue
        if flat[key] is None and model[key] is None:
            continue
        if flat[key] is None or model[key] is None:
            missing = 'model' if model[key] is None else 'flat block'
            fail(f'{corner} {" ".join(key)}: the {missing} has no arc')
            continue
        compared += 1
        apart = model[key] - flat[key]
        arc = (key[0], key[3])
        if arc not in worst or abs(apart) > abs(worst[arc][0]):
            worst[arc] = (apart, key)
        if abs(apart) * 1000.0 > tolerance:
            fail(f'{corner} {" ".join(key)}: flat {flat[key]:.4f} ns, model {model[key]:.4f} ns, '
                 f'{apart * 1000.0:+.1f} ps apart')
    for key in LATENCIES:
        if key not in flat or key not in model:
            fail(f'{corner} {key[1]} {key[0]} {key[3]} is missing from the {"model" if key in flat else "flat block"}')
            continue
        compared += 1
        apart = model[key] - flat[key]
        if abs(apart) * 1000.0 > tolerance:
            fail(f'{corner} {key[1]} {key[0]} {key[3]}: flat {flat[key]:.4f} ns, model {model[key]:.4f} ns, '
                 f'{apart * 1000.0:+.1f} ps apart')
    if not compared:
        fail(f'{corner} nothing was compared')
        return

    say(f'{corner}: {compared} arcs compared')
    for clock in ('clk', 'apb_pclk'):
        for edge in ('rise',):
            low = (f'latency {edge}', clock, clock, 'min')
            high = (f'latency {edge}', clock, clock, 'max')
            if low in flat and low in model and high in flat and high in model:
                say(f'{corner}: {clock} latency at the registers {flat[low]:.4f} to {flat[high]:.4f} ns, '
                    f'model clock tree paths {model[low]:.4f} to {model[high]:.4f} ns')
    say(f'{corner}: {"arc":34} {"flat ns":>9} {"model ns":>9} {"apart ps":>9}')
    for kind, name, clock in SHOWN:
        for arc in ARCS[kind]:
            key = (kind, name, clock, arc)
            if flat.get(key) is not None and model.get(key) is not None:
                say(f'{corner}: {name + " " + arc:34} {flat[key]:9.4f} {model[key]:9.4f} '
                    f'{(model[key] - flat[key]) * 1000.0:+9.1f}')
    for (kind, arc), (apart, key) in sorted(worst.items()):
        say(f'{corner}: widest {kind} {arc} difference {apart * 1000.0:+.1f} ps at {key[1]} on {key[2]}')


# The hand-off constraints must give the flat block the port slacks of its own constraints
def compare_slacks(corner, mode, own, handoff):
    widest = 0.0
    before = len(failures)
    for key in sorted(set(own) | set(handoff)):
        shown = len(failures) - before < 10
        first, second = own.get(key, 'absent'), handoff.get(key, 'absent')
        if first is None and second is None:
            continue
        if first in (None, 'absent') or second in (None, 'absent'):
            fail(f'{corner} {mode} {key[1]} {key[3]} slack: own constraints {first}, hand-off {second}', shown)
            continue
        widest = max(widest, abs(second - first))
        if abs(second - first) * 1000.0 > SDC_TOLERANCE_PS:
            fail(f'{corner} {mode} {key[1]} {key[3]} slack: own constraints {first:.4f} ns, '
                 f'hand-off {second:.4f} ns', shown)
    if len(failures) - before > 10:
        say(f'FAIL  {corner} {mode}: {len(failures) - before - 10} more port slacks differ')
    return widest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--views', required=True)
    parser.add_argument('--root', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--corners', nargs='+', default=['slow', 'fast'])
    parser.add_argument('--liberty', nargs='+', required=True, help='CORNER="files" for each corner')
    parser.add_argument('--model', nargs='*', default=[], help='CORNER=FILE in place of the written model')
    parser.add_argument('--sdc', nargs='*', default=[], help='MODE_CORNER=FILE in place of the written constraints')
    parser.add_argument('--tolerance-ps', type=float, required=True)
    parser.add_argument('--threads', type=int, default=4)
    args = parser.parse_args()

    libraries = pairs(args.liberty)
    models = pairs(args.model)
    handoffs = pairs(args.sdc)
    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.join(args.views, 'drw.v')
    say(f'comparing the models in {args.views} with the flat block, tolerance {args.tolerance_ps:g} ps')
    wrapper = os.path.join(args.work, 'drw_top.v')
    if not os.path.exists(netlist):
        fail(f'there is no netlist {netlist}')
    elif not write_wrapper(netlist, wrapper):
        netlist = None

    for corner in args.corners:
        model = models.get(corner, os.path.join(args.views, f'drw_{corner}.lib'))
        spef = os.path.join(args.views, f'drw_{corner}.spef')
        missing = [path for path in (netlist, model, spef) if not path or not os.path.exists(path)]
        if corner not in libraries:
            fail(f'no Liberty given for the {corner} corner')
            continue
        if missing:
            fail(f'{corner} views missing: {" ".join(str(path) for path in missing)}')
            continue
        common = {'PORT_LIBERTY': libraries[corner], 'PORT_CORNER': corner, 'PORT_NETLIST': netlist}

        # Time the flat block with each mode's own constraints and with the hand-off copy
        for mode in ('func', 'shift'):
            forms = {'own': os.path.join(args.root, 'constraints', f'drw_{mode}.sdc'),
                     'hand-off': handoffs.get(f'{mode}_{corner}', os.path.join(args.views, f'drw_{mode}_{corner}.sdc'))}
            slacks = {}
            for form, sdc in forms.items():
                report = os.path.join(args.work, f'sdc_{mode}_{form}_{corner}.txt')
                log = os.path.join(args.work, f'sdc_{mode}_{form}_{corner}.log')
                if os.path.exists(report):
                    os.remove(report)
                if not os.path.exists(sdc):
                    fail(f'there is no {sdc}')
                    continue
                environment = dict(common, PORT_SDC=sdc, PORT_FORM=form, PORT_SPEF=spef, PORT_REPORT=report)
                status, text = run_sta(os.path.join(SCRIPTS, 'port_timing_sdc.tcl'), environment, log, args.threads)
                say(f'{corner}: timed the flat block with {os.path.relpath(sdc, args.root)}')
                after = text.split(f'port_timing: reading {sdc}', 1)[-1].split(f'port_timing: read {sdc}', 1)[0]
                complaints = [line for line in after.splitlines() if re.match(r'(Warning|Error)', line)]
                if status or f'port_timing: read {sdc}' not in text or complaints:
                    fail(f'{os.path.basename(sdc)} does not read cleanly: {(complaints or ["see " + log])[0]}')
                    continue
                slacks[form] = read_report(report, form, corner, SLACKS)
            if slacks.get('own') is None or slacks.get('hand-off') is None:
                continue
            before = len(failures)
            apart = compare_slacks(corner, mode, slacks['own'], slacks['hand-off'])
            if len(failures) == before:
                say(f'{corner}: drw_{mode}_{corner}.sdc reads on its own and gives the port slacks of '
                    f'constraints/drw_{mode}.sdc within {apart * 1000.0:.1f} ps')

        # Time the flat block and the model alike
        reports = {}
        for side in ('flat', 'model'):
            report = os.path.join(args.work, f'{side}_{corner}.txt')
            if os.path.exists(report):
                os.remove(report)
            environment = dict(common, PORT_SIDE=side, PORT_REPORT=report, PORT_SPEF=spef, PORT_MODEL=model,
                               PORT_WRAPPER=wrapper)
            status, text = run_sta(os.path.join(SCRIPTS, 'port_timing.tcl'), environment,
                                   os.path.join(args.work, f'{side}_{corner}.log'), args.threads)
            for line in text.splitlines():
                if line.startswith('port_timing: '):
                    print(line, flush=True)
            if status:
                fail(f'the {corner} {side} session ended with status {status}')
            reports[side] = read_report(report, side, corner)
        if reports['flat'] is None or reports['model'] is None:
            continue
        reports['model'].update(model_latency(model, corner))
        compare(corner, reports['flat'], reports['model'], args.tolerance_ps)

    if failures:
        say(f'FAIL, {len(failures)} items failed')
        return 1
    say('pass')
    return 0


if __name__ == '__main__':
    sys.exit(main())
