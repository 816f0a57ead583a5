# RV40 loop filter

from collections import namedtuple

ALPHA = (
    128, 128, 128, 128, 128, 128, 128, 128, 128, 128, 122, 96, 75, 59, 47, 37,
    29, 23, 18, 15, 13, 11, 10, 9, 8, 7, 6, 5, 4, 3, 2, 1,
)
BETA = (
    0, 0, 0, 0, 0, 0, 0, 0, 3, 3, 3, 4, 4, 4, 6, 6,
    6, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 13, 14, 15, 16, 17,
)
CLIP_INTER = (
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1,
    1, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3, 4, 5, 5,
)
CLIP_INTRA = (
    0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1,
    1, 2, 2, 2, 2, 3, 3, 3, 4, 4, 5, 5, 5, 7, 8, 9,
)
DITHER_LEFT = (64, 80, 32, 96, 48, 80, 64, 48, 80, 64, 80, 48, 96, 32, 80, 64)
DITHER_RIGHT = (64, 48, 96, 32, 80, 48, 48, 64, 64, 64, 80, 48, 32, 96, 48, 64)

PLANES = ('Y', 'Cb', 'Cr')
INTER_TYPES = (2, 3, 4, 5)
SKIP = 5

# One edge segment: q0 of line 0 at (row, col) of its plane
Segment = namedtuple('Segment', [
    'plane', 'vertical', 'row', 'col', 'strong_mode', 'alpha', 'beta',
    'beta2', 'lim_p', 'lim_q', 'dither', 'mb_x', 'mb_y', 'iteration',
    'column', 'step',
])


def is_strong(record):
    return record['mb_type'] not in INTER_TYPES


def coded_bits(record):
    if record is None or record['mb_type'] == SKIP:
        return 0
    if is_strong(record):
        return 0xFFFFFF
    return record['cbp'] & 0xFFFFFF


def small_picture(W, H):
    return 256 * W * H <= 176 * 144


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def clip255(value):
    return clip3(0, 255, value)


# Build the segments of one MB and plane

def mb_iterations(records, W, H, x, y, plane, superset=False):
    """Return the MB's iterations, each a list of segments in RV40's order.

    With superset set, every segment that the geometry allows is listed in
    its widest mode whatever the records say, for the footprint check.
    """
    def record_at(mx, my):
        if 0 <= mx < W and 0 <= my < H:
            return records[my * W + mx]
        return None

    cur = record_at(x, y)
    left = record_at(x - 1, y)
    above = record_at(x, y - 1)
    below = record_at(x, y + 1)
    qp = cur['qp']
    alpha = ALPHA[qp]
    beta = BETA[qp]
    beta2 = 3 * beta
    if plane == 'Y' and small_picture(W, H):
        beta2 += beta

    def clip_of(record):
        strong = is_strong(record if record is not None else cur)
        return CLIP_INTRA[qp] if strong else CLIP_INTER[qp]

    strong_cur = is_strong(cur)
    strong_left = left is not None and is_strong(left)
    strong_above = above is not None and is_strong(above)
    strong_below = below is not None and is_strong(below)

    if plane == 'Y':
        size, base, scale = 4, 0, 4
    else:
        size, base, scale = 2, 16 if plane == 'Cb' else 20, 8
    last = size - 1

    def coded(record, j, i):
        return (coded_bits(record) >> (base + size * j + i)) & 1

    clip_cur = clip_of(cur)
    clip_left = clip_of(left)
    clip_above = clip_of(above)
    origin_row = 4 * size * y
    origin_col = 4 * size * x

    def segment(vertical, j, i, strong_mode, lim_p, lim_q, dither, step):
        row = origin_row + 4 * j + (0 if vertical or step == 'top' else 4)
        col = origin_col + 4 * i
        return Segment(plane, vertical, row, col, strong_mode, alpha, beta,
                       beta2, lim_p, lim_q, dither, x, y, j, i, step)

    iterations = []
    for j in range(size):
        steps = []
        for i in range(size):
            c_here = coded(cur, j, i)

            # Bottom segment
            if j < last:
                c_next = coded(cur, j + 1, i)
                if superset or c_here or c_next:
                    steps.append(segment(False, j, i, False, c_here * clip_cur,
                                         c_next * clip_cur, 0, 'bottom'))
            elif below is not None and (superset or not (strong_cur or strong_below)):
                c_next = coded(below, 0, i)
                if superset or c_here or c_next:
                    steps.append(segment(False, j, i, False, c_here * clip_cur,
                                         c_next * clip_cur, 0, 'bottom'))

            # Left segment, normal mode
            left_strong_mode = i == 0 and (superset or strong_cur or strong_left)
            if i > 0:
                c_prev = coded(cur, j, i - 1)
                if superset or c_prev or c_here:
                    steps.append(segment(True, j, i, False, c_prev * clip_cur,
                                         c_here * clip_cur, 0, 'left'))
            elif left is not None and (superset or not left_strong_mode):
                c_prev = coded(left, j, last)
                if superset or c_prev or c_here:
                    steps.append(segment(True, j, i, False, c_prev * clip_left,
                                         c_here * clip_cur, 0, 'left'))

            # Top segment, strong mode
            if j == 0 and above is not None and (superset or strong_cur or strong_above):
                c_prev = coded(above, last, i)
                if superset or c_prev or c_here:
                    steps.append(segment(False, j, i, True, c_prev * clip_above,
                                         c_here * clip_cur, scale * i, 'top'))

            # Left segment, strong mode
            if i == 0 and left is not None and left_strong_mode:
                c_prev = coded(left, j, last)
                if superset or c_prev or c_here:
                    steps.append(segment(True, j, i, True, c_prev * clip_left,
                                         c_here * clip_cur, scale * j, 'left'))
        iterations.append(steps)
    return iterations


