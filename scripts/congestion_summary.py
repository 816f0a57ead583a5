#!/usr/bin/env python3
"""Summarize a global-route congestion dump (make congestion-map writes it).

For each dump: the tracks over capacity over the die and around the line banks (the gcells from 100 um west of
the east column's line banks to the east edge), and the fullest gcell in its fuller direction, as the congestion map measures it, with its place and the macros beside it.

Usage: congestion_summary.py DUMP.csv [DUMP.csv ...]
"""

import sys


def fail(message):
    print(f"congestion summary: {message}", file=sys.stderr)
    sys.exit(1)


def load(path):
    columns = rows = None
    macros = []
    layers = []
    gcells = []
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = [f for f in line.strip().split(",")]
            while fields and fields[-1] == "":
                fields.pop()
            if not fields:
                continue
            if fields[0] == "columns":
                columns = [float(v) for v in fields[1:]]
            elif fields[0] == "rows":
                rows = [float(v) for v in fields[1:]]
            elif fields[0] == "macro":
                macros.append((fields[1],) + tuple(float(v) for v in fields[2:]))
            elif fields[0] == "layers":
                layers = fields[1:]
            elif fields[0] == "gcell":
                gcells.append([float(v) for v in fields[1:]])
            elif fields[0] in ("die", ""):
                continue
            else:
                fail(f"{path}:{number}: unparsed line")
    if not columns or not rows or not layers or not gcells or not macros:
        fail(f"{path}: no columns, rows, layers, macros or gcells")
    return columns, rows, macros, layers, gcells


def main():
    if len(sys.argv) < 2:
        fail("give at least one dump")
    for path in sys.argv[1:]:
        columns, rows, macros, layers, gcells = load(path)
        banks = [m for m in macros if "line_bank" in m[0]]
        if not banks:
            fail(f"{path}: no line bank among the macros")
        east = min(m[1] for m in banks)
        over_all = over_east = 0.0
        fullest = (0.0, None)
        directions = sorted({layer.split(":")[-1] for layer in layers})
        for cell in gcells:
            x = columns[int(cell[0])]
            y = rows[int(cell[1])]
            for k, layer in enumerate(layers):
                capacity, usage = cell[2 + 2 * k], cell[3 + 2 * k]
                if usage > capacity:
                    over_all += usage - capacity
                    if x >= east - 100:
                        over_east += usage - capacity
            # As the congestion map does: usage against capacity in each direction, the fuller one
            for direction in directions:
                members = [k for k, layer in enumerate(layers) if layer.split(":")[-1] == direction]
                capacity = sum(cell[2 + 2 * k] for k in members)
                usage = sum(cell[3 + 2 * k] for k in members)
                if capacity > 0 and usage / capacity > fullest[0]:
                    fullest = (usage / capacity, (x, y, direction))
        ratio, (x, y, layer) = fullest
        near = sorted(macros, key=lambda m: min(abs(x - m[1]), abs(x - m[3])) + min(abs(y - m[2]), abs(y - m[4])))
        print(f"{path}: {over_all:.0f} tracks over capacity, {over_east:.0f} around the line banks (x >= {east - 100:.0f} um);"
              f" fullest gcell {ratio * 100:.0f}% ({layer}) at ({x:.0f}, {y:.0f}) um, nearest {near[0][0]} and {near[1][0]}")


if __name__ == "__main__":
    main()
