#!/usr/bin/env python3
# Layouts with one fault in the spare groups each, for the own checks to fail on
# Generated copies of a routed DEF; run as tests/cases/spare_bad_def.py DEF OUT.
#   no_group.def     the spare group in the pixel output's port window is taken out of the components, for the
#                    reach check (scripts/spare_groups.py check)
#   gate_enable.def  spare_g000_gate's enable moves from its tie to the D net of a functional flip-flop, for the
#                    clock-gate check (scripts/check_clock_tree.tcl)

import os
import re
import sys


def main():
    source, out = sys.argv[1], sys.argv[2]
    os.makedirs(out, exist_ok=True)
    with open(source) as handle:
        text = handle.read()

    # The group in the pixel output's window (x over 2390 um, y 900 to 1020 um), which no other group's reach covers
    places = re.findall(r'- (spare_g(\d+)_ff_0) sg13g2_sdfrbpq_1 .*?\( (\d+) (\d+) \)', text)
    places = [p for p in places if int(p[2]) > 2390000 and 900000 < int(p[3]) < 1020000]
    if not places:
        print('spare bad: no spare group in the pixel window of %s' % source)
        return 1
    name, group, x, y = places[0]
    prefix = 'spare_g%s_' % group
    lines = text.split('\n')
    kept = []
    removed = 0
    section = None
    for line in lines:
        if line.startswith('COMPONENTS'):
            section = 'components'
        elif line.startswith('END COMPONENTS'):
            section = None
        if section == 'components' and line.lstrip().startswith('- ' + prefix):
            removed += 1
            continue
        kept.append(line)
    if removed != 18:
        print('spare bad: %d components of %s found, not 18' % (removed, prefix))
        return 1
    kept_text = '\n'.join(kept)
    count = int(re.search(r'^COMPONENTS (\d+) ;', kept_text, re.M).group(1))
    kept_text = re.sub(r'^COMPONENTS \d+ ;', 'COMPONENTS %d ;' % (count - removed), kept_text, count=1, flags=re.M)
    with open(os.path.join(out, 'no_group.def'), 'w') as handle:
        handle.write(kept_text)
    print('spare bad: no_group.def without %s* (%d components, at x %s)' % (prefix, removed, x))

    # Enable of spare_g000_gate on a functional flip-flop's D net
    pin = '( spare_g000_gate GATE )'
    if pin not in text:
        print('spare bad: %s not found' % pin)
        return 1
    moved = text.replace(pin, '', 1)
    nets = moved.index('\nNETS ')
    match = re.compile(r'\( (u_syntax_input\S+) D \)').search(moved, nets)
    if match is None:
        print('spare bad: no net on the D pin of a u_syntax_input flip-flop')
        return 1
    moved = moved[:match.end()] + ' ' + pin + moved[match.end():]
    with open(os.path.join(out, 'gate_enable.def'), 'w') as handle:
        handle.write(moved)
    print('spare bad: gate_enable.def with spare_g000_gate/GATE on the D net of %s' % match.group(1))
    return 0


if __name__ == '__main__':
    sys.exit(main())
