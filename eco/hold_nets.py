import re
import sys


class DefError(Exception):
    pass


# DEF SECTIONS
# A section's entries are lists of lines, from the line that opens with "-" to the line that ends with ";".
def read_lines(path):
    with open(path) as text:
        return text.readlines()


def find_section(lines, name):
    start = next((index for index, line in enumerate(lines) if re.match(rf'{name} \d+ ;', line)), None)
    end = next((index for index, line in enumerate(lines) if line.strip() == f'END {name}'), None)
    if start is None or end is None:
        raise DefError(f'no {name} section')
    return start, end


def entries(lines, start, end):
    found = []
    current = []
    for line in lines[start + 1:end]:
        if not current and not line.lstrip().startswith('- '):
            raise DefError(f'expected a new entry: {line.strip()}')
        current.append(line)
        if line.rstrip().endswith(';'):
            found.append(current)
            current = []
    if current:
        raise DefError(f'unterminated entry: {current[0].strip()}')
    return found


def net_key(name):
    return name.replace('\\', '')


# NET ENTRIES
# An entry splits into its name, its connections and attributes, and its wiring statements. A statement is a list
# of tokens that starts with the layer. The wiring keyword (ROUTED, FIXED, COVER, NOSHIELD, SHIELD and its net) is
# dropped, since a held net keeps its shapes whatever its wiring type.
WIRING = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD', 'SHIELD'}


def opens(tokens, index, words):
    return tokens[index] == '+' and index + 1 < len(tokens) and tokens[index + 1] in words


def split_entry(entry):
    tokens = ' '.join(entry).split()
    if tokens[0] != '-' or tokens[-1] != ';':
        raise DefError(f'malformed entry: {entry[0].strip()}')
    tokens = tokens[1:-1]
    head = []
    statements = []
    index = 1
    while index < len(tokens):
        if opens(tokens, index, WIRING):
            kind = tokens[index + 1]
            index += 2
            if kind == 'SHIELD':
                index += 1
            statement = []
            while index < len(tokens) and (tokens[index] != '+' or opens(tokens, index, {'SHAPE', 'STYLE'})):
                if tokens[index] == 'NEW':
                    statements.append(statement)
                    statement = []
                else:
                    statement.append(tokens[index])
                index += 1
            statements.append(statement)
            continue
        if opens(tokens, index, {'RECT', 'POLYGON', 'VIA'}):
            end = index + 2
            while end < len(tokens) and tokens[end] != '+':
                end += 1
            statements.append(tokens[index + 1:end])
            index = end
            continue
        head.append(tokens[index])
        index += 1
    return tokens[0], head, statements


def attributes(head):
    found = {}
    index = 0
    while index < len(head):
        if head[index] == '+':
            found[head[index + 1]] = head[index + 2] if index + 2 < len(head) else ''
            index += 3
        else:
            index += 1
    return found


def connection_text(head):
    return ' '.join(head[:head.index('+')] if '+' in head else head)


def connection_count(head):
    return connection_text(head).count('(')


# POINTS
def read_point(tokens, index, previous):
    close = tokens.index(')', index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3) or (previous is None and '*' in values[:2]):
        raise DefError('a point needs two or three values, and a first point needs both coordinates')
    x = previous[0] if values[0] == '*' else int(values[0])
    y = previous[1] if values[1] == '*' else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y, extension), close + 1


def is_name(token):
    return re.match(r'^[A-Za-z_][\w\[\]<>.$-]*$', token) is not None


# REGULAR WIRING
# Items: ('wire', layer, width, point, point), ('rect', layer, box) and ('via', layer, name, x, y). A wire without
# an extension reaches half its width past each end point, which is the default of regular wiring.
KEYWORDS = {'MASK', 'VIRTUAL', 'STYLE', 'TAPERRULE', 'RECT'}


