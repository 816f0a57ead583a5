#!/usr/bin/env python3
"""rv40_recon spare cell groups: the plan of where they stand, and the check of their reach.

plan INPUT OUTPUT
    Reads what flow/spare_cells.tcl writes before global placement (core, rows, macros, fixed cells, blocked areas,
    the channels between facing strips with their register bands, the APB region, the TopMetal1 straps, the widths of
    a group's cells in row order and the centres of a trial global placement) and writes one line for each group:
    'group INDEX DOMAIN ROW X...' with the x of each of its cells in um.

check DEF LEF... [--reach UM] [--report FILE]
    Reads a placed or routed DEF and the LEFs, takes each group's centre as the mean of its cells' centres, and gives
    every standard cell (fill and decap cells aside) its distance to the nearest group, measured as a Manhattan route
    round the macros on a 2 um grid. Exits 1 if any cell is farther than the reach (150 um), if there is no group, or
    if a line of the DEF's components cannot be read.

The rule and the lattice are the specification's (section on spare cells).
"""
import argparse
import bisect
import collections
import math
import re
import sys

LATTICE_STEP = 220.0       # um along a lattice row
LATTICE_ROWS = 110.0       # um between lattice rows; alternate rows are offset by half a step
PLAN_REACH = 220.0         # um: a lattice point is kept if a cell of the trial placement is this close to it, since the
                           # stage's own global placement puts the fringes of the logic up to 200 um from the trial's
FILL_REACH = 135.0         # um: a group is added beside a cell of the trial that is farther than this, where there is room
RULE_MARGIN = 145.0        # um: and no farther than this anywhere, 5 um inside the rule
SEARCH_Y = 45.0            # um: how far a group may move across rows from its lattice point
SEARCH_X = 80.0            # um: and along its row
STRAP_CLEARANCE = 0.6      # um kept free beside each TopMetal1 strap and its via stack
NEIGHBOUR = 80.0           # um: a lattice group this close to a channel group is not made
PIN_CLEARANCE = 30.0       # um from a pin edge outside the east column that no group takes (halo included)
PLAN_BIN = 5.0             # um: grid of the plan's route distances
CHECK_BIN = 2.0            # um: grid of the check's route distances


def fail(message):
    print(f"spare: {message}")
    print("spare: FAIL")
    sys.exit(1)


