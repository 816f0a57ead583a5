#!/usr/bin/env python3
# Hand-off views with one fault each, for the view check to fail on
# Generated copies of the real views; run as tests/cases/views_bad.py VIEWS OUT.

import os
import re
import shutil
import sys


def main():
    views, out = sys.argv[1], sys.argv[2]
    names = [name for name in os.listdir(views) if name.endswith(('.lef', '.lib', '.spef'))]
    for case in ('moved_pin', 'shifted_arc'):
        folder = os.path.join(out, case)
        os.makedirs(folder, exist_ok=True)
        for name in names:
            target = os.path.join(folder, name)
            if os.path.lexists(target):
                os.remove(target)
            os.symlink(os.path.abspath(os.path.join(views, name)), target)

    # Move one pin of the abstract by 2 um along its edge
    lef = [name for name in names if name.endswith('.lef')][0]
    with open(os.path.join(views, lef)) as handle:
        text = handle.read()
    match = re.search(r'(PIN syn_tdata\[0\].*?RECT\s+)(\S+) (\S+) (\S+) (\S+)', text, re.S)
    if match is None:
        print('views bad: no shape of syn_tdata[0] in %s' % lef)
        return 1
    x0, y0, x1, y1 = (float(v) for v in match.groups()[1:])
    moved = '%s%.2f %.2f %.2f %.2f' % (match.group(1), x0, y0 + 2.0, x1, y1 + 2.0)
    target = os.path.join(out, 'moved_pin', lef)
    os.remove(target)
    with open(target, 'w') as handle:
        handle.write(text[:match.start()] + moved + text[match.end():])
    print('views bad: moved_pin has syn_tdata[0] 2 um along the edge')

    # Shift one setup arc of the slow model by 0.1 ns
    lib = [name for name in names if name.endswith('slow_1p08V_125C.lib')][0]
    with open(os.path.join(views, lib)) as handle:
        text = handle.read()
    match = re.search(r'(pin\("syn_tdata\[0\]"\).*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\(")'
                      r'(-?[\d.]+)', text, re.S)
    if match is None:
        print('views bad: no setup arc of syn_tdata[0] in %s' % lib)
        return 1
    shifted = '%s%.5f' % (match.group(1), float(match.group(2)) + 0.1)
    target = os.path.join(out, 'shifted_arc', lib)
    os.remove(target)
    with open(target, 'w') as handle:
        handle.write(text[:match.start()] + shifted + text[match.end():])
    print('views bad: shifted_arc has the setup arc of syn_tdata[0] 0.1 ns later at the slow corner')
    return 0


if __name__ == '__main__':
    sys.exit(main())
