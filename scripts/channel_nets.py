#!/usr/bin/env python3
"""Nets at the macro channels: mouth and strip-end counts by pin class, hotspot nets and detours.

Reads the dump of scripts/channel_nets.tcl and, where given, the router's guides and the congestion dump
of flow/congestion_map.tcl, and prints:

  channels   each gap between two macros of a column: its box, which pin edges face it, and
             - structural: the distinct register-to-pin nets of the pin edges that face it, by pin
               class, each traced back through buffers and delay cells to the cell that drives it;
             - mouth: the distinct nets with a pin inside the channel and one outside it, which must
               cross the channel's open end (the west end, where a strip is flush with the east edge);
  ends       each strip: the nets with pins north and south of it and a pin within its width, which
             are routed round one of its ends, by pin class and by the kind of cell that splits them;
  usage      with --congestion: each layer's usage against its capacity at the tightest gcells, at
             each channel's mouth and at each strip's east end;
  hotspot    with --guides and --congestion: the nets whose guides cross the fullest gcells, with
             their pins and the cells on them (written whole to --hotspot-csv);
  detours    where the dump has detailed wires: the nets with the longest routed length over the
             half-perimeter of their pins.

Pin classes: address (A_ADDR), write data (A_DIN), mask (A_BM), read data (A_DOUT), controls (A_MEN,
A_WEN, A_REN); clock, tie and BIST pins are counted apart. Tie cells drive one pin each and are not nets
of the channel.

Usage: channel_nets.py NETS.csv [--guides route.guide] [--congestion DUMP.csv] [--hotspots N]
                       [--hotspot-csv OUT.csv] [--detours N] [--column-x X]
"""

import argparse
import collections
import re
import sys

CLASSES = ["address", "write data", "mask", "read data", "controls"]


def fail(message):
    print(f"channel nets: {message}", file=sys.stderr)
    sys.exit(1)


def pin_class(pin):
    if pin.startswith("A_BIST"):
        return "bist"
    if pin.startswith("A_ADDR"):
        return "address"
    if pin.startswith("A_DIN"):
        return "write data"
    if pin.startswith("A_BM"):
        return "mask"
    if pin.startswith("A_DOUT"):
        return "read data"
    if pin in ("A_MEN", "A_WEN", "A_REN"):
        return "controls"
    if pin == "A_CLK":
        return "clock"
    if pin == "A_DLY":
        return "tie"
    fail(f"macro pin {pin} has no class")


def cell_kind(inst, master):
    """The kind of a cell that can split a net between its driver and its loads."""
    if inst == "PIN":
        return "port"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if inst.startswith("hold"):
        return "hold delay"
    if re.match(r"(rebuffer|load_slew|fanout|max_cap|wire|split|remap|gate_split)", inst):
        return "repair"
    if re.match(r"(input|output)\d", inst):
        return "port buffer"
    if inst.startswith("clk") or "clock" in inst:
        return "clock"
    if re.match(r"(scan_enable_tree|core_reset_tree|apb_reset_tree)", inst):
        return "enable tree"
    if "_buf_" in master or "dly" in master:
        return "synthesis buffer"
    return "logic"


def is_buffer(master):
    return ("_buf_" in master or "dlygate" in master or "dlyb" in master) and "clk" not in master


def load(path):
    die = core = None
    macros = {}
    nets = {}
    terms = collections.defaultdict(list)
    inst_pins = collections.defaultdict(dict)
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.rstrip("\n").split(",")
            kind = fields[0]
            try:
                if kind == "die":
                    die = tuple(float(v) for v in fields[1:5])
                elif kind == "core":
                    core = tuple(float(v) for v in fields[1:5])
                elif kind == "macro":
                    macros[fields[1]] = {"master": fields[2], "box": tuple(float(v) for v in fields[3:7]),
                                         "orient": fields[7]}
                elif kind == "net":
                    nets[fields[1]] = {"routed": float(fields[2]), "pins": int(fields[3])}
                elif kind == "term":
                    _, net, inst, master, pin, x, y, io = fields
                    terms[net].append((inst, master, pin, float(x), float(y), io))
                    if inst != "PIN":
                        inst_pins[inst][pin] = (net, io, master)
                elif kind == "":
                    continue
                else:
                    fail(f"{path}:{number}: unparsed line")
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
    if die is None or core is None or not macros or not nets:
        fail(f"{path}: no die, core, macros or nets")
    for net, entry in nets.items():
        if len(terms[net]) != entry["pins"]:
            fail(f"{path}: net {net} lists {entry['pins']} pins and has {len(terms[net])}")
    return die, core, macros, nets, terms, inst_pins


