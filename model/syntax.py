# Syntax stream beats of one MB

HEADER_BEATS = 6
DC_BLOCK = 24


def mask(value, bits):
    return value & ((1 << bits) - 1)


def coded_blocks(record):
    """Blocks that follow the header, in stream order."""
    mb_type = record['mb_type']
    if mb_type == 5 or mb_type > 5:
        return []
    order = []
    if mb_type == 1 and record['dc_coded']:
        order.append(DC_BLOCK)
    order.extend(b for b in range(24) if (record['cbp'] >> b) & 1)
    return order


def expected_beat_count(record):
    return HEADER_BEATS + 4 * len(coded_blocks(record))


def vector_beat(vectors):
    word = 0
    for index, (x, y) in enumerate(vectors):
        word |= mask(x, 16) << (32 * index)
        word |= mask(y, 16) << (32 * index + 16)
    return word


def header_words(record):
    word0 = (mask(record['mb_type'], 3)
             | mask(record['qp'], 5) << 3
             | mask(record['cbp'], 24) << 8
             | mask(record['dc_coded'], 1) << 32
             | mask(record['luma16_mode'], 2) << 33
             | mask(record['chroma_mode'], 2) << 35)
    word1 = 0
    for block, mode in enumerate(record['intra4_modes']):
        word1 |= mask(mode, 4) << (4 * block)
    forward = record['mv_forward']
    backward = record['mv_backward']
    return [word0, word1,
            vector_beat(forward[0:2]), vector_beat(forward[2:4]),
            vector_beat(backward[0:2]), vector_beat(backward[2:4])]


def block_words(levels):
    words = []
    for row in range(4):
        word = 0
        for column in range(4):
            word |= mask(levels[4 * row + column], 16) << (16 * column)
        words.append(word)
    return words


def mb_beats(record, blocks):
    """(data, last) tuples of one well-formed MB."""
    words = header_words(record)
    for block in coded_blocks(record):
        words.extend(block_words(blocks.get(block, [0] * 16)))
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def signed(value, bits):
    value = mask(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def empty_record():
    return {'mb_type': 0, 'qp': 0, 'cbp': 0, 'dc_coded': 0, 'luma16_mode': 0,
            'chroma_mode': 0, 'intra4_modes': [0] * 16,
            'mv_forward': [(0, 0)] * 4, 'mv_backward': [(0, 0)] * 4}


def read_mb(beats, start):
    """Read one MB from beats[start:] as the unit does.

    Returns (record, blocks, error, next_start). Missing beats read as 0.
    """
    record = empty_record()
    data, last = beats[start]
    position = start + 1
    mb_type = data & 7
    record['qp'] = (data >> 3) & 31
    error = False
    if mb_type >= 6:
        error = True
        record.update(mb_type=1, cbp=0, dc_coded=0, luma16_mode=2, chroma_mode=2)
        while not last:
            data, last = beats[position]
            position += 1
        return record, {}, error, position

    record['mb_type'] = mb_type
    record['cbp'] = 0 if mb_type == 5 else (data >> 8) & 0xFFFFFF
    record['dc_coded'] = (data >> 32) & 1 if mb_type == 1 else 0
    record['luma16_mode'] = (data >> 33) & 3
    record['chroma_mode'] = (data >> 35) & 3
    total = expected_beat_count(record)

    # Take the rest, zero after an early tlast
    words = [data]
    ended = last
    for index in range(1, total):
        if ended:
            words.append(0)
            continue
        data, last = beats[position]
        position += 1
        words.append(data)
        ended = last
    if position - start < total:
        error = True
    if not ended:
        error = True
        last = False
        while not last:
            data, last = beats[position]
            position += 1

    modes = []
    for block in range(16):
        mode = (words[1] >> (4 * block)) & 15
        if mode > 8:
            mode = 2
            if mb_type == 0:
                error = True
        modes.append(mode)
    record['intra4_modes'] = modes
    vectors = []
    for word in words[2:6]:
        for index in range(2):
            vectors.append((signed(word >> (32 * index), 16), signed(word >> (32 * index + 16), 16)))
    record['mv_forward'] = vectors[0:4]
    record['mv_backward'] = vectors[4:8]

    blocks = {}
    for number, block in enumerate(coded_blocks(record)):
        levels = []
        for row in range(4):
            word = words[HEADER_BEATS + 4 * number + row]
            levels.extend(signed(word >> (16 * column), 16) for column in range(4))
        blocks[block] = levels
    return record, blocks, error, position


def record_word(record):
    """mb_record_t as one integer, mb_x and mb_y left 0."""
    word = (mask(record['mb_type'], 3)
            | mask(record['qp'], 5) << 3
            | mask(record['cbp'], 24) << 8
            | mask(record['dc_coded'], 1) << 32
            | mask(record['luma16_mode'], 2) << 33
            | mask(record['chroma_mode'], 2) << 35)
    offset = 37
    for mode in record['intra4_modes']:
        word |= mask(mode, 4) << offset
        offset += 4
    for x, y in record['mv_forward'] + record['mv_backward']:
        word |= mask(x, 16) << offset
        word |= mask(y, 16) << (offset + 16)
        offset += 32
    return word
