#!/usr/bin/env python3
"""rv40_recon cell powers that a sign-off run's drop analysis used: ir_powers.py RUN_FOLDER NET OUT.

Reads the per-instance power list from the run folder's ir/NET.tcl (the sign-off command writes it there with its
inputs) and writes "instance watts" lines for scripts/ir_compare.tcl, so that a comparison can feed the same currents.
"""
import re
import sys


def main():
    folder, net, out = sys.argv[1:4]
    path = f"{folder}/ir/{net}.tcl"
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'^set ::so::watts \[list (.*)\]$', text, re.M)
    if not match:
        print(f"ir powers: no power list in {path}")
        return 1
    # The list is Tcl: inside its quotes a backslash stands before a bracket or a dollar sign
    values = [re.sub(r'\\(.)', r'\1', v) for v in re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))]
    if len(values) % 2 or not values:
        print(f"ir powers: cannot read the power list in {path}")
        return 1
    total = 0.0
    with open(out, "w") as handle:
        for name, watts in zip(values[0::2], values[1::2]):
            handle.write(f"{name} {watts}\n")
            total += float(watts)
    print(f"ir powers: {len(values) // 2} cell powers, {1000 * total:.2f} mW in all, from {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
