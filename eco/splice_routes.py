import sys
from collections import Counter

from hold_nets import (DefError, attributes, connection_text, def_units, entries, find_section, geometry, lef_widths,
                       net_key, read_lines, read_net_list, regular_items, rule_widths, special_items, split_entry)


def by_name(lines, section):
    start, end = find_section(lines, section)
    return {net_key(split_entry(entry)[0]): entry for entry in entries(lines, start, end)}


def shapes(wiring, read):
    return Counter(geometry(item) for statement in wiring for item in read(statement))


def via_definitions(lines):
    try:
        start, end = find_section(lines, 'VIAS')
    except DefError:
        return {}
    return {split_entry(entry)[0]: ' '.join(entry).split() for entry in entries(lines, start, end)}


def compare(name, expected, found):
    if expected != found:
        missing = sorted((expected - found).elements())[:1]
        added = sorted((found - expected).elements())[:1]
        raise DefError(f'the wiring of held net {name} differs: {sum(expected.values())} shapes before, '
                       f'{sum(found.values())} after, lost {missing}, gained {added}')


# SPLICE
# The patched DEF is copied line by line, and each listed net's entry gets the routed scratch's wiring. The scratch
# holds every other net as special wiring, which must come back exactly as it went in.
def main(lef_path, patched_path, routed_path, list_path, out_path):
    patched = read_lines(patched_path)
    routed = read_lines(routed_path)
    default_widths = lef_widths(lef_path, def_units(patched))
    rules = rule_widths(patched)
    listed = read_net_list(list_path)
    routed_special = by_name(routed, 'SPECIALNETS')
    routed_nets = by_name(routed, 'NETS')

    # HELD WIRING
    patched_special = by_name(patched, 'SPECIALNETS')
    for key, entry in patched_special.items():
        name, head, wiring = split_entry(entry)
        if key not in routed_special:
            raise DefError(f'special net {name} is missing from the routed scratch')
        compare(name, shapes(wiring, special_items), shapes(split_entry(routed_special[key])[2], special_items))
    nets_start, nets_end = find_section(patched, 'NETS')
    patched_entries = entries(patched, nets_start, nets_end)
    held = 0
    spliced = {}
    for entry in patched_entries:
        name, head, wiring = split_entry(entry)
        key = net_key(name)
        if key in listed:
            if wiring:
                raise DefError(f'listed net {name} already has wiring in the patched DEF')
            spliced[key] = entry
            continue
        if not wiring:
            continue
        if key not in routed_special:
            raise DefError(f'held net {name} is missing from the routed scratch')
        widths = rules.get(attributes(head).get('NONDEFAULTRULE'), {})
        expected = shapes(wiring, lambda statement: regular_items(statement, default_widths, widths))
        compare(name, expected, shapes(split_entry(routed_special[key])[2], special_items))
        held += 1
    if set(spliced) != listed:
        raise DefError(f'{len(listed - set(spliced))} listed nets are not in the patched DEF')

    # ROUTED WIRING
    patched_vias = via_definitions(patched)
    routed_vias = via_definitions(routed)
    replacements = {}
    routed_length = 0
    for key, entry in spliced.items():
        name, head, _ = split_entry(entry)
        if key not in routed_nets:
            raise DefError(f'listed net {name} is missing from the routed scratch')
        routed_entry = routed_nets[key]
        routed_name, routed_head, wiring = split_entry(routed_entry)
        if connection_text(routed_head).split() != connection_text(head).split():
            raise DefError(f'listed net {name} has other connections in the routed scratch')
        if not wiring:
            if connection_text(head).count('(') > 1:
                raise DefError(f'listed net {name} was not routed')
            continue
        for statement in wiring:
            for item in regular_items(statement, default_widths, {}):
                if item[0] == 'via' and item[2] in routed_vias and routed_vias[item[2]] != patched_vias.get(item[2]):
                    raise DefError(f'listed net {name} uses via {item[2]}, which the patched DEF does not define')
                if item[0] == 'wire':
                    routed_length += abs(item[3][0] - item[4][0]) + abs(item[3][1] - item[4][1])
        first = next((index for index, line in enumerate(routed_entry) if line.split()[:2] == ['+', 'ROUTED']), None)
        if first is None:
            raise DefError(f'listed net {name}: no line of the routed scratch opens its wiring')
        closing = entry[-1].rstrip()
        replacements[key] = entry[:-1] + [closing[:-1].rstrip() + '\n'] + routed_entry[first:]

    # FINAL DEF
    with open(out_path, 'w') as out:
        out.writelines(patched[:nets_start + 1])
        for entry in patched_entries:
            out.writelines(replacements.get(net_key(entry[0].split()[1]), entry))
        out.writelines(patched[nets_end:])
    print(f'splice_routes: {held} held nets and {len(patched_special)} special nets unchanged, '
          f'{len(replacements)} nets spliced ({routed_length / def_units(patched):.1f} um of wire)')


if __name__ == '__main__':
    if len(sys.argv) != 6:
        sys.exit('usage: splice_routes.py TECH_LEF PATCHED_DEF ROUTED_SCRATCH_DEF NET_LIST FINAL_DEF')
    try:
        main(*sys.argv[1:])
    except (DefError, ValueError, IndexError) as error:
        sys.exit(f'splice_routes: FAIL: {error}')
