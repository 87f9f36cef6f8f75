#!/usr/bin/env python3
import argparse
import collections
import gzip
import random
import re
import sys

# LIBERTY
# Only what the match needs: each cell's inputs and outputs, and whether every output has a function. A cell with
# state, or an output without a function (the macros), is a common point of the two netlists.


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        cell = None
        depth = 0
        pin = None
        pin_depth = 0
        for line in text.split('\n'):
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
            if match:
                cell = {'inputs': [], 'outputs': [], 'functions': {}, 'state': False}
                cells[match.group(1)] = cell
            match = re.match(r'(pin|bus)\s*\(\s*"?([\w]+)"?\s*\)', stripped)
            if match and cell is not None and pin is None:
                pin = match.group(2)
                pin_depth = depth
            if cell is not None and re.match(r'(ff|latch|ff_bank|latch_bank|statetable)\s*\(', stripped):
                cell['state'] = True
            if cell is not None and stripped.startswith('clock_gating_integrated_cell'):
                cell['state'] = True
            if pin is not None:
                match = re.match(r'direction\s*:\s*"?(\w+)', stripped)
                if match and match.group(1) in ('input', 'output'):
                    cell[match.group(1) + 's'].append(pin)
                match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if match:
                    cell['functions'][pin] = match.group(1)
            depth += line.count('{') - line.count('}')
            if pin is not None and depth <= pin_depth:
                pin = None
    for cell in cells.values():
        cell['box'] = cell['state'] or any(pin not in cell['functions'] for pin in cell['outputs'])
    return cells


# NETLIST
# A flat netlist as synthesis writes it: one module, cells with named pins, bus pins as concatenations.


class Netlist:
    def __init__(self, path, library):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r'(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$', statement)
            if match:
                kind, high, low, name = match.groups()
                if kind == 'wire':
                    continue
                bits = [name] if high is None else [
                    '%s[%d]' % (name, index) for index in range(int(low), int(high) + 1)]
                getattr(self, kind + 's').extend(bits)
                continue
            if statement.startswith('assign'):
                sys.exit('patch_cone: %s holds an assign, which this reader does not take: %s' % (path, statement))
            match = re.match(r'(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$', statement, re.S)
            if not match:
                sys.exit('patch_cone: %s: cannot read "%s"' % (path, statement[:120]))
            cell_type, name, pins = match.group(1), match.group(2).lstrip('\\'), match.group(3)
            if cell_type not in library and not pins.strip():
                continue
            if cell_type not in library:
                sys.exit('patch_cone: %s: no Liberty view of %s' % (path, cell_type))
            connections = {}
            for pin, value in re.findall(r'\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)', pins):
                if value.startswith('{'):
                    parts = [part.strip() for part in value[1:-1].split(',')]
                    for index, part in enumerate(parts):
                        connections['%s[%d]' % (pin, len(parts) - 1 - index)] = part.lstrip('\\')
                elif value:
                    connections[pin] = value.lstrip('\\')
            self.cells[name] = (cell_type, connections)
            outputs = library[cell_type]['outputs']
            for pin, net in connections.items():
                if pin.split('[')[0] in outputs:
                    if net in self.drivers:
                        sys.exit('patch_cone: %s: net %s has two drivers' % (path, net))
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


# SIMULATION
# Both netlists are evaluated on the same random words at their common points: ports, and the outputs of registers,
# clock gates and macros, by name. Each net then has a signature of PATTERNS bits.
PATTERNS = 8192


def compile_functions(library):
    compiled = {}
    for cell_type, cell in library.items():
        if cell['box']:
            continue
        arguments = sorted(cell['inputs'])
        functions = {}
        for pin, text in cell['functions'].items():
            if pin not in cell['outputs']:
                continue
            expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
            if re.search(r'[^\w\s~&|()]', expression):
                sys.exit('patch_cone: %s/%s has a function that this reader does not take: %s'
                         % (cell_type, pin, text))
            expression = re.sub(r'\b1\b', 'MASK', re.sub(r'\b0\b', 'ZERO', expression))
            functions[pin] = eval('lambda %s: (%s) & MASK' % (', '.join(arguments + ['MASK=0', 'ZERO=0']),
                                                           expression))
        compiled[cell_type] = (arguments, functions)
    return compiled


def common_word(name):
    return random.Random('lis ' + name).getrandbits(PATTERNS)


