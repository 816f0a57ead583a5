#!/usr/bin/env python3
"""Split the sign-off power check's instance table by unit and by group.

Reads a sign-off run folder (the one that holds power/instances.tsv,
layout/final.v and activity/activity.tcl) and prints, in reStructuredText:

- power by group: flip-flops clocked in every cycle (no clock gate between
  them and the clock port), gated flip-flops, clock tree (buffers, inverters
  and clock gates on a clock net), SRAMs by macro, logic;
- power by unit (the first level of the hierarchy) and group;
- the share of cycles in which each SRAM's enable is high, from the workload's activity.

The groups come from the netlist: the clock network is traced from the clock
ports through buffers, inverters and clock gates. The activity of each
flip-flop's clock pin is read as a cross-check: a flip-flop with no gate above
it must toggle its clock pin at the clock port's rate.

With --compare OLD.json (the --json of an earlier run) it also prints both runs by group and by unit.

Usage: power_split.py RUN_FOLDER [--json OUT.json] [--compare OLD.json]
"""

import argparse
import json
import re
import sys
from collections import defaultdict

CLOCK_PORTS = ("clk", "apb_pclk")
FLOP = re.compile(r"^sg13g2_s?dfr")
GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
MACRO = re.compile(r"^RM_IHPSG13")


def fail(message):
    print(f"power_split: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    """Return {instance: (cell, {pin: net})} from a flat Verilog netlist."""
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    statement = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for chunk in body.split(";\n"):
        chunk = chunk.strip()
        if not chunk or chunk.startswith(("wire", "input", "output", "assign", "endmodule", "//")):
            continue
        match = statement.match(chunk + ";")
        if not match:
            continue
        cell, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
        connections = {}
        for pin, net in connection.findall(pins):
            net = unescape(net)
            if net:
                connections[pin] = net
        instances[name] = (cell, connections)
    if not instances:
        fail(f"no instance read from {path}")
    return instances


def read_activity(path):
    """Return {pin: toggles per second} from the workload's activity script."""
    activity = {}
    line_re = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = line_re.match(line)
        if match:
            name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity read from {path}")
    return activity


def trace_clocks(instances):
    """Return (clock-tree instances, {flip-flop: gated}, {net: gated}, {flip-flop: clock port})."""
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, cell, pin))
    gated_net = {port: False for port in CLOCK_PORTS}
    root = {port: port for port in CLOCK_PORTS}
    frontier = list(CLOCK_PORTS)
    tree = set()
    flops = {}
    flop_root = {}
    while frontier:
        net = frontier.pop()
        for name, cell, pin in loads.get(net, []):
            if FLOP.match(cell) and pin == "CLK":
                flops[name] = gated_net[net]
                flop_root[name] = root[net]
            elif GATE.match(cell) and pin == "CLK":
                tree.add(name)
                out = instances[name][1].get("GCLK")
                if out and out not in gated_net:
                    gated_net[out] = True
                    root[out] = root[net]
                    frontier.append(out)
            elif BUFFER.match(cell) and pin == "A":
                tree.add(name)
                out = instances[name][1].get("X") or instances[name][1].get("Y")
                if out and out not in gated_net:
                    gated_net[out] = gated_net[net]
                    root[out] = root[net]
                    frontier.append(out)
    return tree, flops, gated_net, flop_root


def unit_of(name):
    first = name.split(".")[0]
    return first if first.startswith("u_") and "." in name else "top level"