# Filter one segment

def line_positions(segment, k):
    if segment.vertical:
        return [(segment.row + k, segment.col + n) for n in range(-4, 4)]
    return [(segment.row + n, segment.col + k) for n in range(-4, 4)]


def filter_segment(pixels, segment):
    height = len(pixels)
    width = len(pixels[0])
    lines = []
    for k in range(4):
        positions = line_positions(segment, k)
        values = []
        for r, c in positions:
            values.append(pixels[r][c] if 0 <= r < height and 0 <= c < width else None)
        lines.append((positions, values))

    # Decision over the four lines
    def total(a, b):
        return abs(sum(v[a] - v[b] for _, v in lines))

    P3, P2, P1, P0, Q0, Q1, Q2, Q3 = range(8)
    beta = segment.beta
    filter_p = total(P1, P0) < 4 * beta
    filter_q = total(Q1, Q0) < 4 * beta
    if not (filter_p or filter_q):
        return
    strong = (segment.strong_mode and filter_p and filter_q
              and total(P1, P2) < segment.beta2 and total(Q1, Q2) < segment.beta2)
    lims = filter_p + filter_q + ((segment.lim_p + segment.lim_q) >> 1) + 1
    alpha = segment.alpha
    chroma = segment.plane != 'Y'

    for k, (positions, v) in enumerate(lines):
        t = v[Q0] - v[P0]
        if t == 0:
            continue
        new = {}
        if strong:
            s = (alpha * abs(t)) >> 7
            if s > 1:
                continue
            dl = DITHER_LEFT[segment.dither + k]
            dr = DITHER_RIGHT[segment.dither + k]
            p0 = (25 * v[P2] + 26 * v[P1] + 26 * v[P0] + 26 * v[Q0] + 25 * v[Q1] + dl) >> 7
            q0 = (25 * v[P1] + 26 * v[P0] + 26 * v[Q0] + 26 * v[Q1] + 25 * v[Q2] + dr) >> 7
            if s:
                p0 = clip3(v[P0] - lims, v[P0] + lims, p0)
                q0 = clip3(v[Q0] - lims, v[Q0] + lims, q0)
            p1 = (25 * v[P3] + 26 * v[P2] + 26 * v[P1] + 26 * p0 + 25 * v[Q0] + dl) >> 7
            q1 = (25 * v[P0] + 26 * q0 + 26 * v[Q1] + 26 * v[Q2] + 25 * v[Q3] + dr) >> 7
            if s:
                p1 = clip3(v[P1] - lims, v[P1] + lims, p1)
                q1 = clip3(v[Q1] - lims, v[Q1] + lims, q1)
            new[P1], new[P0], new[Q0], new[Q1] = p1, p0, q0, q1
            if not chroma:
                new[P2] = (25 * p0 + 26 * p1 + 51 * v[P2] + 26 * v[P3] + 64) >> 7
                new[Q2] = (25 * q0 + 26 * q1 + 51 * v[Q2] + 26 * v[Q3] + 64) >> 7
        else:
            both = filter_p and filter_q
            if both:
                c0, cp, cq = lims, segment.lim_p, segment.lim_q
            else:
                c0, cp, cq = lims >> 1, segment.lim_p >> 1, segment.lim_q >> 1
            if (alpha * abs(t)) >> 7 > (2 if both else 3):
                continue
            e = v[P1] - v[Q1] if both else 0
            delta = clip3(-c0, c0, (4 * t + e + 4) >> 3)
            new[P0] = clip255(v[P0] + delta)
            new[Q0] = clip255(v[Q0] - delta)
            if filter_p and abs(v[P1] - v[P2]) <= beta:
                step = ((v[P1] - v[P0]) + (v[P1] - v[P2]) - delta) >> 1
                new[P1] = clip255(v[P1] - clip3(-cp, cp, step))
            if filter_q and abs(v[Q1] - v[Q2]) <= beta:
                step = ((v[Q1] - v[Q0]) + (v[Q1] - v[Q2]) + delta) >> 1
                new[Q1] = clip255(v[Q1] - clip3(-cq, cq, step))
        for n, value in new.items():
            r, c = positions[n]
            pixels[r][c] = value


