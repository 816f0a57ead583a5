#!/usr/bin/env python3
# Scan chain trace of a netlist

import argparse
import re
import sys

CHAINS = 16
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def fail(message):
    print(f"scan chains: {message}")
    print("scan chains: FAIL")
    sys.exit(1)


def net_name(text):
    return text.strip()


# Read the drivers of every net
def read_netlist(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    body = re.search(r"^module\s+rv40_recon\b.*?^endmodule", text, re.S | re.M)
    if body is None:
        fail(f"{path} holds no module rv40_recon")

    drivers = {}
    aliases = {}
    cells = 0
    scan_cells = 0
    for statement in body.group(0).split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "input", "output", "wire", "inout", "endmodule")):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        instance = INSTANCE.match(statement)
        if instance is None:
            fail(f"cannot parse statement '{statement[:80]}'")
        master, name, pins = instance.groups()
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins) if net}
        cells += 1
        scan_cells += "SCD" in connections
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (master, name.strip(), pin, connections)
    print(f"scan chains: read {cells} cells, {scan_cells} scan flip-flops, from {path}")
    return drivers, aliases, scan_cells


# Walk back from scan_out through flip-flops, buffers and inverters
def trace(chain, drivers, aliases):
    source = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    length = 0
    inversions = 0
    first = last = None
    for _ in range(200000):
        while net in aliases:
            net = aliases[net]
        if net == source:
            return length, inversions, first, last
        if net not in drivers:
            fail(f"chain {chain}: net {net} has no driver")
        master, name, pin, connections = drivers[net]
        if "SCD" in connections and pin in ("Q", "Q_N"):
            length += 1
            inversions += pin == "Q_N"
            last = last or name
            first = name
            net = connections["SCD"]
        elif re.match(r"sg13g2_(buf|clkbuf|dlygate)", master):
            net = connections["A"]
        elif re.match(r"sg13g2_(inv|clkinv)", master):
            inversions += 1
            net = connections["A"]
        else:
            fail(f"chain {chain}: net {net} is driven by {name} ({master}), not a scan path")
    fail(f"chain {chain}: no end after 200000 steps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="file for the simulator's chain lengths")
    arguments = parser.parse_args()

    drivers, aliases, scan_cells = read_netlist(arguments.netlist)
    lengths = []
    for chain in range(CHAINS):
        length, inversions, first, last = trace(chain, drivers, aliases)
        if length == 0:
            fail(f"chain {chain}: no flip-flop between scan_in and scan_out")
        print(f"scan chains: chain {chain:2d} {length:5d} flip-flops, {inversions} inversions, {first} to {last}")
        lengths.append(length)

    # Every scan flip-flop must sit on a chain
    if sum(lengths) != scan_cells:
        fail(f"{sum(lengths)} flip-flops in {CHAINS} chains, but the netlist has {scan_cells}")
    print(f"scan chains: {sum(lengths)} flip-flops in {CHAINS} chains")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as plusargs:
            for chain, length in enumerate(lengths):
                plusargs.write(f"+chain_length_{chain}={length}\n")
    print("scan chains: PASS")


if __name__ == "__main__":
    main()
