#!/usr/bin/env python3
# Hand-off views against the routed block

import argparse
import csv
import re
import subprocess
import sys

SIGNAL_LAYERS = ('Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5')


class Checks:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def check(self, passed, text):
        self.count += 1
        if not passed:
            self.failures += 1
        print('views: %s %s' % ('pass' if passed else 'FAIL', text))


def fail(message):
    print('views: %s' % message)
    print('views: FAIL')
    sys.exit(1)


# Abstract

def read_lef(path):
    macro = {'size': None, 'pins': {}, 'obs': {}}
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for raw in lef:
            line = raw.strip()
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'SIZE':
                macro['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
                macro['pins'][words[1]] = pin
            elif words[0] == 'DIRECTION' and pin is not None:
                pin['direction'] = words[1]
            elif words[0] == 'USE' and pin is not None:
                pin['use'] = words[1]
            elif words[0] == 'OBS':
                in_obs = True
                pin = None
            elif words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT':
                box = tuple(float(value) for value in words[1:5])
                if in_obs:
                    macro['obs'].setdefault(layer, []).append(box)
                elif pin is not None:
                    pin['shapes'].append((layer, box))
            elif words[0] == 'END' and len(words) > 1 and pin is not None and words[1] in macro['pins']:
                pin = None
    if macro['size'] is None:
        fail('no SIZE in %s' % path)
    return macro


def read_def(path):
    design = {'die': None, 'units': 1000, 'pins': {}}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if match:
        design['units'] = int(match.group(1))
    units = float(design['units'])
    match = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    if not match:
        fail('no DIEAREA in %s' % path)
    design['die'] = tuple(int(value) / units for value in match.groups())
    section = re.search(r'\nPINS \d+ ;(.*?)\nEND PINS', text, re.S)
    if not section:
        fail('no PINS section in %s' % path)
    for entry in section.group(1).split(';'):
        name = re.search(r'-\s+(\S+)\s+\+\s+NET', entry)
        if not name:
            continue
        direction = re.search(r'\+ DIRECTION (\w+)', entry)
        place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', entry)
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry):
            shapes.append((layer, tuple(int(v) for v in (x0, y0, x1, y1))))
        pin = {'direction': direction.group(1) if direction else None, 'shapes': []}
        if place is None:
            # Pins with several ports give each its own placement
            for port in re.split(r'\+ PORT', entry)[1:]:
                port_place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', port)
                for layer, x0, y0, x1, y1 in re.findall(
                        r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', port):
                    pin['shapes'].append((layer, placed_box(port_place, (int(x0), int(y0), int(x1), int(y1)),
                                                            units)))
        else:
            for layer, box in shapes:
                pin['shapes'].append((layer, placed_box(place, box, units)))
        design['pins'][name.group(1).replace('\\', '')] = pin
    return design


def placed_box(place, box, units):
    x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
    x0, y0, x1, y1 = box
    if orient == 'N':
        points = ((x0, y0), (x1, y1))
    elif orient == 'S':
        points = ((-x0, -y0), (-x1, -y1))
    elif orient == 'E':
        points = ((-y0, x0), (-y1, x1))
    elif orient == 'W':
        points = ((y0, -x0), (y1, -x1))
    elif orient == 'FN':
        points = ((-x0, y0), (-x1, y1))
    elif orient == 'FS':
        points = ((x0, -y0), (x1, -y1))
    elif orient == 'FE':
        points = ((y0, x0), (y1, x1))
    else:
        points = ((-y0, -x0), (-y1, -x1))
    xs = sorted(p[0] + x for p in points)
    ys = sorted(p[1] + y for p in points)
    return (xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units)


def inside(point, box, margin=0.0):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


def check_abstract(checks, lef, design, grid):
    die = design['die']
    width, height = die[2] - die[0], die[3] - die[1]
    size = lef['size']
    checks.check(abs(size[0] - width) < 0.005 and abs(size[1] - height) < 0.005,
                 'abstract size %.2f x %.2f um, routed die %.2f x %.2f um' % (size[0], size[1], width, height))

    # Pins: name, direction, layer and shape
    lef_names = set(lef['pins'])
    def_names = set(design['pins'])
    checks.check(lef_names == def_names, 'abstract has %d pins, routed block %d, %d in one only'
                 % (len(lef_names), len(def_names), len(lef_names ^ def_names)))
    wrong = []
    for name in sorted(lef_names & def_names):
        lef_pin = lef['pins'][name]
        def_pin = design['pins'][name]
        lef_shapes = sorted((layer, tuple(round(v, 3) for v in box)) for layer, box in lef_pin['shapes'])
        def_shapes = sorted((layer, tuple(round(v - die[i % 2], 3) for i, v in enumerate(box)))
                            for layer, box in def_pin['shapes'])
        if lef_pin['direction'] != def_pin['direction']:
            wrong.append('%s direction %s against %s' % (name, lef_pin['direction'], def_pin['direction']))
        elif lef_pin['use'] == 'SIGNAL' and lef_shapes != def_shapes:
            wrong.append('%s shapes %s against %s' % (name, lef_shapes[:2], def_shapes[:2]))
        elif lef_pin['use'] != 'SIGNAL' and set(s[0] for s in lef_shapes) != set(s[0] for s in def_shapes):
            wrong.append('%s layers differ' % name)
    for text in wrong[:10]:
        print('views: pin %s' % text)
    checks.check(not wrong, '%d of %d pins differ in direction, layer or shape' % (len(wrong), len(lef_names & def_names)))

    # Pin access from outside the block
    unreachable = []
    for name, pin in lef['pins'].items():
        if pin['use'] != 'SIGNAL':
            continue
        for layer, box in pin['shapes']:
            if not (box[0] <= 0.0 or box[1] <= 0.0 or box[2] >= size[0] or box[3] >= size[1]):
                unreachable.append(name)
    checks.check(not unreachable, '%d signal pins off the block edge %s' % (len(unreachable), unreachable[:5]))

    # Obstructions: every point of the signal layers but the pins
    for layer in SIGNAL_LAYERS:
        boxes = lef['obs'].get(layer, [])
        pins = [box for pin in lef['pins'].values() for shape_layer, box in pin['shapes'] if shape_layer == layer]
        open_points = 0
        samples = 0
        y = grid / 2.0
        while y < size[1]:
            x = grid / 2.0
            while x < size[0]:
                samples += 1
                point = (x, y)
                if not any(inside(point, box) for box in boxes) and not any(inside(point, box, 0.5) for box in pins):
                    open_points += 1
                x += grid
            y += grid
        checks.check(open_points == 0, '%s obstructed at %d of %d points on a %.0f um grid, pins aside'
                     % (layer, samples - open_points, samples, grid))


# Timing model

def read_liberty(path):
    """Return the table templates and, for each pin, its direction and its arcs with their first table entries."""
    templates = {}
    pins = {}
    template = None
    pin = None
    arc = None
    table = None
    values = ''
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            match = re.match(r'lu_table_template\((\w+)\)', line)
            if match:
                template = templates.setdefault(match.group(1), {})
                continue
            match = re.match(r'index_(\d)\("([^"]*)"\)', line)
            if match and template is not None and pin is None:
                template['index_' + match.group(1)] = [float(v) for v in match.group(2).split(',')]
                continue
            if re.match(r'bus\(', line):
                pin = None
                continue
            match = re.match(r'pin\("?([^")]+)"?\)', line)
            if match:
                pin = pins.setdefault(match.group(1), {'direction': None, 'arcs': []})
                template = None
                continue
            if pin is None:
                continue
            match = re.match(r'direction : (\w+);', line)
            if match:
                pin['direction'] = match.group(1)
                continue
            if line.startswith('timing()'):
                arc = {'related': None, 'type': None, 'tables': {}}
                pin['arcs'].append(arc)
                continue
            match = re.match(r'related_pin : "([^"]+)";', line)
            if match and arc is not None:
                arc['related'] = match.group(1)
                continue
            match = re.match(r'timing_type : (\w+);', line)
            if match and arc is not None:
                arc['type'] = match.group(1)
                continue
            match = re.match(r'(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)', line)
            if match and arc is not None:
                table = (match.group(1), match.group(2))
                values = ''
                continue
            if table is not None:
                values += line
                if ');' in line:
                    numbers = re.findall(r'-?\d+\.?\d*(?:e-?\d+)?', values.split('values(', 1)[-1])
                    arc['tables'][table[0]] = (table[1], float(numbers[0]))
                    table = None
    return templates, pins


def clock_of(related):
    return 'apb_clk' if related == 'apb_pclk' else 'core_clk'


def model_figures(templates, pins):
    """The model's setup, hold and clock-to-output figures at the first entry of each table.

    The first entries are at zero input and clock slew and at the output net's own capacitance.
    """
    figures = {}
    for name, pin in pins.items():
        for arc in pin['arcs']:
            if arc['related'] not in ('clk', 'apb_pclk'):
                continue
            if arc['type'] in ('setup_rising', 'hold_rising'):
                kind = 'setup' if arc['type'] == 'setup_rising' else 'hold'
                entries = [arc['tables'][t][1] for t in ('rise_constraint', 'fall_constraint') if t in arc['tables']]
                figures[(name, kind)] = (clock_of(arc['related']), max(entries))
            elif arc['type'] == 'rising_edge':
                entries = [arc['tables'][t][1] for t in ('cell_rise', 'cell_fall') if t in arc['tables']]
                figures[(name, 'output')] = (clock_of(arc['related']), max(entries))
    return figures


def check_timing(checks, corner, liberty, flat_csv, uncertainty, tolerance, skipped):
    templates, pins = read_liberty(liberty)
    figures = model_figures(templates, pins)
    figures = {key: value for key, value in figures.items() if key[0] not in skipped}
    flat = {}
    with open(flat_csv) as handle:
        for row in csv.DictReader(handle):
            if row['slack'] == 'none':
                continue
            period = float(row['period'])
            slack = float(row['slack'])
            # The flat slacks hold the clock uncertainty, which the model leaves to the chip's constraints
            if row['kind'] == 'setup':
                value = period - uncertainty[1] - slack
            elif row['kind'] == 'hold':
                value = -(slack + uncertainty[0])
            else:
                value = period - uncertainty[1] - slack
            flat[(row['port'], row['kind'])] = value
    missing = [key for key in figures if key not in flat]
    checks.check(not missing, '%s: %d model arcs, %d without a flat path %s'
                 % (corner, len(figures), len(missing), missing[:3]))
    worst = 0.0
    worst_key = None
    off = []
    for key, (clock, value) in sorted(figures.items()):
        if key not in flat:
            continue
        difference = value - flat[key]
        if abs(difference) > abs(worst):
            worst, worst_key = difference, key
        if abs(difference) > tolerance:
            off.append('%s %s model %.3f flat %.3f' % (key[0], key[1], value, flat[key]))
    for text in off[:10]:
        print('views: %s %s' % (corner, text))
    checks.check(not off, '%s: %d of %d arcs within %.0f ps of flat timing, worst %+.1f ps at %s'
                 % (corner, len(figures) - len(missing) - len(off), len(figures) - len(missing), tolerance * 1000,
                    worst * 1000, worst_key))


def main():
    parser = argparse.ArgumentParser(description='Check the abstract and timing models against the routed block.')
    parser.add_argument('--lef', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--grid', type=float, default=5.0, help='sample pitch of the obstruction check, um')
    parser.add_argument('--corner', action='append', default=[],
                        help='NAME=LIBERTY,FLAT_CSV for each corner; without the CSV the port list is written')
    parser.add_argument('--ports', help='write the model\'s ports and clocks to this file and stop')
    parser.add_argument('--tolerance', type=float, default=0.02, help='ns between model and flat timing')
    parser.add_argument('--uncertainty', default='0.05,0.2', help='hold and setup uncertainty of the SDC, ns')
    parser.add_argument('--skip', default='', help='ports, comma separated, whose timing the model is not compared on')
    args = parser.parse_args()

    if args.ports:
        name, files = args.corner[0].split('=', 1)
        templates, pins = read_liberty(files.split(',')[0])
        figures = model_figures(templates, pins)
        skipped = set(args.skip.split(',')) if args.skip else set()
        with open(args.ports, 'w') as handle:
            for port in sorted(set(key[0] for key in figures) - skipped):
                direction = pins[port]['direction']
                kind = 'output' if direction == 'output' else 'setup'
                clock = figures.get((port, kind), figures.get((port, 'hold')))[0]
                # The first load of the model's tables is the port net's own capacitance, so nothing is added
                handle.write('%s %s %s 0.0\n' % (port, direction, clock))
        print('views: wrote %d ports to %s, %d left out' % (len(set(key[0] for key in figures) - skipped),
                                                            args.ports, len(skipped)))
        return 0

    checks = Checks()
    check_abstract(checks, read_lef(args.lef), read_def(args.def_file), args.grid)
    uncertainty = tuple(float(v) for v in args.uncertainty.split(','))
    for entry in args.corner:
        name, files = entry.split('=', 1)
        liberty, flat_csv = files.split(',')
        check_timing(checks, name, liberty, flat_csv, uncertainty, args.tolerance,
                     set(args.skip.split(',')) if args.skip else set())
    print('views: %d of %d checks passed' % (checks.count - checks.failures, checks.count))
    print('views: %s' % ('PASS' if checks.failures == 0 else 'FAIL'))
    return 1 if checks.failures else 0


if __name__ == '__main__':
    sys.exit(main())
