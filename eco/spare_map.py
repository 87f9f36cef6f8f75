#!/usr/bin/env python3
import argparse
import collections
import gzip
import hashlib
import os
import re
import subprocess
import sys

# SPARE TYPES
# The cells of one spare group. Logic is mapped onto the first list, which holds a buffer because the mapper needs
# one. The other sizes stand in when a group's own run out. Flip-flops of the patch become the spare scan flip-flop,
# whose QN has the polarity of the synthesized DFFHQN and whose SE, SI and CLK stay as the base has them.
LOGIC_CELLS = ['INVx1_ASAP7_75t_L', 'NAND2x1_ASAP7_75t_L', 'NOR2x1_ASAP7_75t_L', 'AND2x2_ASAP7_75t_L',
               'OR2x2_ASAP7_75t_L', 'AOI22x1_ASAP7_75t_L', 'OAI22x1_ASAP7_75t_L', 'AO22x1_ASAP7_75t_L',
               'XOR2x1_ASAP7_75t_L', 'BUFx2_ASAP7_75t_L']
OTHER_CELLS = ['INVx3_ASAP7_75t_L', 'BUFx4_ASAP7_75t_L']
SPARE_FLOP = 'SDFHx1_ASAP7_75t_R'
PATCH_FLOPS = re.compile(r'^DFFHQNx[123]_ASAP7_75t_R$')


# LIBERTY TEXT
def liberty_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


def cell_blocks(text):
    blocks = {}
    for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M):
        depth = 0
        position = match.end() - 1
        while True:
            character = text[position]
            if character == '{':
                depth += 1
            elif character == '}':
                depth -= 1
                if depth == 0:
                    break
            position += 1
        blocks[match.group(1)] = text[match.start():position + 1]
    return blocks


def write_library(name, header, blocks, path):
    with open(path, 'w') as handle:
        handle.write(re.sub(r'library\s*\(\s*\w+\s*\)', 'library (%s)' % name, header, count=1))
        for block in blocks:
            handle.write(block + '\n')
        handle.write('}\n')