class RouteGrid:
    """Manhattan distances round the macros on a square grid."""

    def __init__(self, core, macros, step):
        self.x0, self.y0, x1, y1 = core
        self.step = step
        self.nx = int(math.ceil((x1 - self.x0) / step)) + 1
        self.ny = int(math.ceil((y1 - self.y0) / step)) + 1
        self.blocked = bytearray(self.nx * self.ny)
        for mx0, my0, mx1, my1 in macros:
            # a bin is blocked when its centre lies inside a macro
            i0 = max(0, int(math.ceil((mx0 - self.x0) / step - 0.5)))
            i1 = min(self.nx - 1, int(math.floor((mx1 - self.x0) / step - 0.5)))
            j0 = max(0, int(math.ceil((my0 - self.y0) / step - 0.5)))
            j1 = min(self.ny - 1, int(math.floor((my1 - self.y0) / step - 0.5)))
            for j in range(j0, j1 + 1):
                row = j * self.nx
                for i in range(i0, i1 + 1):
                    self.blocked[row + i] = 1

    def index(self, x, y):
        i = min(self.nx - 1, max(0, int((x - self.x0) / self.step)))
        j = min(self.ny - 1, max(0, int((y - self.y0) / self.step)))
        k = j * self.nx + i
        if self.blocked[k]:
            # a point on a macro's edge takes the nearest free bin
            best = None
            for dj in range(-3, 4):
                for di in range(-3, 4):
                    ii, jj = i + di, j + dj
                    if 0 <= ii < self.nx and 0 <= jj < self.ny and not self.blocked[jj * self.nx + ii]:
                        if best is None or abs(di) + abs(dj) < best[0]:
                            best = (abs(di) + abs(dj), jj * self.nx + ii)
            if best is not None:
                k = best[1]
        return k

    def distances(self, points, limit=None, dist=None):
        """Bins from the nearest point, by breadth-first search; dist is updated in place if given."""
        inf = 1 << 30
        if dist is None:
            dist = [inf] * (self.nx * self.ny)
        queue = collections.deque()
        for x, y in points:
            k = self.index(x, y)
            if dist[k] > 0:
                dist[k] = 0
                queue.append(k)
        nx, blocked = self.nx, self.blocked
        size = nx * self.ny
        while queue:
            k = queue.popleft()
            d = dist[k] + 1
            if limit is not None and d > limit:
                continue
            i = k % nx
            for n in (k - 1 if i > 0 else -1, k + 1 if i < nx - 1 else -1, k - nx, k + nx):
                if 0 <= n < size and not blocked[n] and dist[n] > d:
                    dist[n] = d
                    queue.append(n)
        return dist

    def at(self, dist, x, y):
        return dist[self.index(x, y)] * self.step


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Rows:
    """Rows with the x intervals that a group may not cover."""

    def __init__(self, rows, forbidden, windows, straps, site):
        self.rows = rows  # (index, x0, y0, x1, y1)
        self.site = site
        self.keep_outs = sorted((s0 - STRAP_CLEARANCE, s1 + STRAP_CLEARANCE) for s0, s1 in straps)
        self.taken = {}
        self.windows = {}
        for index, x0, y0, x1, y1 in rows:
            self.taken[index] = []
            self.windows[index] = []
        self.by_y = sorted(rows, key=lambda r: r[2])
        self.ys = [r[2] for r in self.by_y]
        for box in forbidden:
            self.forbid(box)
        for box in windows:
            self.forbid(box, self.windows)

    def forbid(self, box, taken=None):
        """Adds a box to the rows it crosses, keeping each row's intervals sorted and disjoint."""
        taken = self.taken if taken is None else taken
        lo = bisect.bisect_left(self.ys, box[1] - 10.0)
        for r in self.by_y[lo:]:
            index, x0, y0, x1, y1 = r
            if y0 >= box[3]:
                break
            if not (box[1] < y1 and y0 < box[3]):
                continue
            intervals = taken[index]
            a, b = box[0], box[2]
            k = bisect.bisect_left(intervals, (a, a))
            if k > 0 and intervals[k - 1][1] >= a:
                k -= 1
            end = k
            while end < len(intervals) and intervals[end][0] <= b:
                a = min(a, intervals[end][0])
                b = max(b, intervals[end][1])
                end += 1
            intervals[k:end] = [(a, b)]

    def layout(self, start, widths):
        """Cells left to right from start, each clear of the straps; returns their x and the end."""
        x = math.ceil(start / self.site - 1e-6) * self.site
        xs = []
        ends = [k1 for k0, k1 in self.keep_outs]
        for width in widths:
            k = bisect.bisect_right(ends, x)
            while k < len(self.keep_outs) and self.keep_outs[k][0] < x + width:
                x = math.ceil(self.keep_outs[k][1] / self.site - 1e-6) * self.site
                k = bisect.bisect_right(ends, x)
            xs.append(round(x, 3))
            x += width
        return xs, x

    def free(self, row, x0, x1, in_windows=False):
        index, rx0, ry0, rx1, ry1 = row
        if x0 < rx0 or x1 > rx1:
            return False
        for intervals in (self.taken[index],) if in_windows else (self.taken[index], self.windows[index]):
            k = bisect.bisect_left(intervals, (x1, x1))
            if k > 0 and intervals[k - 1][1] > x0:
                return False
        return True

    def place(self, tx, ty, widths, band=None, in_windows=False):
        """Nearest free position of a group whose centre is wanted at (tx, ty), within band (y0, y1) if given, and
        in a port-register window only if in_windows."""
        length = sum(widths) + 6.0
        best = None
        if band is None:
            lo = bisect.bisect_left(self.ys, ty - SEARCH_Y - 5.0)
            hi = bisect.bisect_right(self.ys, ty + SEARCH_Y)
        else:
            lo = bisect.bisect_left(self.ys, band[0] - 1e-6)
            hi = bisect.bisect_right(self.ys, band[1])
        for row in self.by_y[lo:hi]:
            index, rx0, ry0, rx1, ry1 = row
            cy = (ry0 + ry1) / 2
            if band is not None:
                if ry0 < band[0] - 1e-6 or ry1 > band[1] + 1e-6:
                    continue
            elif abs(cy - ty) > SEARCH_Y:
                continue
            for step in range(int(SEARCH_X / (2 * self.site)) + 1):
                for sign in (1, -1) if step else (1,):
                    start = tx - length / 2 + sign * step * 2 * self.site
                    xs, end = self.layout(start, widths)
                    if not self.free(row, xs[0], end, in_windows):
                        continue
                    cx = (xs[0] + end) / 2
                    cost = abs(cx - tx) + abs(cy - ty)
                    if best is None or cost < best[0]:
                        best = (cost, index, xs, end, cx, cy)
                    break
                else:
                    continue
                break
        if best is None:
            return None
        cost, index, xs, end, cx, cy = best
        row = next(r for r in self.rows if r[0] == index)
        saved = list(self.taken[index])
        self.forbid((xs[0] - 1.0, row[2], end + 1.0, row[4]))
        return {"row": index, "xs": xs, "x": cx, "y": cy, "end": end, "saved": saved}

    def unforbid(self, placed):
        """Takes back the last place() of a group."""
        self.taken[placed["row"]] = placed["saved"]


