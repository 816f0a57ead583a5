#!/usr/bin/env python3
# Intra predictor unit vectors

import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))

from model import intra  # noqa: E402

PICTURE_MBS = 3
WORDS_PER_MB = 6 + 79 + 2 * 24 * 16


def random_plane(rng, rows, columns):
    """Random content: noise, smooth ramps or flat areas with small noise."""
    kind = rng.choice(['noise', 'ramp', 'flat'])
    plane = []
    if kind == 'noise':
        for _ in range(rows):
            plane.append([rng.randrange(256) for _ in range(columns)])
        return plane
    base = rng.randrange(256)
    step_x = rng.uniform(-12.0, 12.0) if kind == 'ramp' else 0.0
    step_y = rng.uniform(-12.0, 12.0) if kind == 'ramp' else 0.0
    for r in range(rows):
        row = []
        for c in range(columns):
            value = int(base + step_x * c + step_y * r) + rng.randrange(-3, 4)
            row.append(min(255, max(0, value)))
        plane.append(row)
    return plane


def random_residuals(rng):
    kind = rng.choice(['zero', 'small', 'wide', 'extreme'])
    blocks = []
    for _ in range(24):
        if kind == 'zero' or rng.random() < 0.2:
            blocks.append([0] * 16)
        elif kind == 'small':
            blocks.append([rng.randrange(-8, 9) for _ in range(16)])
        elif kind == 'wide':
            blocks.append([rng.randrange(-256, 256) for _ in range(16)])
        else:
            blocks.append([rng.choice([-256, -255, 255, 254, 0]) for _ in range(16)])
    return blocks


def random_record(rng):
    mb_type = rng.choice([0, 0, 0, 1, 1, 6, 7]) if rng.random() < 0.1 else rng.choice([0, 1])
    modes = []
    for _ in range(16):
        if rng.random() < 0.05:
            modes.append(rng.randrange(9, 16))
        else:
            modes.append(rng.randrange(9))
    return {
        'mb_type': mb_type,
        'intra4_modes': modes,
        'luma16_mode': rng.randrange(4),
        'chroma_mode': rng.randrange(4),
    }


def context_words(rng, picture, x, y, W):
    """Neighbor context as the reconstruction stage hands it over."""
    avail = intra.availability(x, y, W)
    luma = picture['Y']
    words = []

    def pick(plane, row, column, present):
        return plane[row][column] if present else rng.randrange(256)

    px = 16 * x
    py = 16 * y
    words += [pick(luma, py - 1, px + c, avail['above']) for c in range(16)]
    words += [pick(luma, py - 1, px + 16 + c, avail['above_right']) for c in range(4)]
    words += [pick(luma, py - 1, px - 1, avail['above_left'])]
    words += [pick(luma, py + r, px - 1, avail['left']) for r in range(16)]
    cx = 8 * x
    cy = 8 * y
    for name in ('Cb', 'Cr'):
        words += [pick(picture[name], cy - 1, cx + c, avail['above']) for c in range(8)]
    for name in ('Cb', 'Cr'):
        words += [pick(picture[name], cy - 1, cx + 8 + c, avail['above_right']) for c in range(4)]
    for name in ('Cb', 'Cr'):
        words += [pick(picture[name], cy - 1, cx - 1, avail['above_left'])]
    for name in ('Cb', 'Cr'):
        words += [pick(picture[name], cy + r, cx - 1, avail['left']) for r in range(8)]
    flags = (int(avail['left']) | (int(avail['above']) << 1) |
             (int(avail['above_right']) << 2) | (int(avail['above_left']) << 3))
    return flags, words


def expected_blocks(picture, x, y):
    blocks = []
    for b in range(16):
        x0 = 16 * x + 4 * (b % 4)
        y0 = 16 * y + 4 * (b // 4)
        blocks.append([picture['Y'][y0 + r][x0 + c] for r in range(4) for c in range(4)])
    for name in ('Cb', 'Cr'):
        for b in range(4):
            x0 = 8 * x + 4 * (b % 2)
            y0 = 8 * y + 4 * (b // 2)
            blocks.append([picture[name][y0 + r][x0 + c] for r in range(4) for c in range(4)])
    return blocks


def make_case(rng):
    W = PICTURE_MBS
    H = PICTURE_MBS
    x = rng.randrange(W)
    y = rng.randrange(H)
    picture = {
        'Y': random_plane(rng, 16 * H, 16 * W),
        'Cb': random_plane(rng, 8 * H, 8 * W),
        'Cr': random_plane(rng, 8 * H, 8 * W),
    }
    record = random_record(rng)
    residuals = random_residuals(rng)
    flags, context = context_words(rng, picture, x, y, W)
    result = copy.deepcopy(picture)
    intra.reconstruct_intra_mb(result, x, y, W, H, record, residuals)
    modes = 0
    for b, mode in enumerate(record['intra4_modes']):
        modes |= mode << (4 * b)
    words = [record['mb_type'], modes & 0xFFFFFFFF, modes >> 32,
             record['luma16_mode'], record['chroma_mode'], flags]
    words += context
    words += [value & 0x1FF for block in residuals for value in block]
    words += [value for block in expected_blocks(result, x, y) for value in block]
    assert len(words) == WORDS_PER_MB
    return words


def main():
    parser = argparse.ArgumentParser(description='Write tests/cases/unit_intra/vectors.hex')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--mbs', type=int, default=600)
    parser.add_argument('--out', default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      '..', 'tests', 'cases', 'unit_intra'))
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, 'vectors.hex')
    with open(path, 'w') as out:
        out.write('// Generated by model/gen_unit_intra.py --seed %d --mbs %d; do not edit\n'
                  % (args.seed, args.mbs))
        out.write('%08x\n' % args.mbs)
        for n in range(args.mbs):
            for word in make_case(rng):
                out.write('%08x\n' % word)
            if (n + 1) % 100 == 0:
                print('gen_unit_intra: %d of %d MBs' % (n + 1, args.mbs))
    print('gen_unit_intra: wrote %s' % os.path.normpath(path))


if __name__ == '__main__':
    main()
