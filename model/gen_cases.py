# Test case generator

import os
import random
import sys

from model import picture
from model import stimulus
from model import syntax

COMMAND = 'python3 -m model.gen_cases'
CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                         'tests', 'cases')

# Type pairs stacked in one column, top MB over bottom MB
STACKED_PAIRS = [(0, 2), (2, 0), (1, 4), (4, 1), (0, 1), (2, 3), (5, 0),
                 (1, 5), (3, 3), (4, 4)]


def intra4_case(rng):
    knobs = stimulus.Knobs(mix='intra', coded_fraction=0.3)
    W, H = 4, 3
    mbs = stimulus.random_picture(rng, W, H, knobs, [0] * (W * H))

    # Give every MB every 4x4 mode, and step the reserved bits 36:35 to show they are ignored
    for number, (record, _) in enumerate(mbs):
        modes = [(b + number) % 9 for b in range(16)]
        rng.shuffle(modes)
        record['intra4_modes'] = modes
        record['chroma_mode'] = number % 4
    return W, H, mbs


def intra16_case(rng):
    knobs = stimulus.Knobs(mix='intra', coded_fraction=0.3)
    W, H = 4, 4
    mbs = stimulus.random_picture(rng, W, H, knobs, [1] * (W * H))

    # Pair every 16x16 mode with every value of the reserved bits, with coded (0, 0) levels
    for number, (record, blocks) in enumerate(mbs):
        record['luma16_mode'] = number % 4
        record['chroma_mode'] = (number // 4) % 4
        for b in range(16):
            if b in blocks:
                blocks[b][0] = rng.randint(-40, 40) or 7

    # Saturate the DC transform both ways with the largest levels
    for number, level in ((5, 2047), (10, -2047)):
        record, blocks = mbs[number]
        record['qp'] = 20
        record['dc_coded'] = 1
        blocks[24] = [level] * 16
    return W, H, mbs


def intra_mix_case(rng):
    knobs = stimulus.Knobs(mix='intra', qp_every_mb=True, large_levels=True)
    W, H = 5, 3
    return W, H, stimulus.random_picture(rng, W, H, knobs)


def p_case(rng):
    knobs = stimulus.Knobs(mix='p', qp_every_mb=True)
    W, H = 6, 3
    mbs = stimulus.random_picture(rng, W, H, knobs)

    # Leave a stale cbp field in skip MBs, which the block must ignore
    for record, _ in mbs:
        if record['mb_type'] == 5:
            record['cbp'] = rng.getrandbits(24)
    return W, H, mbs


def b_case(rng):
    knobs = stimulus.Knobs(mix='b', qp_every_mb=True, large_levels=True)
    W, H = 6, 3
    return W, H, stimulus.random_picture(rng, W, H, knobs)


def stacked_case(rng):
    knobs = stimulus.Knobs(mix='b', coded_fraction=0.5)
    W, H = len(STACKED_PAIRS), 2
    types = [top for top, _ in STACKED_PAIRS] + [bottom for _, bottom in STACKED_PAIRS]
    mbs = stimulus.random_picture(rng, W, H, knobs, types)

    # Keep the QPs of each stacked pair apart
    for x in range(W):
        top = mbs[x][0]
        bottom = mbs[W + x][0]
        top['qp'] = rng.randint(0, 15)
        bottom['qp'] = rng.randint(16, 31)
        if x % 2:
            top['qp'], bottom['qp'] = bottom['qp'], top['qp']
    return W, H, mbs


def wide_case(rng):
    knobs = stimulus.Knobs(mix='b', qp_every_mb=True, coded_fraction=0.2)
    W, H = 80, 2
    return W, H, stimulus.random_picture(rng, W, H, knobs)


def stall_case(rng):
    knobs = stimulus.Knobs(mix='b', coded_fraction=0.3)
    W, H = 4, 3
    return W, H, stimulus.random_picture(rng, W, H, knobs)


def small_case(rng):
    knobs = stimulus.Knobs(mix='b', coded_fraction=0.3)
    W, H = 2, 2
    return W, H, stimulus.random_picture(rng, W, H, knobs, [0, 2, 4, 1])


def tiny_case(rng):
    knobs = stimulus.Knobs(mix='p', coded_fraction=0.3)
    return 1, 1, stimulus.random_picture(rng, 1, 1, knobs, [2])


def pair_case(rng):
    knobs = stimulus.Knobs(mix='b', coded_fraction=0.3)
    return 2, 1, stimulus.random_picture(rng, 2, 1, knobs, [4, 0])


def workload_case(rng):
    knobs = stimulus.Knobs(worst_case=True, qp_every_mb=True)
    W, H = 6, 4
    return W, H, stimulus.random_picture(rng, W, H, knobs)


def malformed_case(rng):
    knobs = stimulus.Knobs(mix='b', coded_fraction=0.3)
    W, H = 5, 3
    types = [2, 0, 6, 4, 0, 1, 3, 0, 7, 2, 5, 4, 0, 1, 2]
    legal = [t if t < 6 else rng.choice((2, 4)) for t in types]
    mbs = stimulus.random_picture(rng, W, H, knobs, legal)

    # Make sure that the cut MBs carry coefficients
    for number in (6, 9, 13):
        record, blocks = mbs[number]
        record['cbp'] |= 0x000F03
        for b in range(24):
            if (record['cbp'] >> b) & 1 and b not in blocks:
                blocks[b] = stimulus.random_block(rng, knobs)
    spans = []
    beats = []
    for record, blocks in mbs:
        own = syntax.mb_beats(record, blocks)
        spans.append(own)
        beats.append(list(own))

    # Bad types on an inter MB and on an intra one
    for number in (2, 8):
        data, last = beats[number][0]
        beats[number][0] = ((data & ~0x7) | types[number], last)

    # Bad 4x4 modes in MB 4 and a clean MB 7 for contrast
    data, last = beats[4][1]
    for b, mode in ((0, 9), (5, 12), (15, 15)):
        data = (data & ~(0xF << (4 * b))) | (mode << (4 * b))
    beats[4][1] = (data, last)

    # Early tlast inside the coefficients of MB 6, mid-block
    cut = 6 + 4 * 2 + 1
    data, _ = beats[6][cut]
    beats[6] = beats[6][:cut] + [(data, 1)]

    # Late tlast on MB 9, three extra beats discarded
    data, _ = beats[9][-1]
    extra = [(rng.getrandbits(64), 0), (rng.getrandbits(64), 0),
             (rng.getrandbits(64), 1)]
    beats[9] = beats[9][:-1] + [(data, 0)] + extra

    # Early tlast on the first coefficient beat of MB 13
    data, _ = beats[13][6]
    beats[13] = beats[13][:6] + [(data, 1)]

    flat = [beat for own in beats for beat in own]
    return W, H, mbs, flat


def bad_type_case(rng):
    knobs = stimulus.Knobs(mix='b', coded_fraction=0.3)
    W, H = 3, 2
    types = [0, 6, 2, 7, 4, 1]
    legal = [t if t < 6 else 1 for t in types]
    mbs = stimulus.random_picture(rng, W, H, knobs, legal)

    # Header-only MBs of types 6 and 7, whose other fields ask for a plane and a residual
    for number in (1, 3):
        record, blocks = mbs[number]
        record.update(mb_type=types[number], cbp=rng.getrandbits(24), dc_coded=1,
                      luma16_mode=3, chroma_mode=3 - number // 2)
        blocks.clear()
    return W, H, mbs


def reference_fault_case(rng):
    knobs = stimulus.Knobs(mix='b', coded_fraction=0.3)
    W, H = 3, 2
    return W, H, stimulus.random_picture(rng, W, H, knobs, [2, 0, 4, 3, 5, 2])


def cut_reference(result):
    """Cut MB 2's windows short, give MB 3 seven extra beats and MB 5 enough to fill the store."""
    beats = result['ref']
    ends = [index for index, (_, last) in enumerate(beats) if last]
    short = beats[ends[0] + 1:ends[0] + 101] + [(beats[ends[0] + 101][0], 1)]
    long = beats[ends[1] + 1:ends[2]] + [(beats[ends[2]][0], 0)]
    long += [(0x0101010101010101 * k, int(k == 7)) for k in range(1, 8)]
    overlong = beats[ends[3] + 1:ends[4]] + [(beats[ends[4]][0], 0)]
    overlong += [(0x0202020202020202 * (k % 100), int(k == 600)) for k in range(1, 601)]
    result['ref'] = (beats[:ends[0] + 1] + short + long + beats[ends[2] + 1:ends[3] + 1]
                     + overlong + beats[ends[4] + 1:])
    result['interrupt_status'] |= picture.INTERRUPT_REFERENCE_ERROR
    result['compare_pixels'] = 0


CASES = [
    ('intra4', intra4_case),
    ('intra16', intra16_case),
    ('intra_mix', intra_mix_case),
    ('p_picture', p_case),
    ('b_picture', b_case),
    ('stacked', stacked_case),
    ('wide', wide_case),
    ('stall', stall_case),
    ('small', small_case),
    ('tiny', tiny_case),
    ('pair', pair_case),
    ('malformed', malformed_case),
    ('bad_type', bad_type_case),
    ('workload', workload_case),
    ('reference_fault', reference_fault_case),
]

EDITS = {'reference_fault': cut_reference}


def check_parsers(W, H, beats):
    """Read the syntax beats with the syntax unit's model too; both must agree."""
    position = 0
    for number, (record, blocks, fault) in enumerate(picture.parse_syntax(beats, W * H)):
        unit_record, unit_blocks, unit_error, position = syntax.read_mb(beats, position)
        expected = picture.predicted_record(record)
        fields = ['mb_type', 'qp', 'cbp', 'dc_coded', 'luma16_mode', 'chroma_mode']
        if record['mb_type'] != 1 or fault != 'type':
            fields += ['intra4_modes', 'mv_forward', 'mv_backward']
        for field in fields:
            if unit_record[field] != expected[field]:
                raise ValueError('MB %d: %s differs between the models' % (number, field))
        if unit_blocks != blocks or unit_error != (fault is not None):
            raise ValueError('MB %d: blocks or fault differ between the models' % number)
    if position != len(beats):
        raise ValueError('the models end the picture at different beats')


def write_beats(path, title, beats, flags):
    with open(path, 'w') as out:
        out.write('// %s, generated by %s; do not edit\n' % (title, COMMAND))
        for beat in beats:
            out.write('%x%016x\n' % (flags(beat), beat[0]))


def write_case(name, result, W, H):
    folder = os.path.join(CASES_DIR, name)
    os.makedirs(folder, exist_ok=True)
    title = 'Case %s from seed "%s"' % (name, name)
    write_beats(os.path.join(folder, 'syn.hex'), title + ', syntax beats {tlast, tdata}',
                result['syn'], lambda beat: beat[1])
    write_beats(os.path.join(folder, 'ref.hex'), title + ', reference beats {tlast, tdata}',
                result['ref'], lambda beat: beat[1])
    write_beats(os.path.join(folder, 'pix.hex'), title + ', pixel beats {tuser, tlast, tdata}',
                result['pix'], lambda beat: 2 * beat[2] + beat[1])

    # Write the picture's numbers for the testbench
    meta = [W, H, len(result['syn']), len(result['ref']), len(result['pix']),
            result['interrupt_status'], result['mb_count'], result['syntax_error_mb'],
            result.get('compare_pixels', 1)]
    with open(os.path.join(folder, 'meta.hex'), 'w') as out:
        out.write('// %s: width, height, syntax beats, reference beats, pixel beats,\n'
                  '// INTERRUPT_STATUS, MB_COUNT, SYNTAX_ERROR_MB, pixels compared;\n'
                  '// generated by %s\n' % (title, COMMAND))
        for value in meta:
            out.write('%08x\n' % value)


def main(names):
    for name, build in CASES:
        if names and name not in names:
            continue
        rng = random.Random(name)
        built = build(rng)
        W, H, mbs = built[:3]
        beats = built[3] if len(built) > 3 else None
        refs = stimulus.reference_pictures(rng, W, H)
        print('case %s: %dx%d MBs' % (name, W, H), flush=True)
        result = picture.decode_picture(W, H, mbs, refs, beats)
        check_parsers(W, H, result['syn'])
        if name in EDITS:
            EDITS[name](result)
        write_case(name, result, W, H)
        print('  %d syntax, %d reference, %d pixel beats, faults %s'
              % (len(result['syn']), len(result['ref']), len(result['pix']),
                 [(n, f) for n, f in enumerate(result['faults']) if f]), flush=True)


if __name__ == '__main__':
    main(sys.argv[1:])