def read_plan_input(path):
    data = collections.defaultdict(list)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            key, values = fields[0], fields[1:]
            try:
                if key == "row":
                    data[key].append([float(v) for v in values[:4]])
                elif key == "cell":
                    data[key].append((values[0], float(values[1])))
                else:
                    data[key].append([float(v) for v in values])
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    for key in ("core", "site", "row", "cell", "macro", "cell_at", "strap", "apb"):
        if not data[key]:
            fail(f"{path} has no '{key}' line")
    return data


def plan(args):
    data = read_plan_input(args.input)
    core = data["core"][0]
    site = data["site"][0][0]
    widths = [w for role, w in data["cell"]]
    rows = [(i, *r) for i, r in enumerate(data["row"])]
    # A macro line ends with 0 for pins on its south edge (R0) and 1 for its north edge (MX)
    pin_edges = [(m[0], m[1] if m[4] == 0 else m[3], -1.0 if m[4] == 0 else 1.0) for m in data["macro"] if len(m) > 4]
    macros = [m[:4] for m in data["macro"]]
    channels = data["channel"]
    apb = data["apb"]
    forbidden = list(data["blocked"]) + list(macros) + list(data["fixed"])
    # A channel's parts other than its register bands stay closed to groups
    for x0, x1, y0, y1, a0, a1, b0, b1, m0, m1 in channels:
        for lo, hi in ((y0, a0), (a1, m0), (m1, b0), (b1, y1)):
            if hi > lo:
                forbidden.append((x0, lo, x1, hi))
    # Beside the pin edges of the macros outside the east column, the first rows past the halo are kept for the cells
    # that serve the pins (ties, capture registers, hold cells) and the pins' wires: no group within PIN_CLEARANCE of
    # a pin edge there. The east column's channels take their groups in their register bands by design.
    column_x = min((c[0] for c in channels), default=core[2])
    for (x0, edge_y, side), m in zip(pin_edges, macros):
        if m[0] >= column_x:
            continue
        if side < 0:
            forbidden.append((m[0] - 5.0, edge_y - PIN_CLEARANCE, m[2] + 5.0, edge_y))
        else:
            forbidden.append((m[0] - 5.0, edge_y, m[2] + 5.0, edge_y + PIN_CLEARANCE))
    grid_rows = Rows(rows, forbidden, data["window"], [tuple(s) for s in data["strap"]], site)
    grid = RouteGrid(core, macros, PLAN_BIN)
    # A cell that the trial left over a macro, its halo or a closed area is counted where legalization will take it:
    # at the nearest edge of that area, and a cell inside a channel's closed interior at the column's west side, where
    # the channels' evacuation (flow/channel_ties.tcl) puts it
    closed = list(macros) + list(data["blocked"])
    interiors = []
    for x0, x1, y0, y1, a0, a1, b0, b1, m0, m1 in channels:
        interiors += [(x0, y0, x1, a0), (x0, a1, x1, m0), (x0, m1, x1, b0), (x0, b1, x1, y1)]
    # the column's other closed gaps (back gaps, the pixel window west of its registers, the south band, the bay's
    # closed part) too
    if channels:
        column_west = min(c[0] for c in channels)
        interiors += [b for b in data["blocked"]
                      if abs(b[0] - column_west) < 1.0 or (b[0] >= column_west and abs(b[2] - core[2]) < 1.0)]
    cells = []
    moved = 0
    for c in data["cell_at"]:
        x, y = c[0], c[1]
        for box in interiors:
            if box[0] < x < box[2] and box[1] < y < box[3]:
                x = box[0] - 15.0
        for _ in range(4):
            inside = [b for b in closed if b[0] < x < b[2] and b[1] < y < b[3]]
            if not inside:
                break
            b = inside[0]
            moves = [(x - b[0], b[0] - 1.0, y), (b[2] - x, b[2] + 1.0, y), (y - b[1], x, b[1] - 1.0), (b[3] - y, x, b[3] + 1.0)]
            moves = [m for m in moves if core[0] <= m[1] <= core[2] and core[1] <= m[2] <= core[3]]
            d, x, y = min(moves)
        if (x, y) != (c[0], c[1]):
            moved += 1
        cells.append((x, y))
    print(f"spare: {moved} cells of the trial in closed areas counted at their edges")
    # The registers fixed beside the ports and the strips' pins need groups as much as the rest
    for f in data["fixed"]:
        cells.append(((f[0] + f[2]) / 2, (f[1] + f[3]) / 2))
    # The cells that serve a macro's pins (ties, capture registers, hold cells) end beside its pin edge, wherever the
    # trial put them: points every 20 um along each pin edge, just beyond its 10 um halo, count as cells too
    edge_points = 0
    for (x0, edge_y, side), m in zip(pin_edges, macros):
        x = x0 + 10.0
        while x < m[2]:
            cells.append((x, edge_y + side * 12.0))
            x += 20.0
            edge_points += 1
    print(f"spare: {edge_points} points along the macros' pin edges counted as cells")
    near_cells = grid.distances(cells, limit=int(PLAN_REACH / PLAN_BIN) + 2)

    groups = []

    def add(placed, kind):
        placed["kind"] = kind
        groups.append(placed)

    # A second pass keeps the groups of the first (they stand in the input as fixed cells) and only adds groups beside
    # the cells that are still too far from them
    existing = []
    if args.existing:
        with open(args.existing) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) == 7 and fields[:2] == ["#", "group"]:
                    existing.append({"x": float(fields[5]), "y": float(fields[6]), "kind": "earlier"})
        if not existing:
            fail(f"no group in {args.existing}")
        groups.extend(existing)

    # Groups of the channels between facing strips, in both register bands, at the east end and the middle
    for number, (x0, x1, y0, y1, a0, a1, b0, b1, m0, m1) in enumerate(channels if not existing else []):
        length = sum(widths)
        for band in ((a0, a1), (b0, b1)):
            for tx in (x1 - length / 2 - 5.0, (x0 + x1) / 2):
                placed = grid_rows.place(tx, (band[0] + band[1]) / 2, widths, band)
                if placed is None:
                    fail(f"no room for a group in channel {number}'s band {band[0]:.2f} to {band[1]:.2f} um near x {tx:.1f}")
                add(placed, f"channel {number}")

    # Staggered lattice over the areas where logic stands
    x0, y0, x1, y1 = core
    skipped_empty = 0
    skipped_near = 0
    no_room = 0
    j = 0
    while not existing and y0 + j * LATTICE_ROWS <= y1:
        ty = y0 + j * LATTICE_ROWS
        i = 0
        while x0 + i * LATTICE_STEP + (LATTICE_STEP / 2 if j % 2 else 0) <= x1:
            tx = x0 + i * LATTICE_STEP + (LATTICE_STEP / 2 if j % 2 else 0)
            i += 1
            band = None
            inside = None
            for number, (cx0, cx1, cy0, cy1, a0, a1, b0, b1, m0, m1) in enumerate(channels):
                if cx0 <= tx <= cx1 and cy0 <= ty <= cy1:
                    inside = number
                    band = min(((a0, a1), (b0, b1), (m0, m1)), key=lambda b: abs((b[0] + b[1]) / 2 - ty))
            if grid.at(near_cells, tx, ty) > PLAN_REACH + PLAN_BIN:
                skipped_empty += 1
                continue
            if band is not None:
                ty_band = (band[0] + band[1]) / 2
                if any(abs(g["x"] - tx) + abs(g["y"] - ty_band) < NEIGHBOUR for g in groups):
                    skipped_near += 1
                    continue
                placed = grid_rows.place(tx, ty_band, widths, band)
            else:
                placed = grid_rows.place(tx, ty, widths)
            if placed is None:
                no_room += 1
                continue
            add(placed, "lattice" if inside is None else f"channel {inside}")
        j += 1

    # Groups beside the cells that are still too far, farthest first. Where no row position near such a cell is
    # free (the capture registers fill the register bands' west ends), a group as near as a wider search finds
    # will do if the cell then lies within RULE_MARGIN of the rule's 150 um.
    dist = grid.distances([(g["x"], g["y"]) for g in groups])
    fill = 0
    settled = set()
    for _ in range(400):
        candidates = [c for c in cells if c not in settled]
        if not candidates:
            break
        worst = max(candidates, key=lambda c: grid.at(dist, *c))
        reach = grid.at(dist, *worst)
        if reach <= FILL_REACH:
            break
        # Beside a far cell a group may stand in a port-register window: the pixel output's 300 um window holds
        # logic that no group outside it reaches within the rule
        placed = grid_rows.place(worst[0], worst[1], widths, in_windows=True)
        if placed is None:
            global SEARCH_X, SEARCH_Y
            saved = SEARCH_X, SEARCH_Y
            SEARCH_X, SEARCH_Y = 2 * SEARCH_X, 2 * SEARCH_Y
            placed = grid_rows.place(worst[0], worst[1], widths, in_windows=True)
            SEARCH_X, SEARCH_Y = saved
            # a group from the wider search is made only if it brings the cell nearer by 10 um or more
            if placed is not None:
                trial = grid.distances([(placed["x"], placed["y"])])
                if grid.at(trial, *worst) > reach - 10.0:
                    grid_rows.unforbid(placed)
                    placed = None
        if placed is None:
            if reach <= RULE_MARGIN:
                settled.add(worst)
                continue
            fail(f"no room for a group beside the cell at ({worst[0]:.1f}, {worst[1]:.1f}) um, {reach:.0f} um from the groups")
        add(placed, "fill")
        grid.distances([(placed["x"], placed["y"])], dist=dist)
        fill += 1
        if grid.at(dist, *worst) > FILL_REACH:
            settled.add(worst)
    worst = max(grid.at(dist, *c) for c in cells)
    if worst > RULE_MARGIN:
        far = sorted(((grid.at(dist, *c), c) for c in cells), reverse=True)[:5]
        fail(f"a cell of the trial placement stays {worst:.0f} um from the groups: " + ", ".join(
            f"({c[0]:.1f}, {c[1]:.1f}) {d:.0f} um" for d, c in far))

    # Domains and output
    def in_apb(g):
        return any(b[0] <= g["x"] <= b[2] and b[1] <= g["y"] <= b[3] for b in apb)

    made = [g for g in groups if g["kind"] != "earlier"]
    kinds = collections.Counter(g["kind"] for g in made)
    area = sum(widths) * (rows[0][4] - rows[0][2])
    with open(args.output, "w") as stream:
        stream.write("# spare groups planned by scripts/spare_groups.py from the trial global placement\n")
        for index, g in enumerate(groups):
            if g["kind"] == "earlier":
                continue
            domain = "apb" if in_apb(g) else "core"
            g["domain"] = domain
            stream.write(f"group {index} {domain} {g['row']} {' '.join(f'{x:.3f}' for x in g['xs'])}\n")
        for index, g in enumerate(groups):
            if g["kind"] == "earlier":
                continue
            kind = g["kind"].replace(" ", "_")
            stream.write(f"# group {index} {kind} centre {g['x']:.1f} {g['y']:.1f}\n")
    print(f"spare: {len(made)} groups planned{' beside ' + str(len(existing)) + ' earlier ones' if existing else ''}, "
          f"{len(made) * area / 1e6:.4f} mm2 ({area:.1f} um2 a group), "
          f"worst reach from the trial's cells {worst:.0f} um")
    print("spare: by kind " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())))
    print(f"spare: {sum(1 for g in made if g['domain'] == 'apb')} groups on the APB clock; lattice points left out: "
          f"{skipped_empty} with no logic within {PLAN_REACH:.0f} um, {skipped_near} beside a channel group, "
          f"{no_room} with no free row position; {fill} groups added beside far cells")


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and fields[0] == "CLASS":
                    classes.setdefault(macro, fields[1])
                elif macro and fields[0] == "SIZE":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif macro and fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    units = None
    die = None
    components = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as stream:
        section = None
        pending = ""
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section == "components":
                pending += line
                if not pending.rstrip().endswith(";"):
                    continue
                text, pending = " ".join(pending.split()), ""
                match = component.match(" " + text if not text.startswith("-") else text)
                if not match:
                    fail(f"{path}: cannot read the component '{text[:120]}'")
                name, master, status, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, status, int(x), int(y), orient))
    if units is None or die is None:
        fail(f"{path} has no units or die area")
    return units, die, components