def footprint(segment):
    """Return the (reads, writes) sets of (plane, row, col) of a segment."""
    if segment.strong_mode:
        read_span = range(-4, 4)
        write_span = range(-2, 2) if segment.plane != 'Y' else range(-3, 3)
    else:
        read_span = range(-3, 3)
        write_span = range(-2, 2)
    reads = set()
    writes = set()
    for k in range(4):
        for n in range(-4, 4):
            if segment.vertical:
                where = (segment.plane, segment.row + k, segment.col + n)
            else:
                where = (segment.plane, segment.row + n, segment.col + k)
            if n in read_span:
                reads.add(where)
            if n in write_span:
                writes.add(where)
    return reads, writes


# Orders

def rv40_order(records, W, H, superset=False):
    order = []
    for y in range(H):
        for x in range(W):
            for plane in PLANES:
                for steps in mb_iterations(records, W, H, x, y, plane, superset):
                    order.extend(steps)
    return order


def pass_kind(x, y, W, H):
    if x < W and y < H:
        return 0
    if y < H:
        return 1
    if x < W:
        return 2
    return 3


def hardware_passes(records, W, H, hold_back=True, superset=False):
    """Return [(x, y, kind, segments)] for the (W+1) x (H+1) passes."""
    passes = []
    held = {}
    for y in range(H + 1):
        for x in range(W + 1):
            segments = []
            for plane in PLANES:
                if x < W and y > 0:
                    upper = mb_iterations(records, W, H, x, y - 1, plane, superset)
                    segments.extend(upper[-1])
                segments.extend(held.pop((x, y, plane), []))
                if x < W and y < H:
                    own = mb_iterations(records, W, H, x, y, plane, superset)[:-1]
                    hold = hold_back and y > 0 and x < W - 1
                    last_column = 3 if plane == 'Y' else 1
                    for steps in own:
                        for segment in steps:
                            if hold and segment.step == 'top' and segment.column == last_column:
                                held[(x + 1, y, plane)] = [segment]
                            else:
                                segments.append(segment)
            passes.append((x, y, pass_kind(x, y, W, H), segments))
    return passes


def copy_picture(picture):
    return {plane: [list(row) for row in picture[plane]] for plane in PLANES}


def deblock_picture(picture, records, W, H):
    result = copy_picture(picture)
    for segment in rv40_order(records, W, H):
        filter_segment(result[segment.plane], segment)
    return result


def deblock_picture_hardware_order(picture, records, W, H, hold_back=True, on_pass=None):
    """Filter in pass order; on_pass(x, y, kind, state) is called after each pass."""
    result = copy_picture(picture)
    for x, y, kind, segments in hardware_passes(records, W, H, hold_back):
        for segment in segments:
            filter_segment(result[segment.plane], segment)
        if on_pass is not None:
            on_pass(x, y, kind, result)
    return result


