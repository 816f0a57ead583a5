#!/usr/bin/env python3
# Test GDS generator for the strict antenna check

import argparse
import os

import klayout.db as db

TOP = "antenna_gate"

# SG13G2 drawing layers, as the antenna deck reads them
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)

# Wire lengths in um, for Metal1 ratios of about 494, 6 and 210 on the 0.065 um2 gate
WIRE_WIDTH = 0.16
LONG_WIRE = 200.0
SHORT_WIRE = 2.0
MARGINAL_WIRE = 85.0


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def via1(cell, layout, x, y):
    box(cell, layout, VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(cell, layout, METAL1, x - 0.15, y - 0.15, x + 0.15, y + 0.15)
    box(cell, layout, METAL2, x - 0.15, y - 0.15, x + 0.15, y + 0.15)


def gate_on_wire(layout, cell, length):
    # Draw a 0.13 x 0.5 um gate with its poly contacted on the field
    box(cell, layout, ACTIV, 0.0, 0.0, 1.0, 0.5)
    box(cell, layout, GATPOLY, 0.435, -0.18, 0.565, 1.0)
    box(cell, layout, GATPOLY, 0.32, 0.9, 0.68, 1.26)
    box(cell, layout, CONT, 0.42, 1.0, 0.58, 1.16)
    box(cell, layout, METAL1, 0.35, 0.95, 0.65, 1.21)

    # Run the gate's Metal1 wire to the east
    box(cell, layout, METAL1, 0.5, 1.08 - WIRE_WIDTH / 2, 0.5 + length, 1.08 + WIRE_WIDTH / 2)
    return 0.5 + length, 1.08


def write(folder, name, layout):
    path = os.path.join(folder, name)
    layout.write(path)
    print(f"antenna case: wrote {path} (top {TOP})")


def new_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    return layout, layout.create_cell(TOP)


def long_wire(folder):
    layout, cell = new_layout()
    end_x, end_y = gate_on_wire(layout, cell, LONG_WIRE)

    # Return on Metal2 through Via1, with no diode anywhere on the net
    via1(cell, layout, end_x, end_y)
    box(cell, layout, METAL2, 0.5, end_y + 1.0, end_x + 0.1, end_y + 1.2)
    box(cell, layout, METAL2, end_x - 0.1, end_y, end_x + 0.1, end_y + 1.2)
    write(folder, "antenna_long.gds", layout)


def short_wire(folder):
    layout, cell = new_layout()
    gate_on_wire(layout, cell, SHORT_WIRE)
    write(folder, "antenna_short.gds", layout)


def marginal_wire(folder):
    layout, cell = new_layout()
    gate_on_wire(layout, cell, MARGINAL_WIRE)
    write(folder, "antenna_marginal.gds", layout)


def late_diode(folder):
    layout, cell = new_layout()
    end_x, end_y = gate_on_wire(layout, cell, LONG_WIRE)

    # Join a 0.36 um2 diode only through Metal2, which the kit's deck counts for the whole wire
    diode_x, diode_y = end_x + 2.0, end_y + 2.0
    box(cell, layout, ACTIV, diode_x - 0.3, diode_y - 0.3, diode_x + 0.3, diode_y + 0.3)
    box(cell, layout, CONT, diode_x - 0.08, diode_y - 0.08, diode_x + 0.08, diode_y + 0.08)
    via1(cell, layout, end_x, end_y)
    via1(cell, layout, diode_x, diode_y)
    box(cell, layout, METAL2, end_x - 0.15, end_y - 0.15, diode_x + 0.15, end_y + 0.15)
    box(cell, layout, METAL2, diode_x - 0.15, end_y - 0.15, diode_x + 0.15, diode_y + 0.15)
    write(folder, "antenna_late_diode.gds", layout)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    long_wire(args.folder)
    short_wire(args.folder)
    marginal_wire(args.folder)
    late_diode(args.folder)


if __name__ == "__main__":
    main()
