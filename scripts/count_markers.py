#!/usr/bin/env python3
# Marker count of a KLayout report database

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

SHOWN = 5
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
PROPERTY = re.compile(r"^\[#(\w+)\] float: (\S+)$")

# Cumulative metal ratio that the antenna deck writes with each Ant.b marker
METAL_RATIOS = {
    "Ant.b_Metal1": "m1_ratio",
    "Ant.b_Metal2": "sum_m1_m2",
    "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4",
    "Ant.b_Metal5": "sum_m1_m5",
    "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
}
METAL_LIMIT = 200.0


def fail(name, reason):
    print(f"{name}: FAIL, {reason}")
    sys.exit(1)


def read_items(path, name):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(name, f"cannot read {path} ({error})")
    if root.tag != "report-database" or root.find("items") is None:
        fail(name, f"{path} is not a marker database")

    categories = {node.findtext("name") for node in root.iter("category")}
    items = []
    for item in root.find("items").findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values = [value.text or "" for value in item.iter("value")]
        items.append((category, cell, values))
    return categories, items


def location(values):
    for value in values:
        if value.startswith("["):
            continue
        numbers = [float(text) for text in NUMBER.findall(value.split(":", 1)[-1])]
        if len(numbers) >= 2:
            xs, ys = numbers[0::2], numbers[1::2]
            return f"({min(xs):g}, {min(ys):g})"
    return "(no shape)"


def metal_ratio(category, values):
    wanted = METAL_RATIOS.get(category)
    for value in values:
        match = PROPERTY.match(value)
        if wanted and match and match.group(1) == wanted:
            return float(match.group(2))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--name", default="markers")
    parser.add_argument("--expect", action="append", default=[], help="category that the deck must write")
    parser.add_argument("--metal-allowance", type=float, default=None,
                        help="cumulative metal antenna ratio up to which an Ant.b marker stands")
    args = parser.parse_args()

    categories, items = read_items(args.report, args.name)
    missing = [category for category in args.expect if category not in categories]
    if missing:
        fail(args.name, f"no rule {', '.join(missing)} in {args.report}")

    # Sort markers into standing and failing
    standing = []
    failing = []
    for category, cell, values in items:
        ratio = metal_ratio(category, values)
        line = f"{category} in {cell} at {location(values)}"
        if ratio is not None:
            line += f", ratio {ratio:.1f}"

        # A ratio below the rule's limit means the report was misread, so the marker fails
        allowed = args.metal_allowance is not None and ratio is not None
        if allowed and METAL_LIMIT <= ratio <= args.metal_allowance:
            standing.append(line)
        else:
            failing.append(line)

    # Report the first markers of each kind
    for line in standing[:SHOWN]:
        print(f"{args.name}: within allowance {line}")
    for line in failing[:SHOWN]:
        print(f"{args.name}: marker {line}")
    if len(failing) > SHOWN:
        print(f"{args.name}: and {len(failing) - SHOWN} more markers")

    summary = f"{len(failing)} markers"
    if standing:
        summary += f", {len(standing)} within the allowance of {args.metal_allowance:g}"
    print(f"{args.name}: {'FAIL' if failing else 'PASS'}, {summary}")
    sys.exit(1 if failing else 0)


if __name__ == "__main__":
    main()
