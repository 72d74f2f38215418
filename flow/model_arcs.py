#!/usr/bin/env python3
# Timing model arcs

# This script edits the Liberty that write_timing_model writes, because OpenSTA's model
# generator gives each output only its latest clock-to-output arc and cannot leave the
# specified input driver out of the setup and hold arcs. Run by flow/views_model.tcl.

import bisect
import re
import sys

# Outputs whose early and late arrivals differ by less than this keep a single arc
EARLY_THRESHOLD_PS = 2.0


def say(text):
    print('model_arcs: ' + text, flush=True)


def stop(text):
    sys.exit('model_arcs: FAIL  ' + text)


# Find the group that opens at the brace at or after start, and return its end
def group_end(text, start):
    depth = 0
    for index in range(text.index('{', start), len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index + 1
    stop('unbalanced braces in the model')


def groups(text, opening):
    found = []
    for match in re.finditer(opening, text):
        found.append((match.start(), group_end(text, match.start()), match))
    return found


def read_timing(path):
    loads = {}
    drivers = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == 'arrival':
                port, start, load = words[1], words[2], float(words[3])
                values = [None if word == 'none' else float(word) for word in words[4:8]]
                loads.setdefault((port, start), []).append((load, values))
            elif words[0] == 'driver':
                drivers[words[1]] = (float(words[2]), float(words[3]))
    return loads, drivers


# Early less late arrival for each edge, against the load outside the model
def early_shift(points, port):
    points.sort()
    shifts = []
    for load, (rise_min, rise_max, fall_min, fall_max) in points:
        if None in (rise_min, rise_max, fall_min, fall_max):
            stop(f'{port} has no rising or falling arrival at {load} pF')
        shifts.append((load, min(0.0, rise_min - rise_max), min(0.0, fall_min - fall_max)))
    return shifts


def interpolate(shifts, load, column):
    loads = [point[0] for point in shifts]
    index = min(max(bisect.bisect_right(loads, load) - 1, 0), len(loads) - 2)
    (low, *low_values), (high, *high_values) = shifts[index], shifts[index + 1]
    weight = (load - low) / (high - low)
    return low_values[column] + weight * (high_values[column] - low_values[column])


# Keep one output edge of a clock-to-output arc
def one_edge(group, edge):
    other = 'fall' if edge == 'rise' else 'rise'
    for name in (f'cell_{other}', f'{other}_transition'):
        table = re.search(r'\n *' + name + r'\(', group)
        if not table:
            stop(f'no {name} table in a clock-to-output arc')
        group = group[:table.start()] + group[group_end(group, table.start()):]
    return group


def shift_values(group, name, shifts, pin_capacitance, column):
    table = re.search(name + r'\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);', group)
    if not table:
        stop(f'no one-dimensional {name} table in a clock-to-output arc')
    axis = [float(value) for value in table.group(1).split(',')]
    values = [float(value) for value in table.group(2).split(',')]
    moved = [value + interpolate(shifts, max(0.0, load - pin_capacitance), column)
             for load, value in zip(axis, values)]
    text = ','.join(f'{value:.5f}' for value in moved)
    return group[:table.start(2)] + text + group[table.end(2):]


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: model_arcs.py RAW_LIBERTY TIMING OUTPUT_LIBERTY')
    raw, timing, output = sys.argv[1:4]
    with open(raw) as source:
        text = source.read()
    loads, drivers = read_timing(timing)
    say(f'editing {raw} with {timing}')

    # Say in the library that it was edited
    comment = re.search(r'^( *comment *: )"";$', text, re.M)
    if not comment:
        stop('the model has no empty comment to fill in')
    text = text[:comment.end(1)] + '"write_timing_model, edited by flow/model_arcs.py";' + text[comment.end():]

    edits = []
    early_arcs = 0
    widest_shift = (0.0, '')
    corrected = 0
    widest_driver = (0.0, '')
    for start, end, match in groups(text, r'pin\("([^"]+)"\) \{'):
        pin = text[start:end]
        name = match.group(1)
        direction = re.search(r'direction : (\w+);', pin).group(1)
        capacitance = float(re.search(r'capacitance : ([\d.]+);', pin).group(1))
        arcs = groups(pin, r'timing\(\) \{')
        if 'clock : true;' in pin or not arcs:
            continue
        new_pin = pin
        for arc_start, arc_end, _ in reversed(arcs):
            arc = pin[arc_start:arc_end]
            kind = re.search(r'timing_type : (\w+);', arc).group(1)
            related = re.search(r'related_pin : "([^"]+)";', arc).group(1)

            # Take the driver's delay into the lumped pin out of each check
            # The SoC's timer adds it again, so setup less and hold more by that delay.
            if direction == 'input':
                if kind not in ('setup_rising', 'hold_rising', 'setup_falling', 'hold_falling'):
                    stop(f'input {name} has a {kind} arc, which this script does not handle')
                if name not in drivers:
                    stop(f'input {name} has checks but no driver delay')
                sign = -1.0 if kind.startswith('setup') else 1.0
                for edge, delay in zip(('rise', 'fall'), drivers[name]):
                    value = re.search(edge + r'_constraint\(scalar\) \{\s*values\("([-\d.]+)"\);', arc)
                    if not value:
                        stop(f'no scalar {edge} constraint on {name} {kind}')
                    arc = arc[:value.start(1)] + f'{float(value.group(1)) + sign * delay:.5f}' + arc[value.end(1):]
                    if delay > widest_driver[0]:
                        widest_driver = (delay, name)
                new_pin = new_pin[:arc_start] + arc + new_pin[arc_end:]
                continue

            # Add early clock-to-output arcs beside the latest
            # The timer takes the earliest arc for hold and the latest for setup. The early tables are the
            # late ones moved by the flat block's early less late arrival, taken at each load point, so the
            # slope of the output driver stays as write_timing_model found it. Each early arc holds one
            # output edge, because OpenSTA keeps only one of two groups with the same pins, type and edges.
            if kind != 'rising_edge':
                stop(f'output {name} has a {kind} arc, which this script does not handle')
            if (name, related) not in loads:
                stop(f'no arrivals for {name} from {related}')
            shifts = early_shift(loads[(name, related)], name)
            indent = re.search(r'\n( *)$', pin[:arc_start]).group(1)
            for column, edge in reversed(list(enumerate(('rise', 'fall')))):
                widest = min(point[1 + column] for point in shifts)
                if -widest * 1000.0 <= EARLY_THRESHOLD_PS:
                    continue
                early = shift_values(one_edge(arc, edge), f'cell_{edge}', shifts, capacitance, column)
                new_pin = new_pin[:arc_end] + '\n' + indent + early + new_pin[arc_end:]
                early_arcs += 1
                if widest < widest_shift[0]:
                    widest_shift = (widest, f'{name} {edge}')
        if direction == 'input' and new_pin != pin:
            corrected += 1
        edits.append((start, end, new_pin))

    for start, end, pin in reversed(edits):
        text = text[:start] + pin + text[end:]
    with open(output, 'w') as target:
        target.write(text)
    say(f'took the driver out of the checks of {corrected} inputs, '
        f'up to {widest_driver[0] * 1000.0:.1f} ps at {widest_driver[1]}')
    say(f'added {early_arcs} early clock-to-output arcs, '
        f'up to {widest_shift[0] * 1000.0:.1f} ps at {widest_shift[1] or "none"}')
    say(f'wrote {output}')


if __name__ == '__main__':
    main()
