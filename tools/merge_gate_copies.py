#!/usr/bin/env python3
"""Copy a flat netlist with each clock gate copy merged back into its gate."""

import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)(?=\s*[,)]|\s*$)", re.S)
COPY = re.compile(r"^(.*)_split\d+$")
GATE_CELL = "sg13g2_slgcp_1"


def escaped(name):
    return name + " " if name.startswith("\\") else name


def fail(message):
    sys.exit("merge_gate_copies: " + message)


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()

    # Read every cell with its connections
    cells = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        cells[match.group(2).strip()] = (match.group(1), pins, match.span())

    # Map each buffer, delay cell and inverter output to the cell
    drivers = {}
    for name, (cell, pins, _) in cells.items():
        if re.match(r"sg13g2_(buf|dlygate4sd[123])_", cell) and "X" in pins:
            drivers[pins["X"]] = (cell, pins["A"])
        elif re.match(r"sg13g2_inv_", cell) and "Y" in pins:
            drivers[pins["Y"]] = (cell, pins["A"])

    # Follow a net back through buffers, delay cells and pairs of inverters
    def source_of(net):
        inverted = False
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            cell, net = drivers[net]
            if cell.startswith("sg13g2_inv_"):
                inverted = not inverted
        return net, inverted

    # Check that each copy takes the same clock, enable and test enable as its gate
    renames = {}
    removed = []
    for name, (cell, pins, _) in cells.items():
        match = COPY.match(name.lstrip("\\"))
        if cell != GATE_CELL or not match:
            continue
        original = "\\" + match.group(1) if name.startswith("\\") else match.group(1)
        if original not in cells or cells[original][0] != GATE_CELL:
            fail("%s has no gate %s" % (name, original))
        original_pins = cells[original][1]
        for pin in ("CLK", "GATE", "SCE"):
            if source_of(pins[pin]) != source_of(original_pins[pin]):
                fail("%s takes %s from %s, its gate %s from %s" % (name, pin, source_of(pins[pin]), original,
                                                                   source_of(original_pins[pin])))
        renames[pins["GCLK"]] = original_pins["GCLK"]
        removed.append(name)
    if not removed:
        fail("no clock gate copy in %s" % source)

    # Drive each copy's loads from its gate, and drop the copy
    edits = []
    for name, (cell, pins, span) in cells.items():
        if name in removed:
            edits.append((span, ""))
        elif any(net in renames for net in pins.values()):
            body = ",\n    ".join(".%s(%s)" % (pin, escaped(renames.get(net, net))) for pin, net in pins.items())
            edits.append((span, "\n %s %s (%s);" % (cell, escaped(name), body)))
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    open(target, "w").write(text)
    print("merge_gate_copies: %d copies of %d gates merged, netlist in %s"
          % (len(removed), len(set(renames.values())), target))


if __name__ == "__main__":
    main()
