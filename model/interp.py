# Motion-compensated interpolation

MB_FORWARD = 2
MB_BACKWARD = 3
MB_BIDIR = 4
MB_SKIP = 5

LUMA_ROWS = 13
LUMA_WORDS_PER_ROW = 2
CHROMA_ROWS = 5
QUADRANT_WORDS = LUMA_ROWS * LUMA_WORDS_PER_ROW + 2 * CHROMA_ROWS

# Six-tap weights of the two centre taps and the shift, by quarter position
SIX_TAP = {1: (52, 20, 6), 2: (20, 20, 5), 3: (20, 52, 6)}

# Chroma rounding bias by vertical and horizontal quarter position
CHROMA_BIAS = [
    [0, 16, 32, 16],
    [32, 28, 32, 28],
    [0, 32, 16, 32],
    [32, 28, 32, 28],
]


def directions(mb_type):
    """Return the directions whose windows an MB of this type has, in stream order."""
    if mb_type in (MB_FORWARD, MB_SKIP):
        return ['forward']
    if mb_type == MB_BACKWARD:
        return ['backward']
    if mb_type == MB_BIDIR:
        return ['forward', 'backward']
    return []


def window_words(mb_type):
    return QUADRANT_WORDS * 4 * len(directions(mb_type))


def chroma_vector(component):
    """Split one luma vector component into the chroma integer offset and quarter fraction.

    The chroma vector is the luma vector halved with truncation toward zero,
    in quarter chroma pixels.
    """
    half = -((-component) // 2) if component < 0 else component // 2
    return half >> 2, half & 3


def chroma_eighths(mv):
    _, frac_x = chroma_vector(mv[0])
    _, frac_y = chroma_vector(mv[1])
    if frac_x == 3 and frac_y == 3:
        frac_x = frac_y = 2
    return 2 * frac_x, 2 * frac_y


def clip8(value):
    return 0 if value < 0 else 255 if value > 255 else value


def pack(pixels):
    word = 0
    for index, pixel in enumerate(pixels):
        word |= (pixel & 0xFF) << (8 * index)
    return word


def unpack(word, count=8):
    return [(word >> (8 * index)) & 0xFF for index in range(count)]


def sample(plane, row, column):
    height = len(plane)
    width = len(plane[0])
    row = min(max(row, 0), height - 1)
    column = min(max(column, 0), width - 1)
    return plane[row][column]


def quadrant_words(picture, x, y, quadrant, mv):
    qx = quadrant % 2
    qy = quadrant // 2
    words = []

    # Luma window, 13 rows of 13 pixels from two pels above and left
    top = 16 * y + 8 * qy + (mv[1] >> 2) - 2
    left = 16 * x + 8 * qx + (mv[0] >> 2) - 2
    for row in range(LUMA_ROWS):
        pixels = [sample(picture['Y'], top + row, left + column) for column in range(13)]
        pixels += [0, 0, 0]
        words.append(pack(pixels[0:8]))
        words.append(pack(pixels[8:16]))

    # Chroma windows, 5 rows of 5 pixels from the integer chroma position
    chroma_left = 8 * x + 4 * qx + chroma_vector(mv[0])[0]
    chroma_top = 8 * y + 4 * qy + chroma_vector(mv[1])[0]
    for plane in ('Cb', 'Cr'):
        for row in range(CHROMA_ROWS):
            pixels = [sample(picture[plane], chroma_top + row, chroma_left + column)
                      for column in range(5)]
            words.append(pack(pixels + [0, 0, 0]))
    return words


def reference_windows(refs, x, y, record):
    """Return the reference stream words of MB (x, y) in stream order."""
    words = []
    for direction in directions(record['mb_type']):
        vectors = record['mv_' + direction]
        for quadrant in range(4):
            words += quadrant_words(refs[direction], x, y, quadrant, vectors[quadrant])
    return words


def six_tap(taps, frac):
    center_a, center_b, shift = SIX_TAP[frac]
    total = (taps[0] + taps[5] - 5 * (taps[1] + taps[4])
             + center_a * taps[2] + center_b * taps[3] + (1 << (shift - 1)))
    return clip8(total >> shift)


def predict_luma(window, mv):
    frac_x = mv[0] & 3
    frac_y = mv[1] & 3
    block = [[0] * 8 for _ in range(8)]

    # RV40 replaces the (3,3) position with the average of four full pels
    if frac_x == 3 and frac_y == 3:
        for row in range(8):
            for column in range(8):
                block[row][column] = (window[row + 2][column + 2] + window[row + 2][column + 3]
                                      + window[row + 3][column + 2] + window[row + 3][column + 3]
                                      + 2) >> 2
        return block

    # Filter rows first, then columns, each pass clipped to 8 bits
    horizontal = []
    for row in range(LUMA_ROWS):
        line = window[row]
        if frac_x == 0:
            horizontal.append([line[column + 2] for column in range(8)])
        else:
            horizontal.append([six_tap(line[column:column + 6], frac_x) for column in range(8)])
    for row in range(8):
        for column in range(8):
            if frac_y == 0:
                block[row][column] = horizontal[row + 2][column]
            else:
                taps = [horizontal[row + tap][column] for tap in range(6)]
                block[row][column] = six_tap(taps, frac_y)
    return block


def predict_chroma(window, mv):
    eighth_x, eighth_y = chroma_eighths(mv)
    weight_a = (8 - eighth_x) * (8 - eighth_y)
    weight_b = eighth_x * (8 - eighth_y)
    weight_c = (8 - eighth_x) * eighth_y
    weight_d = eighth_x * eighth_y
    bias = CHROMA_BIAS[eighth_y >> 1][eighth_x >> 1]
    block = [[0] * 4 for _ in range(4)]
    for row in range(4):
        for column in range(4):
            total = (weight_a * window[row][column] + weight_b * window[row][column + 1]
                     + weight_c * window[row + 1][column] + weight_d * window[row + 1][column + 1]
                     + bias)
            block[row][column] = total >> 6
    return block


def predict_quadrant(words, mv):
    luma_window = [unpack(words[2 * row]) + unpack(words[2 * row + 1]) for row in range(LUMA_ROWS)]
    base = 2 * LUMA_ROWS
    cb_window = [unpack(words[base + row]) for row in range(CHROMA_ROWS)]
    cr_window = [unpack(words[base + CHROMA_ROWS + row]) for row in range(CHROMA_ROWS)]
    return {
        'Y': predict_luma(luma_window, mv),
        'Cb': predict_chroma(cb_window, mv),
        'Cr': predict_chroma(cr_window, mv),
    }


def predict_mb(words, record):
    """Return the MB's prediction from its reference stream words, or None for an MB without windows."""
    used = directions(record['mb_type'])
    if not used:
        return None
    if len(words) != window_words(record['mb_type']):
        raise ValueError('expected %d window words, got %d'
                         % (window_words(record['mb_type']), len(words)))
    predictions = []
    for index, direction in enumerate(used):
        quadrants = []
        for quadrant in range(4):
            start = (4 * index + quadrant) * QUADRANT_WORDS
            quadrants.append(predict_quadrant(words[start:start + QUADRANT_WORDS],
                                              record['mv_' + direction][quadrant]))
        predictions.append(quadrants)

    result = {'Y': [[0] * 16 for _ in range(16)],
              'Cb': [[0] * 8 for _ in range(8)],
              'Cr': [[0] * 8 for _ in range(8)]}
    for quadrant in range(4):
        qx = quadrant % 2
        qy = quadrant // 2
        for plane, size in (('Y', 8), ('Cb', 4), ('Cr', 4)):
            for row in range(size):
                for column in range(size):
                    value = predictions[0][quadrant][plane][row][column]
                    if len(predictions) == 2:
                        value = (value + predictions[1][quadrant][plane][row][column] + 1) >> 1
                    result[plane][size * qy + row][size * qx + column] = value
    return result


def buffer_writes(prediction):
    """Return the MB buffer writes (address, data, byte-lane mask) in the interpolator's order."""
    writes = []
    for quadrant in range(4):
        qx = quadrant % 2
        qy = quadrant // 2
        for row in range(8):
            pixels = prediction['Y'][8 * qy + row][8 * qx:8 * qx + 8]
            writes.append((2 * (8 * qy + row) + qx, pack(pixels), (1 << 64) - 1))
        for plane_index, plane in enumerate(('Cb', 'Cr')):
            for row in range(4):
                pixels = prediction[plane][4 * qy + row][4 * qx:4 * qx + 4]
                data = pack(pixels + pixels)
                mask = 0xFFFFFFFF << (32 * qx)
                writes.append((32 + 8 * plane_index + 4 * qy + row, data, mask))
    return writes


def error_writes():
    """Return the writes that replace the prediction of an MB whose windows do not match its type."""
    return [(address, 0, (1 << 64) - 1) for address in range(48)]
