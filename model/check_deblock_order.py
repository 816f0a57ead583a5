#!/usr/bin/env python3
# Deblocking order check

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import deblock  # noqa: E402

TYPE_NAMES = ('intra4x4', 'intra16x16', 'forward', 'backward', 'bidir', 'skip')


def random_picture(rng, W, H):
    """Smooth planes with small steps at block edges, so that most edges filter."""
    picture = {}
    for plane, size in (('Y', 16), ('Cb', 8), ('Cr', 8)):
        height = size * H
        width = size * W
        level = [[0] * (width // 4) for _ in range(height // 4)]
        for br in range(height // 4):
            for bc in range(width // 4):
                step = rng.choice((0, 1, 2, 3, 5, 8, 20))
                base = level[br][bc - 1] if bc else (level[br - 1][0] if br else rng.randrange(40, 216))
                level[br][bc] = min(250, max(5, base + rng.choice((-1, 1)) * step))
        rows = []
        for r in range(height):
            row = []
            for c in range(width):
                noise = rng.choice((0, 0, 0, 1, -1, 2, -2)) if rng.random() < 0.7 else rng.randrange(-6, 7)
                row.append(min(255, max(0, level[r // 4][c // 4] + noise)))
            rows.append(row)
        picture[plane] = rows
    return picture


def random_record(rng, types, qps):
    mb_type = rng.choice(types)
    cbp = 0
    mode = rng.random()
    if mode < 0.2:
        cbp = 0xFFFFFF
    elif mode > 0.3:
        for b in range(24):
            if rng.random() < 0.5:
                cbp |= 1 << b
    return {'mb_type': mb_type, 'qp': rng.choice(qps), 'cbp': cbp}


def compare(picture, records, W, H, hold_back):
    """Return a list of faults: picture differences and tiles sent before they are final."""
    reference = deblock.deblock_picture(picture, records, W, H)
    faults = []
    early = []

    def on_pass(x, y, kind, state):
        if deblock.tile_words(state, W, H, x, y) != deblock.tile_words(reference, W, H, x, y):
            early.append('tile (%d, %d) not final at the end of its pass' % (x, y))

    result = deblock.deblock_picture_hardware_order(picture, records, W, H, hold_back, on_pass)
    for plane in deblock.PLANES:
        for r, (a, b) in enumerate(zip(reference[plane], result[plane])):
            if a != b:
                c = next(k for k in range(len(a)) if a[k] != b[k])
                faults.append('%s row %d col %d: %d in RV40 order, %d in pass order'
                              % (plane, r, c, a[c], b[c]))
                break
    faults.extend(early)
    if deblock.block_model_tiles(picture, records, W, H, hold_back) != deblock.output_tiles(reference, W, H):
        faults.append('pass-local storage model sends different beats')
    changed = sum(1 for plane in deblock.PLANES
                  for a, b in zip(picture[plane], reference[plane])
                  for u, v in zip(a, b) if u != v)
    return faults, changed


def footprint_check(W, H, hold_back):
    """Check that every two segments sharing a written pixel keep RV40's order."""
    records = [{'mb_type': 0, 'qp': 31, 'cbp': 0xFFFFFF}] * (W * H)
    rv40 = deblock.rv40_order(records, W, H, superset=True)
    hardware = [s for _, _, _, segments in deblock.hardware_passes(records, W, H, hold_back, superset=True)
                for s in segments]
    if sorted(rv40) != sorted(hardware):
        return ['segment sets differ']
    position = {segment: index for index, segment in enumerate(hardware)}
    accesses = {}
    for segment in rv40:
        reads, writes = deblock.footprint(segment)
        for pixel in reads | writes:
            accesses.setdefault(pixel, []).append((segment, pixel in writes))
    faults = []
    for pixel, users in accesses.items():
        for a in range(len(users)):
            for b in range(a + 1, len(users)):
                first, first_writes = users[a]
                second, second_writes = users[b]
                if (first_writes or second_writes) and position[first] > position[second]:
                    faults.append('%s pixel %s: MB (%d, %d) %s seg (%d, %d) after MB (%d, %d) %s seg (%d, %d)'
                                  % (pixel[0], pixel[1:], first.mb_x, first.mb_y, first.step,
                                     first.iteration, first.column, second.mb_x, second.mb_y,
                                     second.step, second.iteration, second.column))
    return faults


def cases(rng, count):
    """Yield (name, picture, records, W, H)."""
    all_types = list(range(6))
    intra = [0, 1]
    inter = [2, 3, 4, 5]
    high_qps = list(range(8, 32))

    # Stacked MBs, every pairing, differing QPs
    for upper in all_types:
        for lower in all_types:
            for W in (1, 2, 3):
                qp_upper = rng.choice(high_qps)
                qp_lower = rng.choice([q for q in high_qps if q != qp_upper])
                records = []
                for y in range(2):
                    for x in range(W):
                        record = random_record(rng, [upper if y == 0 else lower], high_qps)
                        record['qp'] = qp_upper if y == 0 else qp_lower
                        records.append(record)
                name = 'stacked %s over %s, W=%d' % (TYPE_NAMES[upper], TYPE_NAMES[lower], W)
                yield name, random_picture(rng, W, 2), records, W, 2

    # Intra pictures, the corner case of the pass order
    for W, H in ((2, 2), (3, 2), (2, 3), (3, 3), (4, 3), (5, 4)):
        records = [random_record(rng, intra, high_qps) for _ in range(W * H)]
        yield 'intra %dx%d' % (W, H), random_picture(rng, W, H), records, W, H

    # Thin pictures
    for W, H in ((1, 1), (1, 2), (1, 4), (2, 1), (4, 1), (6, 1)):
        records = [random_record(rng, all_types, high_qps) for _ in range(W * H)]
        yield 'thin %dx%d' % (W, H), random_picture(rng, W, H), records, W, H

    # Random mixes
    mixes = (('intra', intra), ('inter', inter), ('mixed', all_types), ('intra-heavy', [0, 1, 0, 1, 2, 5]))
    for index in range(count):
        W = rng.randint(1, 6)
        H = rng.randint(1, 5)
        mix_name, types = mixes[index % len(mixes)]
        qps = high_qps if index % 5 else list(range(32))
        records = [random_record(rng, types, qps) for _ in range(W * H)]
        if index % 7 == 0:
            W, H = 12, 9
            records = [random_record(rng, types, qps) for _ in range(W * H)]
        yield 'random %s %dx%d #%d' % (mix_name, W, H, index), random_picture(rng, W, H), records, W, H


def main():
    parser = argparse.ArgumentParser(description='Compare the block pass order with RV40 order.')
    parser.add_argument('--count', type=int, default=300, help='random mixes after the fixed cases')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--without-hold-back', action='store_true',
                        help='check the deferral without the held-back top segment')
    args = parser.parse_args()
    hold_back = not args.without_hold_back
    passed = 0
    failed = 0

    print('footprint order check, hold back %s' % ('on' if hold_back else 'off'))
    sizes = [(W, H) for W in range(1, 6) for H in range(1, 5)] + [(8, 6), (1, 8), (8, 1)]
    for W, H in sizes:
        faults = footprint_check(W, H, hold_back)
        if faults:
            failed += 1
            print('FAIL footprint %dx%d: %d pairs out of order, first: %s' % (W, H, len(faults), faults[0]))
        else:
            passed += 1
    print('footprint: %d picture sizes checked, %d failed' % (len(sizes), failed))

    rng = random.Random(args.seed)
    total_changed = 0
    for number, (name, picture, records, W, H) in enumerate(cases(rng, args.count)):
        faults, changed = compare(picture, records, W, H, hold_back)
        total_changed += changed
        if faults:
            failed += 1
            print('FAIL %s: %s' % (name, faults[0]))
        else:
            passed += 1
        if number % 50 == 49:
            print('%d cases run, %d failed so far' % (number + 1, failed))
    print('pixels changed by the filter over all cases: %d' % total_changed)
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
