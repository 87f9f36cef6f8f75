import re
import sys


# WIRING BY NET
# Each net's wiring statements from NETS and SPECIALNETS, and the layers of every via that the DEF defines.
def read_def(path):
    nets = {}
    via_layers = {}
    section = None
    name = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section == "VIAS" and words[0] == "-":
                match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                if match:
                    via_layers[words[1]] = match.group(2)
            elif section in ("NETS", "SPECIALNETS"):
                if words[0] == "-":
                    name = (section, words[1])
                    nets[name] = []
                elif name and words[0] in ("+", "NEW") and ("ROUTED" in words or words[0] == "NEW"
                                                            or "FIXED" in words or "COVER" in words):
                    nets[name].append(line.strip().rstrip(";").strip())
                elif name and nets[name] and words[0] not in ("+", "NEW", "("):
                    continue
    if not nets:
        raise SystemExit(f"mask_changes: no nets read from {path}")
    return nets, via_layers


# Tech vias are named for their metals (VIA12 joins M1 and M2 through V1); generated ones come from the DEF.
def layers_of(statement, via_layers):
    layers = set()
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    for index, word in enumerate(words):
        if re.fullmatch(r"M\d", word) and index > 0 and words[index - 1] in ("ROUTED", "NEW", "FIXED", "COVER"):
            layers.add(word)
        elif word in via_layers:
            layers.add(via_layers[word])
        else:
            match = re.fullmatch(r"VIA(\d)(\d)", word)
            if match:
                layers.add("V" + match.group(1))
    return layers


def main(base_path, eco_path):
    base, base_vias = read_def(base_path)
    eco, eco_vias = read_def(eco_path)
    changed = {}
    nets = 0
    for name in sorted(set(base) | set(eco)):
        before = base.get(name, [])
        after = eco.get(name, [])
        if before == after:
            continue
        nets += 1
        old = {s for s in before if s not in after}
        new = {s for s in after if s not in before}
        for statement in old:
            for layer in layers_of(statement, base_vias):
                changed.setdefault(layer, set()).add(name[1])
        for statement in new:
            for layer in layers_of(statement, eco_vias):
                changed.setdefault(layer, set()).add(name[1])
    order = sorted(changed, key=lambda layer: (int(layer[1:]), layer[0] == "V"))
    print(f"mask_changes: {nets} nets with other wiring than the base")
    for layer in order:
        print(f"mask_changes: layer {layer} changed by {len(changed[layer])} nets")
    untouched = [f"M{n}" for n in range(1, 10) if f"M{n}" not in changed]
    print(f"mask_changes: metal layers unchanged: {' '.join(untouched) or 'none'}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit('usage: mask_changes.py BASE_DEF ECO_DEF')
    main(*sys.argv[1:])