def regular_items(statement, default_widths, rule_widths):
    layer = statement[0]
    index = 1
    taper = index < len(statement) and statement[index] == 'TAPER'
    if taper:
        index += 1
    if layer not in default_widths:
        raise DefError(f'no width for layer {layer}')
    width = default_widths[layer] if taper else rule_widths.get(layer, default_widths[layer])
    items = []
    previous = None
    via_seen = False
    while index < len(statement):
        token = statement[index]
        if token == '(':
            if via_seen:
                raise DefError('the path continues after a via')
            point, index = read_point(statement, index, previous)
            if point[2] is None:
                point = (point[0], point[1], width // 2)
            if previous is not None:
                if previous[0] != point[0] and previous[1] != point[1]:
                    raise DefError('a wire is neither horizontal nor vertical')
                items.append(('wire', layer, width, previous, point))
            previous = point
        elif token == 'RECT' and previous is not None and statement[index + 1] == '(':
            values = [int(value) for value in statement[index + 2:index + 6]]
            if statement[index + 6] != ')':
                raise DefError('malformed RECT')
            x, y = previous[0], previous[1]
            items.append(('rect', layer, (x + values[0], y + values[1], x + values[2], y + values[3])))
            index += 7
        elif is_name(token) and previous is not None and not via_seen and token not in KEYWORDS:
            items.append(('via', layer, token, previous[0], previous[1]))
            via_seen = True
            index += 1
        else:
            raise DefError(f'cannot read "{token}"')
    if previous is None:
        raise DefError('no point')
    if not items:
        raise DefError('a single point with neither wire nor via')
    return items


# SPECIAL WIRING
# Paths as the reader takes them: no extension past an end point unless the point gives one.
def special_items(statement):
    if statement[0] == 'RECT':
        layer = statement[1]
        first, index = read_point(statement, 2, None)
        second, index = read_point(statement, index, None)
        return [('rect', layer, box_of(first, second))]
    if statement[0] in {'POLYGON', 'VIA'}:
        raise DefError(f'cannot read special {statement[0]}')
    layer = statement[0]
    width = int(statement[1])
    index = 2
    while index < len(statement) and statement[index] == '+':
        if statement[index + 1] != 'SHAPE':
            raise DefError(f'cannot read "+ {statement[index + 1]}"')
        index += 3
    items = []
    previous = None
    while index < len(statement):
        token = statement[index]
        if token == '(':
            point, index = read_point(statement, index, previous)
            if previous is not None:
                items.append(('wire', layer, width, previous, point))
            previous = point
        elif is_name(token) and previous is not None and token not in KEYWORDS | {'DO', 'BY', 'STEP'}:
            items.append(('via', layer, token, previous[0], previous[1]))
            index += 1
        else:
            raise DefError(f'cannot read "{token}"')
    return items


def box_of(first, second):
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]))


# GEOMETRY
# What a comparison looks at: boxes by layer and vias by name and place. The layer that a via's path named does not
# change its shapes.
def geometry(item):
    if item[0] == 'via':
        return ('via', item[2], item[3], item[4])
    if item[0] == 'rect':
        return ('box', item[1]) + item[2]
    kind, layer, width, first, second = item
    half = width // 2
    low = min(first[0] - (first[2] or 0), second[0] - (second[2] or 0))
    high = max(first[0] + (first[2] or 0), second[0] + (second[2] or 0))
    bottom = min(first[1] - (first[2] or 0), second[1] - (second[2] or 0))
    top = max(first[1] + (first[2] or 0), second[1] + (second[2] or 0))
    if first[1] == second[1]:
        return ('box', layer, low, first[1] - half, high, first[1] + half)
    if first[0] == second[0]:
        return ('box', layer, first[0] - half, bottom, first[0] + half, top)
    raise DefError('a wire is neither horizontal nor vertical')


# A box becomes a path along the side whose crossing width is even, since the reader halves the width.
def special_text(item):
    if item[0] == 'via':
        return f'{item[1]} 0 ( {item[3]} {item[4]} ) {item[2]}'
    if item[0] == 'wire':
        kind, layer, width, first, second = item
        return f'{layer} {width} ( {first[0]} {first[1]} {first[2]} ) ( {second[0]} {second[1]} {second[2]} )'
    layer, (x1, y1, x2, y2) = item[1], item[2]
    if (y2 - y1) % 2 == 0:
        return f'{layer} {y2 - y1} ( {x1} {(y1 + y2) // 2} ) ( {x2} * )'
    if (x2 - x1) % 2 == 0:
        return f'{layer} {x2 - x1} ( {(x1 + x2) // 2} {y1} ) ( * {y2} )'
    raise DefError(f'a patch of odd width and height on {layer}')