def check(args):
    sizes, classes = read_lef_sizes(args.lef)
    units, die, components = read_def(args.def_file)
    macros = []
    cells = []
    groups = collections.defaultdict(list)
    unknown = set()
    for name, master, status, x, y, orient in components:
        if master not in sizes:
            unknown.add(master)
            continue
        w, h = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        box = (x / units, y / units, x / units + w, y / units + h)
        if classes.get(master) == "BLOCK":
            macros.append(box)
            continue
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        match = re.match(r"^(spare_g\d+)_", name)
        if match:
            groups[match.group(1)].append(centre)
        if re.match(r"sg13g2_(fill|decap)", master):
            continue
        cells.append((name, centre))
    if unknown:
        fail(f"no LEF size for {', '.join(sorted(unknown)[:5])}")
    if not groups:
        fail("the layout has no spare group")
    if not cells:
        fail("the layout has no standard cell")
    centres = {g: (sum(p[0] for p in pts) / len(pts), sum(p[1] for p in pts) / len(pts)) for g, pts in groups.items()}
    core = (die[0] / units, die[1] / units, die[2] / units, die[3] / units)
    grid = RouteGrid(core, macros, CHECK_BIN)
    dist = grid.distances(list(centres.values()))
    reach = [(grid.at(dist, *centre) + CHECK_BIN, name) for name, centre in cells]
    reach.sort(reverse=True)
    over = [r for r in reach if r[0] > args.reach]
    lines = [f"spare reach: {len(centres)} groups, {len(cells)} standard cells (fill and decap aside) in {args.def_file}",
             f"spare reach: route round the macros on a {CHECK_BIN:.0f} um grid, one bin added to each distance",
             f"spare reach: worst {reach[0][0]:.1f} um at {reach[0][1]}, {len(over)} cells over {args.reach:.0f} um"]
    for distance, name in reach[:10]:
        lines.append(f"spare reach: {distance:7.1f} um  {name}")
    # Groups by region: the columns of macros by their x extent, and the gaps of the east column by its strips
    east = sorted((m for m in macros if abs(m[2] - max(b[2] for b in macros)) < 1.0), key=lambda m: m[1])
    centre = [m for m in macros if m not in east and m[0] > min(b[0] for b in macros) + 1.0]
    east_x0 = min(m[0] for m in east) - 5.0
    centre_x0, centre_x1 = min(m[0] for m in centre), max(m[2] for m in centre)
    names = {0: "MB channel", 1: "bay", 2: "line-bank 4/5 channel", 3: "pixel window", 4: "line-bank 2/3 channel",
             5: "back gap", 6: "line-bank 0/1 channel"}
    regions = collections.Counter()
    for x, y in centres.values():
        if x < centre_x0:
            regions["west of the centre column"] += 1
        elif x < centre_x1:
            regions["centre column"] += 1
        elif x < east_x0:
            regions["between the centre and east columns"] += 1
        else:
            gap = next((k for k in range(len(east) - 1) if east[k][3] <= y < east[k + 1][1]), None)
            regions[names.get(gap, "east column, outside its gaps") if gap is not None else "east column, outside its gaps"] += 1
    lines.append("spare reach: groups by region " + ", ".join(f"{k}: {v}" for k, v in sorted(regions.items())))
    buckets = collections.Counter(min(int(d // 25) * 25, 150) for d, n in reach)
    lines.append("spare reach: cells by distance " + ", ".join(
        f"{'>=' if b == 150 else ''}{b}-{b + 25 if b < 150 else ''}: {buckets[b]}" for b in sorted(buckets)))
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text + "\n")
    if over:
        print("spare reach: FAIL")
        sys.exit(1)
    print("spare reach: PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("plan")
    p.add_argument("input")
    p.add_argument("output")
    p.add_argument("--existing", help="the first pass's plan, whose groups stand and are kept")
    c = sub.add_parser("check")
    c.add_argument("def_file")
    c.add_argument("lef", nargs="+")
    c.add_argument("--reach", type=float, default=150.0)
    c.add_argument("--report")
    args = parser.parse_args()
    plan(args) if args.command == "plan" else check(args)


if __name__ == "__main__":
    main()