# Output tiles

def pack(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


def tile_words(picture, W, H, tx, ty):
    """Return the 48 data words of tile (tx, ty)."""
    def row_values(plane, row, col, count, width, height):
        out = []
        for c in range(col, col + count):
            inside = 0 <= row < height and 0 <= c < width
            out.append(picture[plane][row][c] if inside else 0)
        return out

    words = []
    for beat in range(32):
        row = 16 * ty - 4 + beat // 2
        col = 16 * tx - 4 + 8 * (beat % 2)
        words.append(pack(row_values('Y', row, col, 8, 16 * W, 16 * H)))
    for plane in ('Cb', 'Cr'):
        for r in range(8):
            words.append(pack(row_values(plane, 8 * ty - 4 + r, 8 * tx - 4, 8, 8 * W, 8 * H)))
    return words


def tile_beats(picture, W, H, tx, ty):
    beats = []
    for index, word in enumerate(tile_words(picture, W, H, tx, ty)):
        beats.append((word, int(index == 47), int(index == 0 and tx == 0 and ty == 0)))
    return beats


def output_tiles(picture, W, H):
    beats = []
    for ty in range(H + 1):
        for tx in range(W + 1):
            beats.extend(tile_beats(picture, W, H, tx, ty))
    return beats


# Pass-local storage of the block

def block_model_tiles(picture, records, W, H, hold_back=True):
    """Return the pixel-stream beats of a block that holds only one pass's window.

    Each pass sees rows -4 to 15 and columns -4 to 15 around its MB (-4 to 7
    for chroma), filled from the MB buffer, the line buffers and the left
    registers. Every other pixel reads as None, so a segment that reaches
    outside the window fails.
    """
    beats = []
    scratch = {plane: [[None] * (16 * W if plane == 'Y' else 8 * W) for _ in range(16 * H if plane == 'Y' else 8 * H)]
               for plane in PLANES}
    line_buffer = {plane: {} for plane in PLANES}
    left_registers = {plane: None for plane in PLANES}

    def inside(plane, r, c):
        size = 16 if plane == 'Y' else 8
        return 0 <= r < size * H and 0 <= c < size * W

    for x, y, kind, segments in hardware_passes(records, W, H, hold_back):
        window = {}
        for plane in PLANES:
            size = 16 if plane == 'Y' else 8
            top = size * y
            left = size * x
            area = {}

            # Fill the window from its sources
            if x == 0:
                left_registers[plane] = None
            if y > 0 and x < W:
                for r in range(4):
                    for c in range(size):
                        area[(top - 4 + r, left + c)] = line_buffer[plane][x][r][c]
            if left_registers[plane] is not None:
                for (r, c), value in left_registers[plane].items():
                    area[(top + r, left - 4 + c)] = value
            if kind == 0:
                for r in range(size):
                    for c in range(size):
                        area[(top + r, left + c)] = picture[plane][top + r][left + c]
            for (r, c), value in area.items():
                if inside(plane, r, c):
                    scratch[plane][r][c] = value
            window[plane] = area

        for segment in segments:
            filter_segment(scratch[segment.plane], segment)

        for plane in PLANES:
            size = 16 if plane == 'Y' else 8
            top = size * y
            left = size * x
            area = window[plane]
            for r, c in area:
                if inside(plane, r, c):
                    area[(r, c)] = scratch[plane][r][c]
                    scratch[plane][r][c] = None

            # Store the bottom rows and the right columns
            if kind == 0:
                line_buffer[plane][x] = [[area[(top + size - 4 + r, left + c)] for c in range(size)]
                                         for r in range(4)]
            kept = {}
            for r in range(-4, size - 4):
                for c in range(4):
                    if (top + r, left + size - 4 + c) in area:
                        kept[(r, c)] = area[(top + r, left + size - 4 + c)]
            left_registers[plane] = kept

        # Send the tile from the window
        view = {}
        for plane in PLANES:
            size = 16 if plane == 'Y' else 8
            rows = [[0] * (size * (W + 1)) for _ in range(size * (H + 1))]
            for (r, c), value in window[plane].items():
                if inside(plane, r, c):
                    rows[r][c] = value
            view[plane] = rows
        beats.extend(tile_beats(view, W, H, x, y))
    return beats
