#!/usr/bin/env python3
# Cells of one unit by part, from a flat synthesized netlist

import argparse
import collections
import re
import sys


def fail(message):
    print(f"cells by part: {message}")
    print("cells by part: FAIL")
    sys.exit(1)


def read_directions(liberty_paths):
    directions = {}
    for path in liberty_paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


def read_cells(netlist_path):
    cells = []
    pattern = re.compile(r'^\s+(sg13g2_\w+|RM_\w+)\s+(\S+)\s+\($')
    connection = re.compile(r'^\s*\.(\w+)\((.*)\),?$')
    with open(netlist_path) as netlist:
        current = None
        for line in netlist:
            if current is None:
                match = pattern.match(line)
                if match:
                    current = (match.group(1), match.group(2).lstrip('\\'), {})
                continue
            if line.strip() == ');':
                cells.append(current)
                current = None
                continue
            match = connection.match(line.strip())
            if match:
                current[2][match.group(1)] = match.group(2).strip()
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--unit", required=True, help="instance path of the unit, such as u_deblocking_filter")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--part", action="append", required=True,
                        help="NAME=REGEX on the register name below the unit; the first that matches wins")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=REGEX on a cell name below the unit whose cells all belong to NAME")
    parser.add_argument("--feeder", action="append", default=[],
                        help="PART=NAME: logic outside PART's blocks that feeds only PART is counted as NAME")
    arguments = parser.parse_args()

    directions = read_directions(arguments.liberty)
    cells = read_cells(arguments.netlist)
    if not cells:
        fail(f"no cells read from {arguments.netlist}")
    prefix = arguments.unit + '.'
    parts = [tuple(entry.split('=', 1)) for entry in arguments.part]
    blocks = [tuple(entry.split('=', 1)) for entry in arguments.block]
    feeders = dict(tuple(entry.split('=', 1)) for entry in arguments.feeder)

    # Collect the unit's cells and their nets
    unit_cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    for master, name, pins in cells:
        if master not in directions:
            fail(f"no Liberty for {master}")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"no direction for {master}/{pin}")
            if direction == 'output':
                driver[net] = name
            else:
                loads[net].append(name)
        if name.startswith(prefix):
            unit_cells[name] = (master, pins)

    def kind(master):
        if re.match(r'sg13g2_(buf|tiehi|tielo)', master):
            return 'buffer'
        if re.match(r'sg13g2_s?df', master):
            return 'register'
        return 'logic'

    # Name each register and block cell's part
    def part_of_register(name):
        local = name[len(prefix):]
        for part, pattern in parts:
            if re.search(pattern, local):
                return part
        return 'control'

    fixed = {}
    for name, (master, pins) in unit_cells.items():
        local = name[len(prefix):]
        for part, pattern in blocks:
            if re.search(pattern, local):
                fixed[name] = part
                break
        else:
            if kind(master) == 'register':
                fixed[name] = part_of_register(name)

    # Give every other logic cell the parts of the registers that it feeds
    destinations = {}
    order = [name for name in unit_cells if name not in fixed]
    memo = {}

    def feeds(name, stack):
        if name in fixed:
            return {fixed[name]}
        if name not in unit_cells:
            return {'outside'}
        if name in memo:
            return memo[name]
        if name in stack:
            return set()
        stack.add(name)
        master, pins = unit_cells[name]
        result = set()
        for pin, net in pins.items():
            if directions[master].get(pin) != 'output':
                continue
            for load in loads.get(net, []):
                result |= feeds(load, stack)
        stack.discard(name)
        memo[name] = result
        return result

    sys.setrecursionlimit(100000)
    for name in order:
        destinations[name] = feeds(name, set())

    # Count by part: a cell that feeds one part belongs to it, others are shared
    counts = collections.Counter()
    for name, (master, pins) in unit_cells.items():
        if name in fixed:
            part = fixed[name]
        else:
            found = destinations[name] - {'outside'}
            if len(found) == 1:
                part = next(iter(found))
                part = feeders.get(part, part)
            elif not found:
                part = 'control'
            else:
                part = 'shared: ' + ' + '.join(sorted(found))
        counts[(part, kind(master))] += 1

    # Trace each logic cell back to the registers that feed it
    drivers_of = {}
    for name, (master, pins) in unit_cells.items():
        inputs = [net for pin, net in pins.items() if directions[master].get(pin) != 'output']
        drivers_of[name] = [driver.get(net) for net in inputs]
    source_memo = {}

    def sources(name, stack):
        if name in fixed:
            return {fixed[name]}
        if name not in unit_cells:
            return {'outside'}
        if name in source_memo:
            return source_memo[name]
        if name in stack:
            return set()
        stack.add(name)
        result = set()
        for source in drivers_of[name]:
            if source is not None:
                result |= sources(source, stack)
        stack.discard(name)
        source_memo[name] = result
        return result

    flows = collections.Counter()
    for name in order:
        if kind(unit_cells[name][0]) != 'logic':
            continue
        found_from = ' + '.join(sorted(sources(name, set()))) or 'constant'
        found_to = ' + '.join(sorted(destinations[name])) or 'nothing'
        flows[(found_from, found_to)] += 1

    names = sorted({part for part, _ in counts})
    print(f"{'part':56s} {'logic':>7s} {'register':>9s} {'cells':>7s} {'buffer':>7s}")
    total = collections.Counter()
    for part in names:
        logic = counts[(part, 'logic')]
        register = counts[(part, 'register')]
        buffer = counts[(part, 'buffer')]
        total['logic'] += logic
        total['register'] += register
        total['buffer'] += buffer
        print(f"{part:56s} {logic:7d} {register:9d} {logic + register:7d} {buffer:7d}")
    print(f"{'total':56s} {total['logic']:7d} {total['register']:9d} "
          f"{total['logic'] + total['register']:7d} {total['buffer']:7d}")

    # Logic cells by the parts that they read and the parts that they feed
    print()
    print(f"{'logic cells from':60s} {'to':60s} {'cells':>7s}")
    for (found_from, found_to), number in sorted(flows.items(), key=lambda item: -item[1]):
        print(f"{found_from:60s} {found_to:60s} {number:7d}")


if __name__ == '__main__':
    main()
