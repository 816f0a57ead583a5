# Picture-level reference model

from model import deblock
from model import interp
from model import intra
from model import syntax
from model import transform

INTRA_TYPES = (0, 1)
HEADER_BEATS = 6
BLOCK_BEATS = 4

INTERRUPT_PICTURE_DONE = 0x01
INTERRUPT_SIZE_ERROR = 0x02
INTERRUPT_SYNTAX_ERROR = 0x04
INTERRUPT_REFERENCE_ERROR = 0x08


def coded_blocks(record):
    """Block numbers that the header calls for, in stream order."""
    if record['mb_type'] == 5:
        return []
    blocks = []
    if record['mb_type'] == 1 and record['dc_coded']:
        blocks.append(24)
    blocks += [b for b in range(24) if (record['cbp'] >> b) & 1]
    return blocks


def header_fields(beat0, beat1, beats_vectors):
    record = {
        'mb_type': beat0 & 0x7,
        'qp': (beat0 >> 3) & 0x1F,
        'cbp': (beat0 >> 8) & 0xFFFFFF,
        'dc_coded': (beat0 >> 32) & 1,
        'luma16_mode': (beat0 >> 33) & 3,
        'chroma_mode': (beat0 >> 35) & 3,
        'intra4_modes': [(beat1 >> (4 * b)) & 0xF for b in range(16)],
    }

    # Split vector beats into signed 16-bit x, y pairs
    def vectors(low, high):
        result = []
        for word in (low, high):
            for half in (0, 32):
                x = (word >> half) & 0xFFFF
                y = (word >> (half + 16)) & 0xFFFF
                result.append((x - 0x10000 if x & 0x8000 else x,
                               y - 0x10000 if y & 0x8000 else y))
        return result

    record['mv_forward'] = vectors(beats_vectors[0], beats_vectors[1])
    record['mv_backward'] = vectors(beats_vectors[2], beats_vectors[3])
    return record


def coefficient_row(word):
    row = []
    for i in range(4):
        value = (word >> (16 * i)) & 0xFFFF
        row.append(value - 0x10000 if value & 0x8000 else value)
    return row


def parse_syntax(beats, mb_total):
    """Read a syntax beat list as the block does, faults included.

    Returns one (record, blocks, fault) per MB, with the record as the
    later stages use it.
    """
    mbs = []
    position = 0
    for number in range(mb_total):
        if position >= len(beats):
            raise ValueError('syntax beats end before MB %d' % number)

        # Take the MB's beats up to the first tlast
        own = []
        while True:
            data, last = beats[position]
            own.append((data, last))
            position += 1
            if last or position >= len(beats):
                break

        words = [data for data, _ in own]
        header = words[:HEADER_BEATS] + [0] * max(0, HEADER_BEATS - len(words))
        record = header_fields(header[0], header[1], header[2:6])
        fault = None

        # Decode a bad type as intra 16x16 in DC modes with no residual
        if record['mb_type'] in (6, 7):
            record.update(mb_type=1, cbp=0, dc_coded=0, luma16_mode=2,
                          chroma_mode=2)
            mbs.append((record, {}, 'type'))
            continue

        expected = HEADER_BEATS + BLOCK_BEATS * len(coded_blocks(record))
        if len(own) < expected:
            fault = 'early'
        elif len(own) > expected:
            # Discard the beats after the expected count, up to the tlast
            fault = 'late'
            words = words[:expected]

        # Fill each coded block, missing rows as zero
        blocks = {}
        for index, block in enumerate(coded_blocks(record)):
            levels = []
            for row in range(BLOCK_BEATS):
                beat = HEADER_BEATS + BLOCK_BEATS * index + row
                word = words[beat] if beat < len(words) else 0
                levels += coefficient_row(word)
            blocks[block] = levels

        if record['mb_type'] == 5:
            record['cbp'] = 0
        if record['mb_type'] != 1:
            record['dc_coded'] = 0
        if record['mb_type'] == 0 and fault is None:
            if any(mode > 8 for mode in record['intra4_modes']):
                fault = 'mode'
        mbs.append((record, blocks, fault))
    if position != len(beats):
        raise ValueError('%d syntax beats after the last MB'
                         % (len(beats) - position))
    return mbs


def predicted_record(record):
    """Record with bad 4x4 modes replaced by DC."""
    result = dict(record)
    result['intra4_modes'] = [mode if mode <= 8 else 2
                              for mode in record['intra4_modes']]
    return result


def blank_picture(W, H):
    return {
        'Y': [[0] * (16 * W) for _ in range(16 * H)],
        'Cb': [[0] * (8 * W) for _ in range(8 * H)],
        'Cr': [[0] * (8 * W) for _ in range(8 * H)],
    }


def add_inter(picture, x, y, prediction, residuals):
    # Add luma blocks
    for b in range(16):
        top = 16 * y + 4 * (b // 4)
        left = 16 * x + 4 * (b % 4)
        for r in range(4):
            for c in range(4):
                value = prediction['Y'][4 * (b // 4) + r][4 * (b % 4) + c]
                value += residuals[b][4 * r + c]
                picture['Y'][top + r][left + c] = min(255, max(0, value))

    # Add chroma blocks
    for plane, first in (('Cb', 16), ('Cr', 20)):
        for k in range(4):
            top = 8 * y + 4 * (k // 2)
            left = 8 * x + 4 * (k % 2)
            for r in range(4):
                for c in range(4):
                    value = prediction[plane][4 * (k // 2) + r][4 * (k % 2) + c]
                    value += residuals[first + k][4 * r + c]
                    picture[plane][top + r][left + c] = min(255, max(0, value))


def decode_picture(W, H, mbs, refs, syntax_beats=None):
    """Decode one picture.

    mbs is a list of (record, blocks) in raster order. syntax_beats, when
    given, replaces the beats built from mbs (a malformed stream); the
    picture is then decoded from those beats alone.
    """
    if syntax_beats is None:
        syntax_beats = []
        for record, blocks in mbs:
            syntax_beats += syntax.mb_beats(record, blocks)
    parsed = parse_syntax(syntax_beats, W * H)

    picture = blank_picture(W, H)
    reference_beats = []
    records = []
    first_fault = None
    for number, (record, blocks, fault) in enumerate(parsed):
        x = number % W
        y = number // W
        if fault is not None and first_fault is None:
            first_fault = number
        record = dict(record, mb_x=x, mb_y=y)
        records.append(record)
        residuals = transform.residual_blocks(record, blocks)

        # Predict and reconstruct
        if record['mb_type'] in INTRA_TYPES:
            intra.reconstruct_intra_mb(picture, x, y, W, H,
                                       predicted_record(record), residuals)
        else:
            words = interp.reference_windows(refs, x, y, record)
            for index, word in enumerate(words):
                reference_beats.append((word, int(index == len(words) - 1)))
            prediction = interp.predict_mb(words, record)
            add_inter(picture, x, y, prediction, residuals)

    filtered = deblock.deblock_picture(picture, records, W, H)
    pixel_beats = deblock.output_tiles(filtered, W, H)

    status = INTERRUPT_PICTURE_DONE
    if first_fault is not None:
        status |= INTERRUPT_SYNTAX_ERROR
    return {
        'syn': syntax_beats,
        'ref': reference_beats,
        'pix': pixel_beats,
        'records': records,
        'faults': [fault for _, _, fault in parsed],
        'unfiltered': picture,
        'filtered': filtered,
        'interrupt_status': status,
        'mb_count': W * H,
        'syntax_error_mb': first_fault if first_fault is not None else 0,
    }
