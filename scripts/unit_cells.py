import re
import sys
from collections import Counter, defaultdict

# Standard cells and flip-flops by unit in a netlist that keeps the hierarchy. Each leaf cell counts for the nearest
# unit around it, and every cell inside a wrapper for the wrappers' row.
WRAPPERS = {'lis_clock_gate', 'lis_sram_2p_128x64', 'lis_sram_2p_32x46', 'lis_sync', 'lis_reset_sync'}

# NETLIST
modules = {}
current = None
instance_line = re.compile(r'^\s+(\\?\S+)\s+(\\?\S+)\s+\($')
with open(sys.argv[1]) as text:
    for line in text:
        if line.startswith('module '):
            current = line.split()[1].split('(')[0]
            modules[current] = []
        elif line.startswith('endmodule'):
            current = None
        elif current is not None:
            match = instance_line.match(line)
            if match:
                modules[current].append((match.group(1), match.group(2).lstrip('\\')))
if 'lis' not in modules or len(modules) < 2:
    sys.exit('unit_cells: FAIL: no hierarchy under module lis in ' + sys.argv[1])

# UNITS
cells = Counter()
flops = Counter()
places = defaultdict(set)

def walk(module, path, unit):
    for kind, name in modules[module]:
        if kind in modules:
            child = kind.split('$')[0]
            child_unit = 'wrappers' if child in WRAPPERS or unit == 'wrappers' else child
            places[child_unit].add(path + name)
            walk(kind, path + name + '/', child_unit)
        elif not kind.startswith('fakeregfile'):
            cells[unit] += 1
            if kind.startswith('DFF') or kind.startswith('SDF'):
                flops[unit] += 1

walk('lis', '', 'lis')
total = sum(cells.values())
print('unit instances standard_cells flip_flops share_pct')
for unit in sorted(cells, key=lambda name: -cells[name]):
    print(f'{unit} {len(places[unit]) or 1} {cells[unit]} {flops[unit]} {100.0 * cells[unit] / total:.1f}')
print(f'total - {total} {sum(flops.values())} 100.0')
