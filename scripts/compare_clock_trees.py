#!/usr/bin/env python3
"""Compare the core clock tree of the ECO revision with the base, from two clock-tree check logs.

With --against-release LABEL the first log is a release's and the second a new base's: then only what the chip
balances to is held to the release (the insertion delay at each mode and corner, and the mean arrival at each
interface's port registers, within 0.1 ns), while skew is held to its limit and the rest is shown."""

import argparse
import re
import sys

LIMITS = {"insertion": 3.0, "skew": 0.6}
MATCH_NS = 0.1
MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
INTERFACES = ("syntax", "reference", "pixels", "apb", "scan")
NUMBER = r"(-?\d+\.\d+)"
TREE = re.compile(r"^clock tree: (\w+) (\w+) (?:pass|FAIL) (insertion delay|skew) " + NUMBER + " ns")
TREE_START = re.compile(r"^clock tree: \w+ \w+ (?:pass|FAIL) (?:insertion delay|skew) ")
PORTS = re.compile(r"^clock tree: (\w+) (\w+) port registers (\w+): (\d+), mean " + NUMBER + " ns, earliest "
                   + NUMBER + " ns, latest " + NUMBER + " ns$")
PORTS_START = re.compile(r"^clock tree: \w+ \w+ port registers ")


def in_order(keys):
    """Sort keys of mode, corner and interface in the order of the check, unknown names last."""
    orders = (MODES, CORNERS, INTERFACES)
    return sorted(keys, key=lambda key: [(order.index(part), "") if part in order else (len(order), part)
                                         for part, order in zip(key, orders)])


def read_log(path):
    """Return the tree figures, the port-register figures, the unparsed lines and whether the log ended in PASS."""
    tree = {}
    ports = {}
    unparsed = []
    passed = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line == "clock tree: PASS":
                passed = True
            found = TREE.match(line)
            if found:
                mode, corner, quantity, value = found.groups()
                key = "insertion" if quantity == "insertion delay" else "skew"
                tree.setdefault((mode, corner), {})[key] = float(value)
                continue
            found = PORTS.match(line)
            if found:
                mode, corner, interface, count, mean, earliest, latest = found.groups()
                ports[(mode, corner, interface)] = {
                    "count": int(count), "mean": float(mean), "earliest": float(earliest), "latest": float(latest)}
                continue
            if TREE_START.match(line) or PORTS_START.match(line):
                unparsed.append(line)
    return tree, ports, unparsed, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_log")
    parser.add_argument("eco_log")
    parser.add_argument("--against-release", metavar="LABEL",
                        help="the first log is this release's; judge insertion delay and mean arrivals only")
    args = parser.parse_args()
    release = args.against_release
    old_name, new_name = (f"release {release}", "new base") if release else ("base", "ECO")

    # Read both checks
    print(f"clock compare: reading {args.base_log} and {args.eco_log}")
    logs = {}
    for name, path in (("base", args.base_log), ("ECO", args.eco_log)):
        try:
            logs[name] = read_log(path)
        except OSError as error:
            print(f"clock compare: cannot read the {name} log: {error}")
            print("clock compare: FAIL")
            sys.exit(1)
    base_tree, base_ports, _, _ = logs["base"]
    eco_tree, eco_ports, _, _ = logs["ECO"]
    failures = 0
    if not base_tree or not eco_tree:
        print("clock compare: FAIL, a log holds no insertion delay or skew lines")
        sys.exit(1)
    for name, (_, _, unparsed, passed) in logs.items():
        if not passed:
            print(f"clock compare: the {name} clock-tree check did not end in PASS")
            failures += 1
        for line in unparsed:
            print(f"clock compare: unparsed line in the {name} log: {line}")
            failures += 1

    # Compare the insertion delay and skew of each mode and corner
    if release:
        print(f"columns: {old_name} first, {new_name} second")
    print(f"{'mode':6} {'corner':8} {'quantity':10} {'base':>8} {'ECO':>8} {'change':>8}")
    expected = {(mode, corner) for mode in MODES for corner in CORNERS}
    for key in in_order(expected | set(base_tree) | set(eco_tree)):
        for quantity in ("insertion", "skew"):
            if quantity not in base_tree.get(key, {}) or quantity not in eco_tree.get(key, {}):
                print(f"clock compare: {key[0]} {key[1]} {quantity} is missing from a log")
                failures += 1
                continue
            before = base_tree[key][quantity]
            after = eco_tree[key][quantity]
            change = after - before
            verdict = "pass"
            if after > LIMITS[quantity] or (abs(change) > MATCH_NS and not (release and quantity == "skew")):
                verdict = "FAIL"
                failures += 1
            print(f"{key[0]:6} {key[1]:8} {quantity:10} {before:8.3f} {after:8.3f} {change:+8.3f}  {verdict}")

    # Compare the clock arrival at each interface's port registers
    # The ECO keeps every base cell, so a change in the number of port registers means the two sets differ.
    print()
    print(f"{'mode':6} {'corner':8} {'interface':10} {'registers':>9}  {'mean base':>9} {'ECO':>6} {'change':>7}"
          f"  {'earliest':>8} {'ECO':>6}  {'latest':>6} {'ECO':>6} {'change':>7}")
    expected = {(mode, corner, interface) for mode in MODES for corner in CORNERS for interface in INTERFACES}
    for key in in_order(expected | set(base_ports) | set(eco_ports)):
        mode, corner, interface = key
        missing = [name for name, ports in (("base", base_ports), ("ECO", eco_ports)) if key not in ports]
        if missing:
            print(f"clock compare: {mode} {corner} port registers {interface} missing from the {' and '.join(missing)} log")
            failures += 1
            continue
        before = base_ports[key]
        after = eco_ports[key]
        mean_change = after["mean"] - before["mean"]
        latest_change = after["latest"] - before["latest"]
        verdict = "pass"
        if release:
            if abs(mean_change) > MATCH_NS:
                verdict = "FAIL"
                failures += 1
        elif abs(mean_change) > MATCH_NS or abs(latest_change) > MATCH_NS or before["count"] != after["count"]:
            verdict = "FAIL"
            failures += 1
        registers = f"{before['count']}" if before["count"] == after["count"] else f"{before['count']}/{after['count']}"
        print(f"{mode:6} {corner:8} {interface:10} {registers:>9}  {before['mean']:9.3f} {after['mean']:6.3f}"
              f" {mean_change:+7.3f}  {before['earliest']:8.3f} {after['earliest']:6.3f}"
              f"  {before['latest']:6.3f} {after['latest']:6.3f} {latest_change:+7.3f}  {verdict}")

    # Give the verdict
    if failures:
        print(f"clock compare: FAIL, {failures} items missing, unparsed, outside the limits or more than {MATCH_NS} ns "
              f"from {old_name + chr(39) + 's' if release else 'the base'}")
        sys.exit(1)
    if release:
        print(f"clock compare: PASS, every insertion delay and skew within its limit, and every insertion delay and "
              f"mean port-register arrival within {MATCH_NS} ns of {old_name}'s")
    else:
        print(f"clock compare: PASS, every insertion delay and skew within its limit, and every figure and port-register "
              f"arrival within {MATCH_NS} ns of the base")


if __name__ == "__main__":
    main()