def driver_of(net, terms):
    for term in terms.get(net, []):
        if term[5] == "out":
            return term
    return None


def root_driver(net, terms, inst_pins, limit=64):
    """Follow a net back through buffers and delay cells to the cell that drives it."""
    seen = 0
    while seen < limit:
        term = driver_of(net, terms)
        if term is None or term[0] == "PIN" or not is_buffer(term[1]):
            return net, term
        inputs = [entry[0] for pin, entry in inst_pins[term[0]].items() if entry[1] == "in"]
        if len(inputs) != 1:
            return net, term
        net = inputs[0]
        seen += 1
    fail(f"net {net}: no driver within {limit} buffers")


def pin_edge(macro, pin_ys):
    """The y of a macro's pin edge, and whether the pins face south or north."""
    box = macro["box"]
    mean = sum(pin_ys) / len(pin_ys)
    return ("south", box[1]) if abs(mean - box[1]) < abs(mean - box[3]) else ("north", box[3])


def inside(box, x, y, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nets")
    parser.add_argument("--guides")
    parser.add_argument("--congestion")
    parser.add_argument("--hotspots", type=int, default=3)
    parser.add_argument("--hotspot-csv")
    parser.add_argument("--detours", type=int, default=10)
    parser.add_argument("--area", action="append", default=[],
                        help="LABEL:x0,y0,x1,y1 in um, a region whose usage is printed, such as the router's tightest area")
    args = parser.parse_args()

    die, core, macros, nets, terms, inst_pins = load(args.nets)

    # Macro pins and their nets
    terms_by_macro = collections.defaultdict(list)
    for net, entries in terms.items():
        for term in entries:
            if term[0] in macros:
                terms_by_macro[term[0]].append((net,) + term)
    for name, macro in macros.items():
        ys = [t[5] for t in terms_by_macro[name]]
        if not ys:
            fail(f"macro {name} has no connected pin")
        macro["edge"] = pin_edge(macro, ys)
    # Columns: macros that share their west edge
    columns = collections.defaultdict(list)
    for name, macro in macros.items():
        columns[round(macro["box"][0], 1)].append(name)

    def short(name):
        return name.split(".")[0]

    def net_class(net):
        """The class of a net that reaches a macro pin, through buffers and delay cells going forward."""
        frontier = [net]
        seen = set()
        found = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for term in terms.get(current, []):
                if term[0] in macros and term[5] == "in":
                    found.add(pin_class(term[2]))
                elif term[5] == "in" and term[0] != "PIN" and is_buffer(term[1]):
                    for pin, entry in inst_pins[term[0]].items():
                        if entry[1] == "out":
                            frontier.append(entry[0])
            for term in terms.get(current, []):
                if term[0] in macros and term[5] == "out":
                    found.add(pin_class(term[2]))
        found.discard("tie")
        found.discard("bist")
        if not found:
            return "logic"
        return "+".join(sorted(found))

    # Channels between vertically adjacent macros of a column
    channels = []
    for x0, names in sorted(columns.items()):
        names.sort(key=lambda n: macros[n]["box"][1])
        for lower, upper in zip(names, names[1:]):
            lbox, ubox = macros[lower]["box"], macros[upper]["box"]
            box = (max(lbox[0], ubox[0]), lbox[3], min(lbox[2], ubox[2]), ubox[1])
            faces = []
            if macros[lower]["edge"][0] == "north":
                faces.append(lower)
            if macros[upper]["edge"][0] == "south":
                faces.append(upper)
            ends = []
            if box[0] - core[0] > 1.0:
                ends.append("west")
            if core[2] - box[2] > 1.0:
                ends.append("east")
            channels.append({"name": f"{short(upper)}/{short(lower)}", "box": box, "faces": faces,
                             "ends": ends, "upper": upper, "lower": lower})

    print("channels (um; structural: distinct register-to-pin nets of the facing pin edges; "
          "mouth: nets with pins inside and outside the channel)")
    header = f"{'channel':<28} {'y0':>8} {'y1':>8} {'height':>7} {'open':<10} {'count':<11}" + \
        "".join(f"{c:>11}" for c in CLASSES) + f"{'logic':>8}{'total':>8}"
    print(header)
    channel_rows = []
    for channel in channels:
        box = channel["box"]
        height = box[3] - box[1]
        # Structural: root drivers of the facing pins' nets, by class
        structural = collections.defaultdict(set)
        for macro in channel["faces"]:
            for net, inst, master, pin, x, y, io in terms_by_macro[macro]:
                cls = pin_class(pin)
                if cls in ("clock", "tie", "bist"):
                    continue
                driver = driver_of(net, terms)
                if driver is not None and driver[1].startswith("sg13g2_tie"):
                    continue
                if io == "in":
                    root, _ = root_driver(net, terms, inst_pins)
                    structural[cls].add(root)
                else:
                    structural[cls].add(net)
        # Mouth: nets with a pin inside the channel box and one outside
        mouth = collections.defaultdict(set)
        for net, entries in terms.items():
            ins = outs = False
            for term in entries:
                if inside(box, term[3], term[4], 0.5):
                    ins = True
                else:
                    outs = True
                if ins and outs:
                    break
            if ins and outs:
                if any(t[0] in macros and pin_class(t[2]) == "clock" for t in entries):
                    continue
                driver = driver_of(net, terms)
                if driver is not None and (cell_kind(driver[0], driver[1]) == "clock"):
                    continue
                mouth[net_class(net)].add(net)
        for label, counts in (("structural", structural), ("mouth", mouth)):
            logic = sum(len(v) for k, v in counts.items() if k not in CLASSES)
            total = sum(len(v) for v in counts.values())
            print(f"{channel['name']:<28} {box[1]:8.2f} {box[3]:8.2f} {height:7.2f} "
                  f"{'+'.join(channel['ends']) or 'closed':<10} {label:<11}" +
                  "".join(f"{len(counts.get(c, ())):>11}" for c in CLASSES) + f"{logic:>8}{total:>8}")
            channel_rows.append((channel, label, counts))
        mixed = {k: len(v) for k, v in mouth.items() if k not in CLASSES and k != "logic"}
        if mixed:
            print(f"{'':<28} nets of more than one class at the mouth: {mixed}")

    # Strip ends: nets with pins north and south of a strip and a pin within its width
    print()
    print("strip ends (nets with pins north and south of the strip, both within its width, "
          "which route round an end)")
    kinds_seen = ["hold delay", "repair", "port buffer", "synthesis buffer", "enable tree", "logic", "port"]
    print(f"{'strip':<24} {'y0':>8} {'y1':>8} {'nets':>6} " + "".join(f"{c:>11}" for c in CLASSES) +
          f"{'logic':>8}   split by " + ", ".join(kinds_seen))
    for name in sorted(macros, key=lambda n: (-macros[n]["box"][0], -macros[n]["box"][1])):
        box = macros[name]["box"]
        by_class = collections.defaultdict(int)
        by_kind = collections.defaultdict(int)
        count = 0
        for net, entries in terms.items():
            if len(entries) < 2:
                continue
            north = south = False
            for term in entries:
                if term[0] == name or not box[0] <= term[3] <= box[2]:
                    continue
                if term[4] > box[3]:
                    north = True
                elif term[4] < box[1]:
                    south = True
            if not (north and south):
                continue
            driver = driver_of(net, terms)
            if driver is not None and cell_kind(driver[0], driver[1]) == "clock":
                continue
            count += 1
            by_class[net_class(net)] += 1
            if driver is not None:
                by_kind[cell_kind(driver[0], driver[1])] += 1
        logic = sum(v for k, v in by_class.items() if k not in CLASSES)
        print(f"{short(name):<24} {box[1]:8.2f} {box[3]:8.2f} {count:>6} " +
              "".join(f"{by_class.get(c, 0):>11}" for c in CLASSES) + f"{logic:>8}   " +
              ", ".join(str(by_kind.get(k, 0)) for k in kinds_seen))

    # Usage by layer at the tightest gcells, the mouths and the strips' east ends
    gcells = None
    if args.congestion:
        columns_x = rows_y = layers = None
        gcells = {}
        with open(args.congestion) as dump:
            for number, line in enumerate(dump, 1):
                fields = [f for f in line.strip().split(",")]
                if not fields or fields == [""]:
                    continue
                if fields[0] == "columns":
                    columns_x = [float(v) for v in fields[1:] if v]
                elif fields[0] == "rows":
                    rows_y = [float(v) for v in fields[1:] if v]
                elif fields[0] == "layers":
                    layers = [v for v in fields[1:] if v]
                elif fields[0] == "gcell":
                    values = [float(v) for v in fields[1:] if v != ""]
                    gcells[(int(values[0]), int(values[1]))] = values[2:]
                elif fields[0] in ("die", "macro"):
                    continue
                else:
                    fail(f"{args.congestion}:{number}: unparsed line")
        if not columns_x or not rows_y or not layers or not gcells:
            fail(f"{args.congestion}: no columns, rows, layers or gcells")
        step_x = columns_x[1] - columns_x[0]
        step_y = rows_y[1] - rows_y[0]

        def region_usage(box):
            totals = [[0.0, 0.0] for _ in layers]
            worst = [0.0 for _ in layers]
            for (cx, cy), values in gcells.items():
                gx, gy = columns_x[cx] + step_x / 2, rows_y[cy] + step_y / 2
                if not inside(box, gx, gy):
                    continue
                for index in range(len(layers)):
                    capacity, usage = values[2 * index], values[2 * index + 1]
                    totals[index][0] += capacity
                    totals[index][1] += usage
                    if capacity > 0:
                        worst[index] = max(worst[index], usage / capacity)
            return totals, worst

        def fullness(values):
            best = 0.0
            for index in range(len(layers)):
                capacity, usage = values[2 * index], values[2 * index + 1]
                if capacity > 0:
                    best = max(best, usage / capacity)
            return best

        print()
        print("usage against capacity by layer, summed over the region's gcells (worst gcell in brackets)")
        print(f"{'region':<44} " + "".join(f"{layer:>22}" for layer in layers))
        regions = []
        for area in args.area:
            label, _, coords = area.rpartition(":")
            try:
                box = tuple(float(v) for v in coords.split(","))
            except ValueError:
                fail(f"--area {area}: not LABEL:x0,y0,x1,y1")
            if len(box) != 4 or not label:
                fail(f"--area {area}: not LABEL:x0,y0,x1,y1")
            regions.append((label, box))
        ranked = sorted(gcells.items(), key=lambda item: -fullness(item[1]))
        for (cx, cy), values in ranked[:args.hotspots]:
            box = (columns_x[cx], rows_y[cy], columns_x[cx] + step_x, rows_y[cy] + step_y)
            regions.append((f"fullest gcell at ({box[0]:.1f}, {box[1]:.1f})", box))
        for channel in channels:
            box = channel["box"]
            if "west" in channel["ends"]:
                regions.append((f"{channel['name']} mouth (west 30 um)", (box[0] - 15, box[1], box[0] + 15, box[3])))
            regions.append((f"{channel['name']} east end (30 um)", (box[2] - 30, box[1], box[2] + 15, box[3])))
        for name in macros:
            box = macros[name]["box"]
            if core[2] - box[2] <= 1.0:
                edge = macros[name]["edge"]
                y0, y1 = (edge[1] - 20, edge[1] + 5) if edge[0] == "south" else (edge[1] - 5, edge[1] + 20)
                regions.append((f"{short(name)} pin edge, east 40 um", (box[2] - 40, y0, box[2] + 15, y1)))
        for label, box in regions:
            totals, worst = region_usage(box)
            cells = "".join(f"{(u / c * 100 if c else 0):>13.0f}% ({w * 100:>4.0f}%)" for (c, u), w in zip(totals, worst))
            print(f"{label:<44} {cells}")

    # Nets through the fullest gcells, from the router's guides
    if args.guides and gcells is not None:
        ranked = sorted(gcells.items(), key=lambda item: -fullness(item[1]))[:args.hotspots]
        boxes = []
        for (cx, cy), values in ranked:
            boxes.append((columns_x[cx], rows_y[cy], columns_x[cx] + step_x, rows_y[cy] + step_y))
        through = collections.defaultdict(set)
        with open(args.guides) as guides:
            net = None
            scale = None
            for number, line in enumerate(guides, 1):
                text = line.strip()
                if not text:
                    continue
                if text == "(":
                    continue
                if text == ")":
                    net = None
                    continue
                parts = text.split()
                if len(parts) == 1:
                    net = parts[0]
                    continue
                if len(parts) != 5 or net is None:
                    fail(f"{args.guides}:{number}: unparsed line")
                x0, y0, x1, y1 = (float(v) for v in parts[:4])
                if scale is None:
                    scale = 1000.0
                x0, y0, x1, y1 = x0 / scale, y0 / scale, x1 / scale, y1 / scale
                for index, box in enumerate(boxes):
                    if x0 < box[2] - 0.01 and x1 > box[0] + 0.01 and y0 < box[3] - 0.01 and y1 > box[1] + 0.01:
                        through[index].add((net, parts[4]))
        print()
        print("nets whose guides cross the fullest gcells")
        rows = []
        for index, box in enumerate(boxes):
            names = sorted({n for n, layer in through[index]})
            by_class = collections.Counter()
            by_kind = collections.Counter()
            for net in names:
                entries = terms.get(net)
                if entries is None:
                    continue
                by_class[net_class(net)] += 1
                kinds = {cell_kind(t[0], t[1]) for t in entries}
                for kind in kinds & {"hold delay", "repair", "port buffer", "port", "enable tree"}:
                    by_kind[kind] += 1
                driver = driver_of(net, terms)
                xs = [t[3] for t in entries]
                ys = [t[4] for t in entries]
                rows.append((f"{box[0]:.1f} {box[1]:.1f}", net, net_class(net),
                             ";".join(sorted({layer for n, layer in through[index] if n == net})),
                             f"{driver[0]}:{driver[1]}" if driver else "none",
                             ";".join(f"{t[0]}/{t[2]}@{t[3]:.1f}:{t[4]:.1f}" for t in entries),
                             f"{max(xs) - min(xs) + max(ys) - min(ys):.1f}"))
            print(f"  gcell ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f}): {len(names)} nets; "
                  f"by class {dict(by_class.most_common())}; with a cell of kind {dict(by_kind.most_common())}")
        if args.hotspot_csv:
            with open(args.hotspot_csv, "w") as out:
                out.write("# generated by scripts/channel_nets.py from " + args.nets + " and " + args.guides + "\n")
                out.write("gcell,net,class,layers,driver,pins,half_perimeter_um\n")
                for row in rows:
                    out.write(",".join(row) + "\n")
            print(f"  every net with its pins: {args.hotspot_csv}")

    # Detours: routed length against the half-perimeter of the pins
    routed = [(net, entry["routed"]) for net, entry in nets.items() if entry["routed"] >= 0]
    if routed:
        print()
        print(f"the {args.detours} longest detours (routed length less the half-perimeter of the net's pins, um)")
        detours = []
        for net, length in routed:
            entries = terms[net]
            if len(entries) < 2:
                continue
            xs = [t[3] for t in entries]
            ys = [t[4] for t in entries]
            hpwl = max(xs) - min(xs) + max(ys) - min(ys)
            driver = driver_of(net, terms)
            if driver is not None and cell_kind(driver[0], driver[1]) == "clock":
                continue
            detours.append((length - hpwl, length, hpwl, net, entries, driver))
        detours.sort(key=lambda d: -d[0])
        print(f"{'net':<44} {'class':<12} {'routed':>8} {'hpwl':>8} {'ratio':>6}  driver -> loads")
        for excess, length, hpwl, net, entries, driver in detours[:args.detours]:
            loads = [t for t in entries if t[5] == "in"]
            pins = ", ".join(f"{t[0]}/{t[2]} ({t[3]:.0f}, {t[4]:.0f})" for t in ([driver] if driver else []) + loads[:4])
            more = f" and {len(loads) - 4} more" if len(loads) > 4 else ""
            print(f"{net:<44} {net_class(net):<12} {length:8.1f} {hpwl:8.1f} {length / max(hpwl, 1.0):6.2f}  {pins}{more}")
        over3 = sum(1 for d in detours if d[2] > 20 and d[1] > 3 * d[2])
        print(f"nets routed over three times the half-perimeter of their pins (half-perimeter over 20 um): {over3}")


if __name__ == "__main__":
    main()
