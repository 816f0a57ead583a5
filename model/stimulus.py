# Random macroblocks and reference pictures

import random

TYPE_MIX = {
    'intra': {0: 1, 1: 1},
    'p': {0: 1, 1: 1, 2: 4, 5: 2},
    'b': {0: 1, 1: 1, 2: 2, 3: 2, 4: 3, 5: 1},
    'worst': {4: 1},
}


class Knobs:
    """Choices for one random picture."""

    def __init__(self, mix='b', qp_every_mb=False, large_levels=False,
                 coded_fraction=0.4, worst_case=False, vector_range=48,
                 far_vectors=0.1):
        self.mix = mix
        self.qp_every_mb = qp_every_mb
        self.large_levels = large_levels
        self.coded_fraction = coded_fraction
        self.worst_case = worst_case
        self.vector_range = vector_range
        self.far_vectors = far_vectors


def random_level(rng, knobs):
    roll = rng.random()
    if knobs.large_levels and roll < 0.08:
        magnitude = rng.randint(256, 2047)
    elif roll < 0.25:
        magnitude = rng.randint(5, 60)
    else:
        magnitude = rng.randint(1, 4)
    return magnitude if rng.random() < 0.5 else -magnitude


def random_block(rng, knobs, density=None):
    if density is None:
        density = rng.choice((0.1, 0.25, 0.5, 1.0))
    levels = [0] * 16

    # Favour the low frequencies, as a real coder does
    for index in range(16):
        row, column = divmod(index, 4)
        chance = density / (1 + row + column)
        if index == 0 or rng.random() < chance:
            levels[index] = random_level(rng, knobs)
    if knobs.worst_case:
        levels = [level if level else random_level(rng, knobs)
                  for level in levels]
    return levels


def random_vector(rng, knobs, quarter_both=False):
    reach = knobs.vector_range
    if rng.random() < knobs.far_vectors:
        reach = 4 * 64
    x = rng.randint(-reach, reach)
    y = rng.randint(-reach, reach)
    if quarter_both:
        # Force a fractional position in both directions
        x = (x & ~3) | rng.randint(1, 3)
        y = (y & ~3) | rng.randint(1, 3)
    return (x, y)


def random_vectors(rng, knobs):
    if knobs.worst_case:
        return [random_vector(rng, knobs, True) for _ in range(4)]
    shape = rng.choice(('16x16', '16x8', '8x16', '8x8', 'zero'))
    if shape == 'zero':
        return [(0, 0)] * 4
    if shape == '16x16':
        return [random_vector(rng, knobs)] * 4
    if shape == '16x8':
        top = random_vector(rng, knobs)
        bottom = random_vector(rng, knobs)
        return [top, top, bottom, bottom]
    if shape == '8x16':
        left = random_vector(rng, knobs)
        right = random_vector(rng, knobs)
        return [left, right, left, right]
    return [random_vector(rng, knobs) for _ in range(4)]


def random_mb(rng, knobs, qp, mb_type=None):
    if mb_type is None:
        weights = TYPE_MIX['worst' if knobs.worst_case else knobs.mix]
        mb_type = rng.choices(list(weights), list(weights.values()))[0]

    if knobs.worst_case:
        cbp = 0xFFFFFF
    else:
        cbp = 0
        for b in range(24):
            if rng.random() < knobs.coded_fraction:
                cbp |= 1 << b

    record = {
        'mb_type': mb_type,
        'qp': qp,
        'cbp': cbp,
        'dc_coded': 0,
        'luma16_mode': 0,
        'chroma_mode': 0,
        'intra4_modes': [0] * 16,
        'mv_forward': [(0, 0)] * 4,
        'mv_backward': [(0, 0)] * 4,
    }

    # Fill the reserved bits 36:35 of intra MBs, which the block must ignore
    if mb_type in (0, 1):
        record['chroma_mode'] = rng.randint(0, 3)

    # Fill the fields that the type uses
    if mb_type == 0:
        record['intra4_modes'] = [rng.randint(0, 8) for _ in range(16)]
    if mb_type == 1:
        record['luma16_mode'] = rng.randint(0, 3)
        record['dc_coded'] = int(rng.random() < 0.7)
    if mb_type in (2, 4, 5):
        record['mv_forward'] = random_vectors(rng, knobs)
    if mb_type in (3, 4):
        record['mv_backward'] = random_vectors(rng, knobs)

    blocks = {}
    if mb_type != 5:
        for b in range(24):
            if (cbp >> b) & 1:
                blocks[b] = random_block(rng, knobs)
        if record['dc_coded']:
            blocks[24] = random_block(rng, knobs, 1.0)
    return record, blocks


def random_picture(rng, W, H, knobs, types=None):
    """W*H MBs of (record, blocks); types optionally fixes each MB's type."""
    mbs = []
    qp = rng.randint(0, 31)
    for number in range(W * H):
        if knobs.qp_every_mb:
            qp = (qp + rng.randint(1, 31)) % 32
        mb_type = types[number] if types is not None else None
        mbs.append(random_mb(rng, knobs, qp, mb_type))
    return mbs


def smooth_plane(rng, width, height, spacing):
    # Interpolate a coarse random grid
    columns = width // spacing + 2
    rows = height // spacing + 2
    grid = [[rng.randint(0, 255) for _ in range(columns)] for _ in range(rows)]
    plane = []
    for r in range(height):
        gy, fy = divmod(r, spacing)
        row = []
        for c in range(width):
            gx, fx = divmod(c, spacing)
            top = grid[gy][gx] * (spacing - fx) + grid[gy][gx + 1] * fx
            bottom = grid[gy + 1][gx] * (spacing - fx) + grid[gy + 1][gx + 1] * fx
            value = (top * (spacing - fy) + bottom * fy) // (spacing * spacing)
            value += rng.randint(-6, 6)
            row.append(min(255, max(0, value)))
        plane.append(row)

    # Add hard edges so that the six-tap filter overshoots and clips
    for _ in range(max(1, width * height // 2048)):
        top = rng.randrange(height)
        left = rng.randrange(width)
        level = rng.choice((0, 255))
        for r in range(top, min(height, top + rng.randint(2, 12))):
            for c in range(left, min(width, left + rng.randint(2, 12))):
                plane[r][c] = level
    return plane


def reference_picture(rng, W, H):
    return {
        'Y': smooth_plane(rng, 16 * W, 16 * H, 16),
        'Cb': smooth_plane(rng, 8 * W, 8 * H, 8),
        'Cr': smooth_plane(rng, 8 * W, 8 * H, 8),
    }


def reference_pictures(rng, W, H):
    return {'forward': reference_picture(rng, W, H),
            'backward': reference_picture(rng, W, H)}