def simulate(netlist, library, compiled):
    mask = (1 << PATTERNS) - 1
    values = {}
    for port in netlist.inputs:
        values[port] = common_word('port ' + port)
    order = []
    waiting = {}
    readers = collections.defaultdict(list)
    for name, (cell_type, connections) in netlist.cells.items():
        outputs = library[cell_type]['outputs']
        if library[cell_type]['box']:
            for pin, net in connections.items():
                if pin.split('[')[0] in outputs:
                    values[net] = common_word('box %s/%s' % (register_key(name), pin))
            continue
        nets = {net for pin, net in connections.items() if pin.split('[')[0] not in outputs}
        waiting[name] = len(nets)
        for net in nets:
            readers[net].append(name)
        if not nets:
            order.append(name)
    for net in list(values):
        for reader in readers.get(net, ()):
            waiting[reader] -= 1
            if waiting[reader] == 0:
                order.append(reader)
    position = 0
    while position < len(order):
        name = order[position]
        position += 1
        cell_type, connections = netlist.cells[name]
        arguments, functions = compiled[cell_type]
        words = [values.get(connections.get(pin), 0) for pin in arguments]
        for pin, function in functions.items():
            net = connections.get(pin)
            if net is None:
                continue
            values[net] = function(*words, MASK=mask)
            for reader in readers.get(net, ()):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    order.append(reader)
    stuck = [name for name, count in waiting.items() if count > 0]
    if stuck:
        sys.exit('patch_cone: %d gates of %s sit on a loop or an undriven net, such as %s'
                 % (len(stuck), netlist.path, stuck[0]))
    return values


# MATCHING KEYS
# A gate's function is its cell family (size and threshold voltage aside). Inputs of AND-OR families commute within
# a group of like-named pins, and groups of equal size commute, so the key holds the groups as a sorted list.
COMMUTING = re.compile(r'^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|MAJI|AO|OA|AOI|OAI|FA|HA)\d*$')


def family(cell_type):
    match = re.match(r'^(.*?)(x[0-9p]+f?)?_ASAP7_75t_(R|L|SL)$', cell_type)
    return match.group(1) if match else cell_type


def gate_key(cell_type, inputs):
    name = family(cell_type)
    if COMMUTING.match(name):
        if not name.startswith(('AO', 'OA')):
            return name, tuple(sorted(inputs.values()))
        groups = collections.defaultdict(list)
        for pin, net in inputs.items():
            groups[re.match(r'[A-Z]+', pin).group(0)].append(net)
        return name, tuple(sorted(tuple(sorted(nets)) for nets in groups.values()))
    return name, tuple(sorted(inputs.items()))


def is_buffer(cell_type):
    return re.match(r'^(BUF|HB)', family(cell_type)) is not None


def register_key(name):
    return name.split('$')[0]


# MATCH
# A net of the new netlist is matched to a net of the base in two ways. Structurally, from the common points forward:
# a gate of the same family on matched inputs gives a matched output, which holds by construction. By signature,
# where synthesis built the same function another way: the nets agree on every pattern, and the signature is not
# nearly constant, since a rare value says little. The equivalence proof of the edited layout covers the second kind.
# The patch then stops at the nets whose signal a cell of the base's layout drives.
RARE = 16


