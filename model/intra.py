# RV40 intra prediction and reconstruction

MB_INTRA4X4 = 0
MB_INTRA16X16 = 1

PRED_VERTICAL = 0
PRED_HORIZONTAL = 1
PRED_DC = 2
PRED_PLANE = 3

# 4x4 modes in the syntax numbering
VERTICAL = 0
HORIZONTAL = 1
DC = 2
DOWN_LEFT = 3
DOWN_RIGHT = 4
VERTICAL_RIGHT = 5
HORIZONTAL_DOWN = 6
VERTICAL_LEFT = 7
HORIZONTAL_UP = 8

# Whole-block DC variants
DC_BOTH = 0
DC_LEFT = 1
DC_TOP = 2
DC_128 = 3

UNAVAILABLE = 128


def clip(value):
    return 0 if value < 0 else 255 if value > 255 else value


def f2(a, b):
    return (a + b + 1) >> 1


def f3(a, b, c):
    return (a + 2 * b + c + 2) >> 2


def predict_4x4(mode, t, l, lt, up, left):
    """Return 16 predicted pixels (index 4r+c) from the extended edges.

    t and l hold eight pixels each, with the above-right and below-left
    substitutions already applied; lt is the above-left pixel.
    """
    if mode > 8:
        mode = DC
    if not up and not left:
        return [128] * 16
    if not up:
        if mode == VERTICAL:
            mode = HORIZONTAL
    elif not left:
        if mode == HORIZONTAL:
            mode = VERTICAL

    pred = [0] * 16

    def put(c, r, value):
        pred[4 * r + c] = value

    if mode == VERTICAL:
        for r in range(4):
            for c in range(4):
                put(c, r, t[c])
    elif mode == HORIZONTAL:
        for r in range(4):
            for c in range(4):
                put(c, r, l[r])
    elif mode == DC:
        if up and left:
            value = (sum(t[:4]) + sum(l[:4]) + 4) >> 3
        elif left:
            value = (sum(l[:4]) + 2) >> 2
        else:
            value = (sum(t[:4]) + 2) >> 2
        pred = [value] * 16
    elif mode == DOWN_LEFT:
        for r in range(4):
            for c in range(4):
                d = r + c
                if d < 6:
                    value = (t[d] + 2 * t[d + 1] + t[d + 2]
                             + l[d] + 2 * l[d + 1] + l[d + 2] + 4) >> 3
                else:
                    value = (t[6] + t[7] + l[6] + l[7] + 2) >> 2
                put(c, r, value)
    elif mode == DOWN_RIGHT:
        edge = [l[3], l[2], l[1], l[0], lt, t[0], t[1], t[2], t[3]]
        for r in range(4):
            for c in range(4):
                k = 4 + c - r
                put(c, r, f3(edge[k - 1], edge[k], edge[k + 1]))
    elif mode == VERTICAL_RIGHT:
        for r in range(4):
            for c in range(4):
                z = 2 * c - r
                if z >= 0 and z % 2 == 0:
                    k = c - r // 2
                    put(c, r, f2(([lt] + t)[k], t[k]))
                elif z >= 0:
                    k = c - r // 2
                    put(c, r, f3(([l[0], lt] + t)[k], ([lt] + t)[k], t[k]))
                elif z == -1:
                    put(c, r, f3(l[0], lt, t[0]))
                elif z == -2:
                    put(c, r, f3(lt, l[0], l[1]))
                else:
                    put(c, r, f3(l[0], l[1], l[2]))
    elif mode == HORIZONTAL_DOWN:
        for r in range(4):
            for c in range(4):
                z = 2 * r - c
                if z >= 0 and z % 2 == 0:
                    k = r - c // 2
                    put(c, r, f2(([lt] + l)[k], l[k]))
                elif z >= 0:
                    k = r - c // 2
                    put(c, r, f3(([t[0], lt] + l)[k], ([lt] + l)[k], l[k]))
                elif z == -1:
                    put(c, r, f3(l[0], lt, t[0]))
                elif z == -2:
                    put(c, r, f3(lt, t[0], t[1]))
                else:
                    put(c, r, f3(t[0], t[1], t[2]))
    elif mode == VERTICAL_LEFT:
        for r in range(4):
            for c in range(4):
                k = c + r // 2
                if r % 2 == 0:
                    put(c, r, f2(t[k], t[k + 1]))
                else:
                    put(c, r, f3(t[k], t[k + 1], t[k + 2]))
        put(0, 0, (2 * t[0] + 2 * t[1] + l[1] + 2 * l[2] + l[3] + 4) >> 3)
        put(0, 1, (t[0] + 2 * t[1] + t[2] + l[2] + 2 * l[3] + l[4] + 4) >> 3)
    elif mode == HORIZONTAL_UP:
        put(0, 0, (t[1] + 2 * t[2] + t[3] + 2 * l[0] + 2 * l[1] + 4) >> 3)
        put(1, 0, (t[2] + 2 * t[3] + t[4] + l[0] + 2 * l[1] + l[2] + 4) >> 3)
        value = (t[3] + 2 * t[4] + t[5] + 2 * l[1] + 2 * l[2] + 4) >> 3
        put(2, 0, value)
        put(0, 1, value)
        value = (t[4] + 2 * t[5] + t[6] + l[1] + 2 * l[2] + l[3] + 4) >> 3
        put(3, 0, value)
        put(1, 1, value)
        value = (t[5] + 2 * t[6] + t[7] + 2 * l[2] + 2 * l[3] + 4) >> 3
        put(2, 1, value)
        put(0, 2, value)
        value = (t[6] + 3 * t[7] + l[2] + 3 * l[3] + 4) >> 3
        put(3, 1, value)
        put(1, 2, value)
        value = (l[3] + 2 * l[4] + l[5] + 2) >> 2
        put(3, 2, value)
        put(1, 3, value)
        value = (t[6] + t[7] + l[3] + l[4] + 2) >> 2
        put(0, 3, value)
        put(2, 2, value)
        put(2, 3, (l[4] + l[5] + 1) >> 1)
        put(3, 3, (l[4] + 2 * l[5] + l[6] + 2) >> 2)
    return pred