# LAYER WIDTHS
def lef_widths(path, units):
    widths = {}
    layer = None
    routing = False
    with open(path) as lef:
        for line in lef:
            words = line.split('#')[0].split()
            if not words:
                continue
            if words[0] == 'LAYER' and len(words) == 2:
                layer, routing = words[1], False
            elif words[0] == 'TYPE' and layer:
                routing = words[1] == 'ROUTING'
            elif words[0] == 'WIDTH' and len(words) == 3 and words[2] == ';' and routing and layer not in widths:
                widths[layer] = round(float(words[1]) * units)
            elif words[0] == 'END' and len(words) == 2 and words[1] == layer:
                layer = None
    return widths


def rule_widths(lines):
    rules = {}
    try:
        start, end = find_section(lines, 'NONDEFAULTRULES')
    except DefError:
        return rules
    for entry in entries(lines, start, end):
        tokens = ' '.join(entry).split()
        widths = {}
        for index, token in enumerate(tokens):
            if token == 'LAYER' and tokens[index + 2] == 'WIDTH':
                widths[tokens[index + 1]] = int(tokens[index + 3])
        rules[tokens[1]] = widths
    return rules


def def_units(lines):
    for line in lines:
        match = re.match(r'UNITS DISTANCE MICRONS (\d+) ;', line)
        if match:
            return int(match.group(1))
    raise DefError('no UNITS DISTANCE')


def read_net_list(path):
    with open(path) as text:
        return {net_key(word) for line in text for word in line.split()}


# HOLD
# Every net that is not listed and has wiring goes into SPECIALNETS with its shapes as special wiring, so that the
# router keeps it as it is. Listed nets stay in NETS without wiring.
def main(lef_path, def_path, list_path, out_path):
    lines = read_lines(def_path)
    units = def_units(lines)
    default_widths = lef_widths(lef_path, units)
    rules = rule_widths(lines)
    listed = read_net_list(list_path)
    special_start, special_end = find_section(lines, 'SPECIALNETS')
    nets_start, nets_end = find_section(lines, 'NETS')
    special_entries = entries(lines, special_start, special_end)

    held = []
    routed = []
    found = set()
    statements = 0
    for entry in entries(lines, nets_start, nets_end):
        name, head, wiring = split_entry(entry)
        key = net_key(name)
        if key in listed:
            found.add(key)
            routed.append(f'    - {name} {" ".join(head)} ;\n')
            continue
        if not wiring:
            if connection_count(head) > 1:
                raise DefError(f'net {name} has no wiring and is not listed')
            routed.append(''.join(entry))
            continue
        net_attributes = attributes(head)
        unknown = set(net_attributes) - {'USE', 'NONDEFAULTRULE', 'SOURCE', 'WEIGHT'}
        if unknown:
            raise DefError(f'net {name}: cannot hold attribute {" ".join(sorted(unknown))}')
        widths = rules.get(net_attributes.get('NONDEFAULTRULE'), {})
        text = []
        for statement in wiring:
            try:
                text.extend(special_text(item) for item in regular_items(statement, default_widths, widths))
            except (DefError, ValueError, IndexError) as error:
                raise DefError(f'net {name}: {error}: {" ".join(statement)}')
        statements += len(wiring)
        kept = [f'+ {key} {value}' for key, value in net_attributes.items() if key != 'NONDEFAULTRULE']
        held.append(f'    - {name} {connection_text(head)} {" ".join(kept)}\n'
                    f'      + ROUTED {text[0]}\n' + ''.join(f'      NEW {line}\n' for line in text[1:]) + '      ;\n')

    missing = listed - found
    if missing:
        raise DefError(f'{len(missing)} listed nets are not in the DEF, such as {sorted(missing)[0]}')

    with open(out_path, 'w') as out:
        out.writelines(lines[:special_start])
        out.write(f'SPECIALNETS {len(special_entries) + len(held)} ;\n')
        out.writelines(lines[special_start + 1:special_end])
        out.writelines(held)
        out.writelines(lines[special_end:nets_start])
        out.write(f'NETS {len(routed)} ;\n')
        out.writelines(routed)
        out.writelines(lines[nets_end:])
    print(f'hold_nets: {len(held)} nets held ({statements} wiring statements), {len(found)} nets to route, '
          f'{len(routed) - len(found)} unwired nets of one pin left in NETS')


if __name__ == '__main__':
    if len(sys.argv) != 5:
        sys.exit('usage: hold_nets.py TECH_LEF ROUTED_DEF NET_LIST SCRATCH_DEF')
    try:
        main(*sys.argv[1:])
    except DefError as error:
        sys.exit(f'hold_nets: FAIL: {error}')