def compare(old, new):
    """Print an earlier run beside this one, by group (SRAMs together) and by unit (macros together)."""
    def groups(figures):
        out = {}
        for group, value in figures["groups"].items():
            key = "SRAMs" if group.startswith("SRAM") else group
            count, power = out.get(key, (0, 0.0))
            out[key] = (count + value["instances"], power + value["mw"])
        return out

    def units(figures):
        out = defaultdict(float)
        for unit, values in figures["units"].items():
            key = "SRAM macros" if unit.startswith(("u_coef_bank", "u_ref_bank", "u_mb_buffer", "u_line_bank", "u_above")) else unit
            out[key] += sum(values.values())
        return out

    rule = "=" * 35 + ("  " + "=" * 9 + "  " + "=" * 7) * 2 + "  " + "=" * 7
    print(f"\nBy group, the earlier run beside this one\n\n{rule}")
    print(f"{'group':35}  {'cells':>9}  {'mW':>7}  {'cells':>9}  {'mW':>7}  {'change':>7}")
    print(rule)
    old_groups, new_groups = groups(old), groups(new)
    for key in ["flip-flops, clocked every cycle", "flip-flops, gated", "clock-tree buffers", "clock gates", "SRAMs",
                "logic and data buffers"]:
        (old_count, old_power), (new_count, new_power) = old_groups.get(key, (0, 0.0)), new_groups.get(key, (0, 0.0))
        print(f"{key:35}  {old_count:9,d}  {old_power:7.2f}  {new_count:9,d}  {new_power:7.2f}  {new_power - old_power:+7.2f}")
    print(f"{'total':35}  {'':9}  {old['total_mw']:7.2f}  {'':9}  {new['total_mw']:7.2f}  "
          f"{new['total_mw'] - old['total_mw']:+7.2f}")
    print(rule)
    rule = "=" * 25 + ("  " + "=" * 7) * 3
    print(f"\nBy unit, the earlier run beside this one, mW\n\n{rule}")
    print(f"{'unit':25}  {'before':>7}  {'after':>7}  {'change':>7}")
    print(rule)
    old_units, new_units = units(old), units(new)
    for key in sorted(set(old_units) | set(new_units), key=lambda k: -old_units.get(k, 0.0)):
        print(f"{key:25}  {old_units.get(key, 0.0):7.2f}  {new_units.get(key, 0.0):7.2f}  "
              f"{new_units.get(key, 0.0) - old_units.get(key, 0.0):+7.2f}")
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--json", help="write the figures here too")
    parser.add_argument("--compare", help="an earlier run's --json, to print beside this one")
    args = parser.parse_args()

    table = f"{args.run}/power/instances.tsv"
    instances = read_netlist(f"{args.run}/layout/final.v")
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    tree, flops, _, flop_root = trace_clocks(instances)
    clock_rate = activity.get("clk", (0.0, 0.0))[0]
    if clock_rate <= 0:
        fail("no activity on the clock port clk")

    by_group = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    macros = {}
    free_clock_rates = []
    seen = 0
    header = None
    for line in open(table):
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            if fields[:2] != ["instance", "cell"] or fields[-1] != "total_w":
                fail(f"unexpected header in {table}: {fields}")
            continue
        if len(fields) != len(header):
            fail(f"unparsed line in {table}: {line.strip()}")
        name, cell, total = fields[0], fields[1], float(fields[-1])
        seen += 1
        if MACRO.match(cell):
            group = "SRAM " + cell.replace("RM_IHPSG13_1P_", "").replace("_c2_bm_bist", "")
            macros[name] = total
        elif FLOP.match(cell):
            if name not in flops:
                fail(f"flip-flop {name} has no traced clock")
            group = "flip-flops, gated" if flops[name] else "flip-flops, clocked every cycle"
            if not flops[name]:
                port_rate = activity.get(flop_root[name], (0.0, 0.0))[0]
                if port_rate <= 0:
                    fail(f"no activity on the clock port {flop_root[name]}")
                free_clock_rates.append(activity.get(f"{name}.CLK", (0.0, 0.0))[0] / port_rate)
        elif name in tree:
            group = "clock gates" if GATE.match(cell) else "clock-tree buffers"
        else:
            group = "logic and data buffers"
        by_group[group][0] += 1
        by_group[group][1] += total
        by_unit[unit_of(name)][group] += total
    if seen == 0:
        fail(f"no instance in {table}")

    total_mw = sum(v[1] for v in by_group.values()) * 1e3
    print(f"Power by group, {args.run}: {total_mw:.2f} mW in {seen} instances\n")
    print("=" * 34 + " " + "=" * 9 + " " + "=" * 9)
    print(f"{'group':34} {'instances':>9} {'mW':>9}")
    print("=" * 34 + " " + "=" * 9 + " " + "=" * 9)
    for group in sorted(by_group, key=lambda g: -by_group[g][1]):
        count, power = by_group[group]
        print(f"{group:34} {count:9d} {power * 1e3:9.2f}")
    print("=" * 34 + " " + "=" * 9 + " " + "=" * 9)
    print()
    short = {"flip-flops, clocked every cycle": "FF free", "flip-flops, gated": "FF gated",
             "clock-tree buffers": "tree", "clock gates": "gates", "logic and data buffers": "logic"}
    columns = ["FF free", "FF gated", "tree", "gates", "logic", "SRAM"]
    print("Power by unit, mW (clock-tree buffers stand at the top level, with repair buffers)\n")
    rule = "=" * 22 + (" " + "=" * 8) * (len(columns) + 1)
    print(rule)
    print(f"{'unit':22}" + "".join(f" {c:>8}" for c in columns) + f" {'total':>8}")
    print(rule)
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        row = defaultdict(float)
        for group, power in by_unit[unit].items():
            row["SRAM" if group.startswith("SRAM") else short[group]] += power * 1e3
        print(f"{unit:22}" + "".join(f" {row[c]:8.2f}" for c in columns) + f" {sum(row.values()):8.2f}")
    print(rule)
    print()
    cycles = clock_rate / 2
    print("SRAMs: power and the share of cycles with the enable high on the workload\n")
    print("=" * 22 + " " + "=" * 8 + " " + "=" * 8)
    print(f"{'macro':22} {'mW':>8} {'enable':>8}")
    print("=" * 22 + " " + "=" * 8 + " " + "=" * 8)
    for name in sorted(macros):
        enable = activity.get(f"{name}.A_MEN")
        if enable is None:
            fail(f"no activity on {name}.A_MEN")
        print(f"{name.split('.')[0]:22} {macros[name] * 1e3:8.2f} {enable[1]:8.3f}")
    print("=" * 22 + " " + "=" * 8 + " " + "=" * 8)
    if free_clock_rates:
        low = sum(1 for r in free_clock_rates if r < 0.99)
        print(f"\nCross-check: {len(free_clock_rates)} ungated flip-flops, {low} with a clock pin toggling"
              f" below 99% of their clock port's rate")
        if low:
            fail("an ungated flip-flop's clock pin does not toggle at the clock rate")
    figures = {"total_mw": total_mw,
               "groups": {g: {"instances": v[0], "mw": v[1] * 1e3} for g, v in by_group.items()},
               "units": {u: {g: p * 1e3 for g, p in gs.items()} for u, gs in by_unit.items()},
               "macros_mw": {n: p * 1e3 for n, p in macros.items()}}
    if args.compare:
        compare(json.load(open(args.compare)), figures)
    if args.json:
        json.dump(figures, open(args.json, "w"), indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