def adjust_whole(mode, up, left):
    """Return (mode, dc variant) after the availability rules."""
    if not up and not left:
        return PRED_DC, DC_128
    if not up:
        if mode in (PRED_VERTICAL, PRED_PLANE):
            mode = PRED_HORIZONTAL
        return mode, DC_LEFT
    if not left:
        if mode in (PRED_HORIZONTAL, PRED_PLANE):
            mode = PRED_VERTICAL
        return mode, DC_TOP
    return mode, DC_BOTH


def predict_whole(size, mode, top, left_col, lt, up, left):
    """Return size x size predicted pixels (rows) for a 16x16 or 8x8 block.

    Plane is a luma mode only, since RV40 predicts no chroma in plane.
    """
    mode, variant = adjust_whole(mode, up, left)
    log = 4 if size == 16 else 3
    if mode == PRED_VERTICAL:
        return [list(top) for _ in range(size)]
    if mode == PRED_HORIZONTAL:
        return [[left_col[r]] * size for r in range(size)]
    if mode == PRED_DC:
        if variant == DC_BOTH:
            value = (sum(top) + sum(left_col) + size) >> (log + 1)
        elif variant == DC_LEFT:
            value = (sum(left_col) + size // 2) >> log
        elif variant == DC_TOP:
            value = (sum(top) + size // 2) >> log
        else:
            value = 128
        return [[value] * size for _ in range(size)]

    # Plane (luma only): edges extended by the above-left pixel at index -1
    top_ext = [lt] + list(top)
    left_ext = [lt] + list(left_col)
    h = sum(k * (top_ext[8 + k] - top_ext[8 - k]) for k in range(1, 9))
    v = sum(k * (left_ext[8 + k] - left_ext[8 - k]) for k in range(1, 9))
    h = (h + (h >> 2)) >> 4
    v = (v + (v >> 2)) >> 4
    a = 16 * (left_col[15] + top[15] + 1) - 7 * (v + h)
    return [[clip((a + r * v + c * h) >> 5) for c in range(size)] for r in range(size)]


def _add_block(plane, x0, y0, pred, residual):
    for r in range(4):
        for c in range(4):
            plane[y0 + r][x0 + c] = clip(pred[4 * r + c] + residual[4 * r + c])


def _whole_component(plane, size, px, py, mode, up, left, blocks, residuals):
    top = [plane[py - 1][px + c] if up else UNAVAILABLE for c in range(size)]
    left_col = [plane[py + r][px - 1] if left else UNAVAILABLE for r in range(size)]
    lt = plane[py - 1][px - 1] if up and left else UNAVAILABLE
    pred = predict_whole(size, mode, top, left_col, lt, up, left)
    per_row = size // 4
    for n, b in enumerate(blocks):
        bx = 4 * (n % per_row)
        by = 4 * (n // per_row)
        block_pred = [pred[by + r][bx + c] for r in range(4) for c in range(4)]
        _add_block(plane, px + bx, py + by, block_pred, residuals[b])


def block_edges(plane, px, py, i, j, avail, blocks=4):
    """Return (t, l, lt, up, left) of 4x4 block (i, j) of the MB at (px, py).

    blocks is the MB's width in 4x4 blocks (4 for luma, 2 for chroma), and
    avail holds the MB flags 'left', 'above', 'above_right', 'above_left'.
    """
    last = blocks - 1
    up = j > 0 or avail['above']
    left = i > 0 or avail['left']
    if j == 0:
        right = avail['above'] if i < last else avail['above_right']
    else:
        right = i < last
    down = i == 0 and j < last and avail['left']
    if i == 0 and j == 0:
        lt_avail = avail['above_left']
    elif j == 0:
        lt_avail = avail['above']
    elif i == 0:
        lt_avail = avail['left']
    else:
        lt_avail = True

    x0 = px + 4 * i
    y0 = py + 4 * j
    t = [plane[y0 - 1][x0 + k] if up else UNAVAILABLE for k in range(4)]
    t += [plane[y0 - 1][x0 + k] if up and right else t[3] for k in range(4, 8)]
    l = [plane[y0 + k][x0 - 1] if left else UNAVAILABLE for k in range(4)]
    l += [plane[y0 + k][x0 - 1] if down else l[3] for k in range(4, 8)]
    lt = plane[y0 - 1][x0 - 1] if lt_avail else UNAVAILABLE
    return t, l, lt, up, left


def chroma_mode_of(record):
    """Whole-block chroma mode of an intra 16x16 MB: its luma mode, plane taken as DC."""
    if record['mb_type'] > 5 or record['luma16_mode'] == PRED_PLANE:
        return PRED_DC
    return record['luma16_mode']


def availability(x, y, W):
    return {
        'left': x > 0,
        'above': y > 0,
        'above_right': y > 0 and x < W - 1,
        'above_left': x > 0 and y > 0,
    }


def reconstruct_intra_mb(picture, x, y, W, H, record, residuals):
    """Predict MB (x, y), add its 24 residual blocks and clip, in place."""
    avail = availability(x, y, W)
    luma = picture['Y']
    px = 16 * x
    py = 16 * y

    # Types 6 and 7 are decoded as intra 16x16 with DC luma and chroma
    malformed = record['mb_type'] > 5
    luma16_mode = PRED_DC if malformed else record['luma16_mode']

    if record['mb_type'] != MB_INTRA4X4:
        _whole_component(luma, 16, px, py, luma16_mode,
                         avail['above'], avail['left'], range(16), residuals)
        for plane_name, first in (('Cb', 16), ('Cr', 20)):
            _whole_component(picture[plane_name], 8, 8 * x, 8 * y, chroma_mode_of(record),
                             avail['above'], avail['left'], range(first, first + 4), residuals)
        return

    for b in range(16):
        i = b % 4
        j = b // 4
        t, l, lt, up, left = block_edges(luma, px, py, i, j, avail)
        pred = predict_4x4(record['intra4_modes'][b], t, l, lt, up, left)
        _add_block(luma, px + 4 * i, py + 4 * j, pred, residuals[b])

    # Chroma block (i, j) takes the mode of luma block (2i, 2j)
    for plane_name, first in (('Cb', 16), ('Cr', 20)):
        plane = picture[plane_name]
        for n in range(4):
            i = n % 2
            j = n // 2
            t, l, lt, up, left = block_edges(plane, 8 * x, 8 * y, i, j, avail, blocks=2)
            pred = predict_4x4(record['intra4_modes'][8 * j + 2 * i], t, l, lt, up, left)
            _add_block(plane, 8 * x + 4 * i, 8 * y + 4 * j, pred, residuals[first + n])
