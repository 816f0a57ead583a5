#!/usr/bin/env python3
# Lane and hazard check against RV40's order

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import deblock, deblock_lane  # noqa: E402
from model.check_deblock_order import random_picture  # noqa: E402


def random_coded_records(rng, W, H):
    """Random MB types with random coded-block patterns, a fifth of them intra."""
    records = []
    for _ in range(W * H):
        mb_type = rng.choice((0, 1, 2, 2, 3, 4, 4, 5))
        cbp = rng.getrandbits(24) & rng.getrandbits(24) if rng.random() < 0.5 else rng.getrandbits(24)
        records.append({'mb_type': mb_type, 'qp': rng.randrange(12, 32), 'cbp': cbp})
    return records


def design_review_case():
    """An inter MB at x = 0 with only blocks 11 and 12 coded, rows at 100, 104 and 107, qp 20."""
    W, H = 2, 2
    picture = {}
    for plane, size in (('Y', 16), ('Cb', 8), ('Cr', 8)):
        rows = []
        for r in range(size * H):
            level = 100 if r % 16 < 8 else (104 if r % 16 < 12 else 107)
            rows.append([level] * (size * W))
        picture[plane] = rows
    records = [{'mb_type': 2, 'qp': 20, 'cbp': 0} for _ in range(W * H)]
    records[2] = {'mb_type': 2, 'qp': 20, 'cbp': (1 << 11) | (1 << 12)}
    return picture, records, W, H


def compare(picture, records, W, H, options):
    reference = deblock.deblock_picture(picture, records, W, H)
    try:
        result, cycles = deblock_lane.run_picture(picture, records, W, H, **options)
    except RuntimeError as error:
        print('lane check: %s' % error)
        return 1, 0
    faults = 0
    for plane in deblock.PLANES:
        for r, (got, want) in enumerate(zip(result[plane], reference[plane])):
            faults += sum(1 for a, b in zip(got, want) if a != b)
    return faults, max(c[4] for c in cycles)


def main():
    parser = argparse.ArgumentParser(description='Run the lane model against RV40 order on random coded-block patterns.')
    parser.add_argument('--pictures', type=int, default=60)
    parser.add_argument('--seed', type=int, default=12)
    parser.add_argument('--probe', choices=('none', 'no-hazard', 'no-read-hold'), default='none',
                        help='weaken the model on purpose: no hazard check, with three write buffers so that three '
                             'segments can be in flight, or reads that do not wait for a pending write')
    args = parser.parse_args()

    options = {}
    if args.probe == 'no-hazard':
        options = {'write_buffers': 3, 'hazard_check': False}
    elif args.probe == 'no-read-hold':
        options = {'hold_reads': False}

    rng = random.Random(args.seed)
    failed = 0
    worst = 0
    cases = [('design review case R12',) + design_review_case()]
    for index in range(args.pictures):
        W, H = rng.choice(((1, 1), (2, 2), (3, 2), (1, 3), (4, 2), (3, 3)))
        cases.append(('picture %d, %dx%d MBs' % (index, W, H), random_picture(rng, W, H),
                      random_coded_records(rng, W, H), W, H))
    for name, picture, records, W, H in cases:
        faults, cycles = compare(picture, records, W, H, options)
        worst = max(worst, cycles)
        if faults:
            failed += 1
            print('lane check: %s: %d pixels differ from RV40 order' % (name, faults))
        else:
            print('lane check: %s: bit-exact, longest filter phase %d cycles' % (name, cycles))
    print('lane check: %d of %d pictures bit-exact, longest filter phase %d cycles'
          % (len(cases) - failed, len(cases), worst))
    if failed:
        print('lane check: FAIL')
        return 1
    print('lane check: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