class Matcher:
    def __init__(self, base, new, library, layout):
        self.base = base
        self.new = new
        self.library = library
        self.layout = layout
        self.base_boxes = self.boxes(base)
        self.new_boxes = self.boxes(new)
        self.mapped = {}
        self.how = {}

    def boxes(self, netlist):
        boxes = {}
        for name, (cell_type, _) in netlist.cells.items():
            if self.library[cell_type]['box']:
                key = register_key(name)
                if key in boxes:
                    sys.exit('patch_cone: %s: %s and %s share the register name %s'
                             % (netlist.path, boxes[key], name, key))
                boxes[key] = name
        return boxes

    # The base's nets are named by the source that a chain of buffers starts from.
    def source(self, net):
        seen = 0
        while net in self.base.drivers:
            name, _ = self.base.drivers[net]
            cell_type, connections = self.base.cells[name]
            if not is_buffer(cell_type):
                break
            net = connections['A']
            seen += 1
            if seen > 1000:
                sys.exit('patch_cone: a loop of buffers at %s' % net)
        return net

    def inputs_of(self, netlist, name):
        cell_type, connections = netlist.cells[name]
        outputs = self.library[cell_type]['outputs']
        return {pin: net for pin, net in connections.items() if pin.split('[')[0] not in outputs}

    def outputs_of(self, netlist, name):
        cell_type, connections = netlist.cells[name]
        outputs = self.library[cell_type]['outputs']
        return {pin: net for pin, net in connections.items() if pin.split('[')[0] in outputs}

    def driver_name(self, netlist, net):
        if net in netlist.inputs:
            return 'port:%s' % net
        if net in netlist.drivers:
            return '%s/%s' % netlist.drivers[net]
        return None

    def run(self, compiled):
        index = {}
        for name, (cell_type, _) in self.base.cells.items():
            if self.library[cell_type]['box'] or is_buffer(cell_type):
                continue
            inputs = {pin: self.source(net) for pin, net in self.inputs_of(self.base, name).items()}
            index.setdefault(gate_key(cell_type, inputs), name)

        # COMMON POINTS
        base_inputs = set(self.base.inputs)
        for port in self.new.inputs:
            if port in base_inputs:
                self.mapped[port] = self.source(port)
                self.how[port] = 'common'
        for key, name in self.new_boxes.items():
            if key not in self.base_boxes:
                continue
            base_outputs = self.outputs_of(self.base, self.base_boxes[key])
            for pin, net in self.outputs_of(self.new, name).items():
                if pin in base_outputs:
                    self.mapped[net] = self.source(base_outputs[pin])
                    self.how[net] = 'common'

        # STRUCTURE
        order = sorted((name for name, (cell_type, _) in self.new.cells.items()
                        if not self.library[cell_type]['box']), key=self.depth_order())
        self.matched = {}
        for name in order:
            cell_type, _ = self.new.cells[name]
            inputs = self.inputs_of(self.new, name)
            outputs = self.outputs_of(self.new, name)
            if not all(net in self.mapped for net in inputs.values()):
                continue
            if is_buffer(cell_type):
                self.mapped[outputs['Y']] = self.mapped[inputs['A']]
                self.how[outputs['Y']] = self.how[inputs['A']]
                self.matched[name] = None
                continue
            key = gate_key(cell_type, {pin: self.mapped[net] for pin, net in inputs.items()})
            if key in index:
                base_outputs = self.outputs_of(self.base, index[key])
                self.matched[name] = index[key]
                for pin, net in outputs.items():
                    if pin in base_outputs:
                        self.mapped[net] = self.source(base_outputs[pin])
                        self.how[net] = 'structure'

        # SIGNATURES
        self.new_values = simulate(self.new, self.library, compiled)
        self.base_values = simulate(self.base, self.library, compiled)
        self.layout_values = simulate(self.layout, self.library, compiled)

        # Nets behind a new register are left out, since the base can't hold their function: a value that the new
        # register changes only on rare patterns would else be taken for the old one.
        fresh = set()
        pending = [net for name in self.new_registers() for net in self.outputs_of(self.new, name).values()]
        while pending:
            net = pending.pop()
            if net in fresh:
                continue
            fresh.add(net)
            for reader, _ in self.new.loads.get(net, ()):
                if not self.library[self.new.cells[reader][0]]['box']:
                    pending.extend(self.outputs_of(self.new, reader).values())
        self.fresh = fresh

        # LAYOUT
        # Repair keeps instance names but may turn a net around: a buffer becomes an inverter pair, and a gate that
        # kept its name can end up driving the complement of its synthesized output, its loads rebuilt to match. So
        # each signal is looked up in the layout netlist by its value, and a net whose every driver lost the value
        # is unmatched, so that the patch rebuilds it from further back.
        by_value = collections.defaultdict(list)
        for net, value in self.layout_values.items():
            name = self.driver_name(self.layout, net)
            if name is not None:
                by_value[value].append(name)
        layout_boxes = self.boxes(self.layout)
        self.candidates = {}
        for net, value in self.new_values.items():
            if net in fresh:
                continue
            found = []
            if self.how.get(net) == 'common':
                if net in self.new.inputs:
                    found.append('port:%s' % net)
                else:
                    name, pin = self.new.drivers[net]
                    layout_name = layout_boxes.get(register_key(name))
                    if layout_name is not None:
                        layout_net = self.layout.cells[layout_name][1].get(pin)
                        if layout_net is not None and self.layout_values.get(layout_net) == value:
                            found.append('%s/%s' % (layout_name, pin))
            elif net in self.mapped:
                base_net = self.mapped[net]
                if self.layout_values.get(base_net) == value:
                    base_driver = self.driver_name(self.base, base_net)
                    if base_driver is not None and base_driver == self.driver_name(self.layout, base_net):
                        found.append(base_driver)
            ones = bin(value).count('1')
            if RARE <= ones <= PATTERNS - RARE:
                for name in by_value.get(value, ()):
                    if name not in found:
                        found.append(name)
                if found and net not in self.mapped:
                    self.how[net] = 'signature'
            if found:
                self.candidates[net] = found[:8]
            elif net in self.mapped:
                self.how[net] = 'gone'
        self.mapped = {net: self.candidates[net] for net in self.candidates}

    def depth_order(self):
        depth = {}
        for net in self.new.inputs:
            depth[net] = 0
        for name in self.new_boxes.values():
            for net in self.outputs_of(self.new, name).values():
                depth[net] = 0
        levels = {}
        pending = [name for name, (cell_type, _) in self.new.cells.items() if not self.library[cell_type]['box']]
        while pending:
            following = []
            for name in pending:
                inputs = self.inputs_of(self.new, name).values()
                if all(net in depth or net not in self.new.drivers for net in inputs):
                    level = 1 + max([depth.get(net, 0) for net in inputs] + [0])
                    levels[name] = level
                    for net in self.outputs_of(self.new, name).values():
                        depth[net] = level
                else:
                    following.append(name)
            if len(following) == len(pending):
                sys.exit('patch_cone: %s has a loop of gates at %s' % (self.new.path, following[0]))
            pending = following
        return lambda name: levels[name]

    # CHANGED LOADS
    # A load is changed when the function on its pin differs from the base's on the same pin.
    def changed_loads(self):
        changed = []
        for key, name in sorted(self.new_boxes.items()):
            if key not in self.base_boxes:
                continue
            base_name = self.base_boxes[key]
            base_inputs = self.inputs_of(self.base, base_name)
            new_inputs = self.inputs_of(self.new, name)
            for pin in base_inputs:
                if pin not in new_inputs:
                    sys.exit('patch_cone: %s/%s is connected in the base and open in the new netlist'
                             % (base_name, pin))
            for pin, net in sorted(new_inputs.items()):
                if (pin not in base_inputs or net in self.fresh or
                        self.new_values[net] != self.base_values[base_inputs[pin]]):
                    changed.append((base_name, pin, net))
        base_outputs = set(self.base.outputs)
        for port in self.new.outputs:
            if port not in base_outputs:
                sys.exit('patch_cone: output %s is new, and a metal-only change keeps the ports' % port)
            if port in self.fresh or self.new_values[port] != self.base_values[port]:
                changed.append((None, port, port))
        return changed

    def new_registers(self):
        return sorted(name for key, name in self.new_boxes.items() if key not in self.base_boxes)


