#!/usr/bin/env python3
"""Compare the core clock tree of the ECO revision with the base, from two clock-tree check logs."""

import argparse
import re
import sys

LIMITS = {"insertion": 3.0, "skew": 0.6}
MATCH_NS = 0.1
PATTERN = re.compile(r"^clock tree: (\w+) (\w+) (?:pass|FAIL) (insertion delay|skew) ([0-9.]+) ns")


def read_log(path):
    """Return {(mode, corner): {"insertion": ns, "skew": ns}} and whether the log ended in PASS."""
    figures = {}
    passed = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line == "clock tree: PASS":
                passed = True
            found = PATTERN.match(line)
            if found:
                mode, corner, quantity, value = found.groups()
                key = "insertion" if quantity == "insertion delay" else "skew"
                figures.setdefault((mode, corner), {})[key] = float(value)
    return figures, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_log")
    parser.add_argument("eco_log")
    args = parser.parse_args()

    # Read both checks
    base, base_passed = read_log(args.base_log)
    eco, eco_passed = read_log(args.eco_log)
    failures = 0
    if not base or not eco:
        print("clock compare: FAIL, a log holds no insertion delay or skew lines")
        sys.exit(1)
    for name, passed in (("base", base_passed), ("ECO", eco_passed)):
        if not passed:
            print(f"clock compare: the {name} clock-tree check did not end in PASS")
            failures += 1

    # Compare each mode and corner
    print(f"{'mode':6} {'corner':8} {'quantity':10} {'base':>8} {'ECO':>8} {'change':>8}")
    for key in sorted(set(base) | set(eco)):
        for quantity in ("insertion", "skew"):
            if quantity not in base.get(key, {}) or quantity not in eco.get(key, {}):
                print(f"clock compare: {key[0]} {key[1]} {quantity} is missing from a log")
                failures += 1
                continue
            before = base[key][quantity]
            after = eco[key][quantity]
            change = after - before
            verdict = "pass"
            if after > LIMITS[quantity] or abs(change) > MATCH_NS:
                verdict = "FAIL"
                failures += 1
            print(f"{key[0]:6} {key[1]:8} {quantity:10} {before:8.3f} {after:8.3f} {change:+8.3f}  {verdict}")

    # Give the verdict
    if failures:
        print(f"clock compare: FAIL, {failures} items outside the limits or more than {MATCH_NS} ns from the base")
        sys.exit(1)
    print(f"clock compare: PASS, every insertion delay and skew within its limit and {MATCH_NS} ns of the base")


if __name__ == "__main__":
    main()
