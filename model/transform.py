# RV40 dequantization and inverse transform

# Quantizer scale for QP 0 to 31
QUANTIZER_SCALE = [
    60, 67, 76, 85, 96, 108, 121, 136,
    152, 171, 192, 216, 242, 272, 305, 341,
    383, 432, 481, 544, 606, 683, 767, 854,
    963, 1074, 1212, 1392, 1566, 1708, 1978, 2211,
]

# Chroma QP for the AC positions and for coefficient (0, 0)
CHROMA_AC_QP = [
    0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15,
    16, 17, 17, 18, 19, 20, 20, 21, 22, 22, 23, 23, 24, 24, 25, 25,
]
CHROMA_DC_QP = [
    0, 0, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13,
    14, 15, 15, 16, 17, 18, 18, 19, 20, 20, 21, 21, 22, 22, 23, 23,
]

# Luma DC QP of intra 16x16 MBs
LUMA_DC_INTRA_QP = [
    0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15,
    16, 17, 17, 18, 18, 18, 19, 19, 19, 20, 20, 20, 22, 22, 22, 22,
]

MB_INTRA4X4 = 0
MB_INTRA16X16 = 1
MB_SKIP = 5

DC_BLOCK = 24


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def dequantize(level, scale):
    return saturate((level * scale + 8) >> 4, 16)


def quantizers(qp):
    """Scales for (luma, luma DC of intra 16x16, chroma coefficient (0, 0), chroma AC)."""
    return (QUANTIZER_SCALE[qp],
            QUANTIZER_SCALE[LUMA_DC_INTRA_QP[qp]],
            QUANTIZER_SCALE[CHROMA_DC_QP[qp]],
            QUANTIZER_SCALE[CHROMA_AC_QP[qp]])


def position_scale(block, index, qp):
    luma, luma_dc, chroma_dc, chroma_ac = quantizers(qp)
    if block == DC_BLOCK:
        return luma_dc if index in (0, 1, 4) else luma
    if block >= 16:
        return chroma_dc if index == 0 else chroma_ac
    return luma


def butterfly(x0, x1, x2, x3):
    z0 = 13 * (x0 + x2)
    z1 = 13 * (x0 - x2)
    z2 = 7 * x1 - 17 * x3
    z3 = 17 * x1 + 7 * x3
    return [z0 + z3, z1 + z2, z1 - z2, z0 - z3]


def transform_2d(coefficients):
    """Exact integer 2-D transform, before the final rounding."""
    rows = [butterfly(*coefficients[4 * r:4 * r + 4]) for r in range(4)]
    result = [0] * 16
    for c in range(4):
        column = butterfly(rows[0][c], rows[1][c], rows[2][c], rows[3][c])
        for r in range(4):
            result[4 * r + c] = column[r]
    return result


def dc_transform(coefficients):
    return [saturate((3 * y) >> 11, 16) for y in transform_2d(coefficients)]


def ac_transform(coefficients):
    return [saturate((y + 512) >> 10, 9) for y in transform_2d(coefficients)]


def block_coded(record, block):
    mb_type = record['mb_type']
    if mb_type > 4:
        return False
    if block == DC_BLOCK:
        return mb_type == MB_INTRA16X16 and bool(record['dc_coded'])
    return bool((record['cbp'] >> block) & 1)


def dequantized_block(record, blocks, block):
    if not block_coded(record, block):
        return [0] * 16
    levels = blocks.get(block, [0] * 16)
    return [dequantize(levels[i], position_scale(block, i, record['qp'])) for i in range(16)]


def residual_blocks(record, blocks):
    """Residual blocks 0 to 23 of one MB, each 16 values in raster order."""
    intra16 = record['mb_type'] == MB_INTRA16X16
    dc_values = dc_transform(dequantized_block(record, blocks, DC_BLOCK)) if intra16 else None
    result = []
    for block in range(24):
        coefficients = dequantized_block(record, blocks, block)
        if intra16 and block < 16:
            coefficients[0] = dc_values[block]
        result.append(ac_transform(coefficients))
    return result