# PATCH
# The unmatched gates behind the changed loads and new registers, back to matched nets.


def extract_patch(matcher, changed):
    new = matcher.new
    gates = []
    seen = set()
    pending = [net for _, _, net in changed if net not in matcher.mapped]
    for name in matcher.new_registers():
        cell_type, _ = new.cells[name]
        if not family(cell_type).startswith('DFFHQN'):
            sys.exit('patch_cone: the new register %s is a %s, and the spares hold only scan flip-flops'
                     % (name, cell_type))
        seen.add(name)
        gates.append(name)
        pending.extend(net for net in matcher.inputs_of(new, name).values() if net not in matcher.mapped)
    while pending:
        net = pending.pop()
        if net not in new.drivers:
            sys.exit('patch_cone: net %s of the patch has no driver' % net)
        name, _ = new.drivers[net]
        if name in seen:
            continue
        cell_type, _ = new.cells[name]
        if matcher.library[cell_type]['box']:
            sys.exit('patch_cone: the patch reaches %s (%s), which has no match in the base' % (name, cell_type))
        seen.add(name)
        gates.append(name)
        pending.extend(net for net in matcher.inputs_of(new, name).values() if net not in matcher.mapped)
    return gates


def write_patch(matcher, changed, gates, netlist_path, ports_path):
    new = matcher.new
    inputs = {}
    for name in gates:
        for pin, net in sorted(matcher.inputs_of(new, name).items()):
            if net in matcher.mapped:
                inputs.setdefault(net, 'in_%d' % len(inputs))
    outputs = {}
    for _, _, net in changed:
        outputs.setdefault(net, 'out_%d' % len(outputs))
        if net in matcher.mapped:
            inputs.setdefault(net, 'in_%d' % len(inputs))
    internal = {}
    for name in gates:
        for pin, net in matcher.outputs_of(new, name).items():
            if net not in outputs:
                internal[net] = 'patch_%d' % len(internal)

    def port(net):
        if net in inputs:
            return inputs[net]
        return outputs.get(net) or internal[net]

    lines = ['module lis_patch (%s);' % ', '.join(list(inputs.values()) + list(outputs.values()))]
    lines += ['  input %s;' % name for name in inputs.values()]
    lines += ['  output %s;' % name for name in outputs.values()]
    lines += ['  wire %s;' % name for name in internal.values()]
    for net, name in outputs.items():
        if net in inputs:
            lines.append('  assign %s = %s;' % (name, inputs[net]))
    for name in gates:
        cell_type, connections = new.cells[name]
        pins = ', '.join('.%s(%s)' % (pin, port(net)) for pin, net in sorted(connections.items()))
        lines.append('  %s \\%s (%s);' % (cell_type, name, pins))
    lines.append('endmodule')
    with open(netlist_path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    # PORT TABLE
    # Each input names the cells of the layout whose outputs carry its signal, the synthesized driver first where
    # layout kept it with its value.
    rows = ['# port\tdirection\tnew_net\tfound by\tlayout drivers or loads']
    for net, name in inputs.items():
        rows.append('%s\tinput\t%s\t%s\t%s' % (name, net, matcher.how[net], ' '.join(matcher.candidates[net])))
    for net, name in outputs.items():
        loads = ['port:%s' % pin if instance is None else '%s/%s' % (instance, pin)
                 for instance, pin, load_net in changed if load_net == net]
        rows.append('%s\toutput\t%s\t-\t%s' % (name, net, ' '.join(loads)))
    with open(ports_path, 'w') as handle:
        handle.write('\n'.join(rows) + '\n')
    return inputs, outputs, internal


def main():
    parser = argparse.ArgumentParser(description='Changed logic between two synthesized netlists of lis.')
    parser.add_argument('--base', required=True, help='the base netlist, as synthesized')
    parser.add_argument('--new', required=True, help='the new netlist, synthesized from the patched RTL')
    parser.add_argument('--libraries', required=True, help='file that lists the Liberty files, one a line')
    parser.add_argument('--layout', required=True, help='the base layout netlist, written from its database')
    parser.add_argument('--out', required=True, help='folder for patch.v, patch_ports.tsv and patch_summary.txt')
    arguments = parser.parse_args()

    with open(arguments.libraries) as handle:
        library = read_liberty([line.strip() for line in handle if line.strip()])
    compiled = compile_functions(library)
    base = Netlist(arguments.base, library)
    new = Netlist(arguments.new, library)
    layout = Netlist(arguments.layout, library)
    matcher = Matcher(base, new, library, layout)
    matcher.run(compiled)
    changed = matcher.changed_loads()
    gates = extract_patch(matcher, changed)
    inputs, outputs, internal = write_patch(matcher, changed, gates, arguments.out + '/patch.v',
                                            arguments.out + '/patch_ports.tsv')

    logic = [name for name, (cell_type, _) in new.cells.items() if not library[cell_type]['box']]
    structural = len(matcher.matched)
    ways = collections.Counter(matcher.how.values())
    types = collections.Counter(new.cells[name][0] for name in gates)
    summary = [
        'base %s: %d cells' % (base.path, len(base.cells)),
        'new %s: %d cells' % (new.path, len(new.cells)),
        'layout %s: %d cells' % (layout.path, len(layout.cells)),
        'gates of the new netlist matched by structure: %d of %d' % (structural, len(logic)),
        'nets found in the layout: %d common points, %d by structure, %d by signature; %d matched but lost in layout'
        % (ways['common'], ways['structure'], ways['signature'], ways['gone']),
        'new registers: %s' % (' '.join(matcher.new_registers()) or 'none'),
        'changed loads: %d' % len(changed),
    ]
    summary += ['  %s/%s' % (instance, pin) if instance else '  port %s' % pin for instance, pin, _ in changed]
    summary.append('patch: %d cells, %d inputs, %d outputs, %d internal nets' % (len(gates), len(inputs),
                                                                               len(outputs), len(internal)))
    summary += ['  %5d %s' % (count, cell_type) for cell_type, count in sorted(types.items())]
    with open(arguments.out + '/patch_summary.txt', 'w') as handle:
        handle.write('\n'.join(summary) + '\n')
    print('\n'.join(summary))
    if len(changed) > 200 or len(gates) > 500:
        sys.exit('patch_cone: the patch is too large for spare cells (%d changed loads, %d cells)'
                 % (len(changed), len(gates)))


if __name__ == '__main__':
    main()