# MAPPED NETLIST
def read_mapped(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    body = text[text.index(';') + 1:text.rindex('endmodule')]
    gates = []
    aliases = []
    for statement in body.split(';'):
        statement = ' '.join(statement.split())
        if not statement or re.match(r'(input|output|wire)\b', statement):
            continue
        match = re.match(r'assign (\S+) = (\S+)$', statement)
        if match:
            aliases.append((match.group(1).lstrip('\\'), match.group(2).lstrip('\\')))
            continue
        match = re.match(r'(\w+) (\\\S+|[\w$.]+) \((.*)\)$', statement)
        if not match:
            sys.exit('spare_map: cannot read "%s" in %s' % (statement, path))
        pins = {pin: net.strip().lstrip('\\') for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', match.group(3))}
        gates.append((match.group(2).lstrip('\\'), match.group(1), pins))
    return gates, aliases


def tcl_list(items):
    return '{' + ' '.join(tcl_word(item) for item in items) + '}'


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    if item == '' or re.search(r'[\s{}\[\]$"\\;]', item):
        return '{' + item + '}'
    return item


def write_data(path, rows, inputs, outputs, aliases):
    with open(path, 'w') as handle:
        handle.write('set patch_gates {\n%s\n}\n' % '\n'.join('  ' + tcl_list(row) for row in rows))
        handle.write('set patch_inputs {\n%s\n}\n' % '\n'.join('  ' + tcl_list(row) for row in inputs))
        handle.write('set patch_outputs {\n%s\n}\n' % '\n'.join('  ' + tcl_list(row) for row in outputs))
        handle.write('set patch_aliases {\n%s\n}\n' % '\n'.join('  ' + tcl_list(pair) for pair in aliases))


def main():
    parser = argparse.ArgumentParser(description='Maps a patch netlist onto the spare cell types.')
    parser.add_argument('--patch', required=True, help='folder with patch.v and patch_ports.tsv')
    parser.add_argument('--libraries', required=True, help='file that lists the Liberty files, one a line')
    parser.add_argument('--work', required=True, help='build folder for the libraries and the mapping run')
    parser.add_argument('--wrong', action='store_true',
                        help='also write patch_spares_wrong.tcl, with one gate input moved to another base signal')
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    with open(arguments.libraries) as handle:
        paths = [line.strip() for line in handle if line.strip()]
    with open(os.path.join(arguments.patch, 'patch.v')) as handle:
        patch_text = handle.read()
    patch_types = set(re.findall(r'^\s*(\w+_ASAP7_75t_\w+)\s', patch_text, re.M))

    # LIBRARIES
    # One library of the patch's own logic cells, with their functions, and one of the spare logic cells for the
    # mapper. The patch's flip-flops are read as black boxes.
    found = {}
    headers = {}
    for path in paths:
        text = liberty_text(path)
        blocks = cell_blocks(text)
        if not blocks:
            continue
        header = text[:re.search(r'^\s*cell\s*\(', text, re.M).start()]
        for name, block in blocks.items():
            found.setdefault(name, block)
            headers.setdefault(name, header)
    missing = [name for name in LOGIC_CELLS + OTHER_CELLS + [SPARE_FLOP] + sorted(patch_types) if name not in found]
    if SPARE_FLOP in missing and any(PATCH_FLOPS.match(name) for name in patch_types):
        sys.exit('spare_map: no Liberty view of the spare flip-flop %s' % SPARE_FLOP)
    missing = [name for name in missing if name != SPARE_FLOP]
    if missing:
        sys.exit('spare_map: no Liberty view of %s' % ' '.join(missing))
    flops = sorted(name for name in patch_types if PATCH_FLOPS.match(name))
    others = [name for name in patch_types if name not in flops and re.search(r'\b(ff|latch)\s*\(', found[name])]
    if others:
        sys.exit('spare_map: the patch holds state cells that no spare provides: %s' % ' '.join(others))
    logic = sorted(name for name in patch_types if name not in flops)
    patch_library = os.path.join(arguments.work, 'patch_cells.lib')
    flop_library = os.path.join(arguments.work, 'patch_flops.lib')
    # The mapper caches a converted library by its path, so the name carries a hash of the content.
    spare_blocks = [found[name] for name in LOGIC_CELLS]
    digest = hashlib.sha256(''.join(spare_blocks).encode()).hexdigest()[:12]
    spare_library = os.path.join(arguments.work, 'spare_cells_%s.lib' % digest)
    # The mapper looks up timing templates by name, so the spare library takes the header of the library that holds
    # its cells. The LVT libraries of the kit share one set of templates.
    spare_headers = {headers[name] for name in LOGIC_CELLS}
    if len(spare_headers) > 1:
        templates = {tuple(sorted(re.findall(r'(?:lu_table|power_lut)_template\s*\(\s*(\w+)', header)))
                     for header in spare_headers}
        if len(templates) > 1:
            sys.exit('spare_map: the spare cells come from libraries with different timing templates')
    write_library('patch_cells', headers[logic[0]] if logic else headers[LOGIC_CELLS[0]],
                  [found[name] for name in logic], patch_library)
    write_library('patch_flops', headers[flops[0]] if flops else headers[LOGIC_CELLS[0]],
                  [found[name] for name in flops], flop_library)
    write_library('spare_cells', headers[LOGIC_CELLS[0]], spare_blocks, spare_library)

    # MAPPING
    mapped_path = os.path.join(arguments.work, 'patch_spares.v')
    script = [
        'read_liberty -lib %s' % flop_library if flops else '',
        'read_liberty -ignore_miss_func %s' % patch_library,
        'read_verilog %s' % os.path.join(arguments.patch, 'patch.v'),
        'hierarchy -top lis_patch',
        'flatten',
        'opt_clean',
        'abc -liberty %s' % spare_library,
        'opt_clean -purge',
        'stat -liberty %s' % spare_library,
        'write_verilog -noattr -noexpr %s' % mapped_path,
    ]
    script_path = os.path.join(arguments.work, 'spare_map.ys')
    with open(script_path, 'w') as handle:
        handle.write('\n'.join(line for line in script if line) + '\n')
    log_path = os.path.join(arguments.work, 'spare_map.log')
    with open(log_path, 'w') as log:
        result = subprocess.run(['yosys', '-q', '-l', log_path + '.full', '-s', script_path], stdout=log,
                                stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit('spare_map: the mapping run failed, see %s.full' % log_path)

    # PATCH FOR THE LAYOUT
    gates, aliases = read_mapped(mapped_path)
    ports = {}
    with open(os.path.join(arguments.patch, 'patch_ports.tsv')) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            ports[fields[0]] = fields
    allowed = set(LOGIC_CELLS) | set(flops)
    rows = []
    counts = collections.Counter()
    for name, cell_type, pins in gates:
        if cell_type not in allowed:
            sys.exit('spare_map: the mapping left %s (%s), which is no spare type' % (name, cell_type))
        if cell_type in flops:
            cell_type = SPARE_FLOP
        counts[cell_type] += 1
        rows.append([name, cell_type, [item for pin in sorted(pins) for item in (pin, pins[pin])]])
    inputs = []
    outputs = []
    for port, fields in sorted(ports.items(), key=lambda item: (item[0][:3], int(item[0].split('_')[1]))):
        if fields[1] == 'input':
            inputs.append([port, fields[2], fields[4].split()])
        else:
            outputs.append([port, fields[4].split()])
    write_data(os.path.join(arguments.patch, 'patch_spares.tcl'), rows, inputs, outputs, aliases)

    # WRONG MAPPING
    # The proof of the edited layout must fail on this one: the first logic gate that reads a base signal reads the
    # next one of the list instead.
    if arguments.wrong:
        names = [entry[0] for entry in inputs if entry[2][0] != 'port:' + entry[1]]
        for row in rows:
            if row[1] == SPARE_FLOP:
                continue
            pins = row[2]
            position = next((index for index in range(1, len(pins), 2) if pins[index] in names), None)
            if position is None:
                continue
            wrong = names[(names.index(pins[position]) + 1) % len(names)]
            print('wrong mapping: %s/%s reads %s in place of %s' % (row[0], pins[position - 1], wrong, pins[position]))
            pins[position] = wrong
            break
        else:
            sys.exit('spare_map: no gate reads a base signal, so no wrong mapping can be made')
        write_data(os.path.join(arguments.patch, 'patch_spares_wrong.tcl'), rows, inputs, outputs, aliases)
    with open(os.path.join(arguments.patch, 'patch_spares.txt'), 'w') as handle:
        handle.write('mapped patch: %d cells\n' % sum(counts.values()))
        for cell_type, count in sorted(counts.items()):
            handle.write('  %5d %s\n' % (count, cell_type))
        if aliases:
            handle.write('outputs joined straight to a net: %s\n' % ' '.join('%s=%s' % pair for pair in aliases))
    with open(os.path.join(arguments.patch, 'patch_spares.txt')) as handle:
        print(handle.read(), end='')


if __name__ == '__main__':
    main()
