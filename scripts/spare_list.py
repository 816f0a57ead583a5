#!/usr/bin/env python3
"""rv40_recon list of the spare cells for the hand-off: spare_list.py DEF PLAN OUT.

One line a spare cell: name, cell, position (the lower left corner in um, and the orientation), the clock and reset
domain of its group (core: core_clk and rst_n's synchronizer; apb: apb_clk and apb_presetn's), and the clock gate of
its group. The domain comes from the plan that placed the group (spare_plan.txt of the build), the rest from the DEF.
"""
import re
import sys


def main():
    def_path, plan_path, out_path = sys.argv[1:4]
    domains = {}
    with open(plan_path) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] == 'group':
                domains['spare_g%03d' % int(fields[1])] = fields[2]
    if not domains:
        print('spare list: no group in %s' % plan_path)
        return 1
    units = None
    rows = []
    pattern = re.compile(r'^\s*-\s+(spare_g\d+_\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
    with open(def_path) as stream:
        for line in stream:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                rows.append(match.groups())
    if units is None or not rows:
        print('spare list: no units or no spare cell in %s' % def_path)
        return 1
    with open(out_path, 'w') as out:
        out.write('# spare cells of %s, written by scripts/spare_list.py from the DEF and the flow\'s spare plan\n' % def_path.split('/')[-1])
        out.write('name,cell,x_um,y_um,orientation,clock,reset,gate\n')
        for name, cell, x, y, orient in sorted(rows):
            group = re.match(r'(spare_g\d+)_', name).group(1)
            if group not in domains:
                print('spare list: %s is in no planned group' % name)
                return 1
            domain = domains[group]
            clock = 'core_clk' if domain == 'core' else 'apb_clk'
            reset = 'rst_n' if domain == 'core' else 'apb_presetn'
            out.write('%s,%s,%.3f,%.3f,%s,%s,%s,%s_gate\n' % (name, cell, int(x) / units, int(y) / units, orient, clock, reset, group))
    print('spare list: %d spare cells in %d groups written to %s' % (len(rows), len(domains), out_path))
    return 0


if __name__ == '__main__':
    sys.exit(main())
