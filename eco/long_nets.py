import re
import sys


# ROUTED LENGTH
# The wire of each net of a routed DEF's NETS section, from its segments; vias and patches add nothing.
def routed_lengths(path):
    lengths = {}
    units = None
    section = False
    name = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = int(words[3])
            if words[0] == "NETS" and len(words) == 3:
                section = True
                continue
            if section and words[:2] == ["END", "NETS"]:
                break
            if not section:
                continue
            if words[0] == "-":
                name = words[1]
                lengths[name] = 0
                continue
            statement = re.search(r"(?:ROUTED|NEW)\s+\S+\s+(.*)", line)
            if not name or not statement:
                continue
            previous = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement.group(1)):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                lengths[name] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
    if units is None or not lengths:
        sys.exit(f"long_nets: FAIL: no units or no nets in {path}")
    return {name: length / units for name, length in lengths.items()}


def main(routed_path, limit_um, out_path):
    limit = float(limit_um)
    lengths = routed_lengths(routed_path)
    long = sorted((name for name, length in lengths.items() if length > limit), key=lambda n: -lengths[n])
    with open(out_path, "w") as out:
        for name in long:
            out.write(f"{name}\n")
    print(f"long_nets: {len(long)} of {len(lengths)} routed nets over {limit:g} um: "
          + ", ".join(f"{name} {lengths[name]:.1f}" for name in long))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: long_nets.py ROUTED_DEF LIMIT_UM NET_LIST")
    main(*sys.argv[1:])
