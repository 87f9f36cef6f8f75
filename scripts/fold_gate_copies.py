import gzip
import re
import sys

COLUMNS = ("bank0", "bank1", "front_west", "front_east", "bank2", "bank3")
COPY_NAME = re.compile(r"^(.*u_icg)_(" + "|".join(COLUMNS) + r")$")
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def fail(message):
    print(f"fold_gate_copies: FAIL: {message}")
    sys.exit(1)


# NETLIST
# Instances with their cell and pins, and the driver of each net (output pins are Y, GCLK, QN, Q and the rest).
def read_netlist(path):
    with open(path) as source:
        text = source.read()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = dict(PIN.findall(body))
        instances[name] = (cell, pins, match.start(), match.end())
        for pin, net in pins.items():
            if pin in ("Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"):
                drivers[net] = (name, cell, pin)
    if not instances:
        fail(f"no instance read from {path}")
    return text, instances, drivers


# A net's source through buffers, with the number of inverters passed.
def source_of(net, drivers, instances):
    inverted = 0
    for _ in range(200):
        if net not in drivers:
            return net, inverted % 2
        name, cell, pin = drivers[net]
        if re.match(r"^(BUF|HB)", cell) and pin == "Y":
            net = instances[name][1]["A"]
        elif re.match(r"^INV", cell) and pin == "Y":
            inverted += 1
            net = instances[name][1]["A"]
        else:
            return f"{name}/{pin}", inverted % 2
    fail(f"net {net} has no source within 200 buffers")


# CELL FUNCTIONS
# The output functions of the kit's combinational cells, from the Liberty files that synthesis read, as Python
# expressions over the cell's input pins.
def read_functions(libraries_path):
    functions = {}
    with open(libraries_path) as listing:
        paths = [line.strip() for line in listing if line.strip()]
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as library:
            for line in library:
                found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = text
    if not functions:
        fail(f"no cell function read from the libraries in {libraries_path}")
    return functions


# EQUAL CONES
# Two nets carry the same function when their cones, expanded back through combinational cells to registers,
# ports and cells without a function, agree on every assignment of those leaves. The first CHUNK_LEAVES leaves take
# all their assignments at once, one bit of an integer each, and the others are stepped through, so the leaves are
# limited to MAX_LEAVES.
CHUNK_LEAVES = 20
MAX_LEAVES = 32


def cone_leaves(net, drivers, instances, functions, leaves, seen):
    if net in seen:
        return
    seen.add(net)
    function = None
    if net in drivers:
        name, cell, pin = drivers[net]
        function = functions.get(cell, {}).get(pin)
    if function is None or re.search(r"\bIQ", function):
        leaves.append(net)
        return
    for input_pin in sorted(set(re.findall(r"[A-Za-z_]\w*", function))):
        if input_pin not in instances[name][1]:
            fail(f"{name} ({cell}) has no pin {input_pin} of its function")
        cone_leaves(instances[name][1][input_pin], drivers, instances, functions, leaves, seen)


def cone_value(net, drivers, instances, functions, values):
    if net in values:
        return values[net]
    name, cell, pin = drivers[net]
    function = functions[cell][pin]
    inputs = {input_pin: cone_value(instances[name][1][input_pin], drivers, instances, functions, values)
              for input_pin in set(re.findall(r"[A-Za-z_]\w*", function))}
    values[net] = eval(function, {"__builtins__": {}}, inputs) & values["__all__"]
    return values[net]


def same_function(first, second, drivers, instances, functions):
    leaves = []
    seen = set()
    for net in (first, second):
        cone_leaves(net, drivers, instances, functions, leaves, seen)
    if len(leaves) > MAX_LEAVES:
        return None, len(leaves)
    chunk = min(len(leaves), CHUNK_LEAVES)
    width = 1 << chunk
    all_ones = (1 << width) - 1
    patterns = {}
    for index, leaf in enumerate(leaves[:chunk]):
        half = 1 << index
        block = ((1 << half) - 1) << half
        patterns[leaf] = block * (all_ones // ((1 << (2 * half)) - 1))
    for step in range(1 << (len(leaves) - chunk)):
        values = dict(patterns)
        values["__all__"] = all_ones
        for index, leaf in enumerate(leaves[chunk:]):
            values[leaf] = all_ones if step >> index & 1 else 0
        if cone_value(first, drivers, instances, functions, values) != \
                cone_value(second, drivers, instances, functions, values):
            return False, len(leaves)
    return True, len(leaves)


def main(netlist_path, folded_path, libraries_path, spares_path=None):
    text, instances, drivers = read_netlist(netlist_path)
    functions = read_functions(libraries_path)
    copies = sorted(name for name in instances if COPY_NAME.match(name))

    # CHECK
    # A copy is the same integrated clock gate as its original, with its clock, enable and test enable coming from
    # the same sources through buffers and inverter pairs. Its output then carries the original's clock. Where
    # timing repair rebuilt the logic before one of them, the two cones must give the same function instead.
    proved = []
    for name in copies:
        original = COPY_NAME.match(name).group(1)
        if original not in instances:
            fail(f"copy {name} has no original {original}")
        copy_cell, copy_pins, _, _ = instances[name]
        original_cell, original_pins, _, _ = instances[original]
        if copy_cell != original_cell or not copy_cell.startswith("ICG"):
            fail(f"copy {name} is a {copy_cell}, its original a {original_cell}")
        for pin in ("CLK", "ENA", "SE"):
            copy_source = source_of(copy_pins[pin], drivers, instances)
            original_source = source_of(original_pins[pin], drivers, instances)
            if copy_source == original_source:
                continue
            equal, leaf_count = same_function(copy_pins[pin], original_pins[pin], drivers, instances, functions)
            if not equal:
                reason = "a different function" if equal is False else f"{leaf_count} leaves, over {MAX_LEAVES}"
                fail(f"copy {name} takes {pin} from {copy_source}, its original from {original_source}: {reason}")
            proved.append(f"{name}/{pin} over {leaf_count} leaves")

    # FOLD
    # Each copy becomes a buffer from its original's output, so that the equivalence check sees one gate.
    pieces = []
    last = 0
    for name in sorted(copies, key=lambda copy: instances[copy][2]):
        _, pins, start, end = instances[name]
        original_pins = instances[COPY_NAME.match(name).group(1)][1]
        pieces.append(text[last:start])
        pieces.append(f" BUFx2_ASAP7_75t_R \\{name} (.A({original_pins['GCLK']}),\n    .Y({pins['GCLK']}));")
        last = end
    pieces.append(text[last:])
    folded = "".join(pieces)

    # TAKEN SPARE FLOPS
    # A spare flop that an ECO took is named here for the register that it implements, from the ECO's record, so
    # that the checker pairs registers by name as for every other register.
    renamed = 0
    if spares_path:
        with open(spares_path) as record:
            for line in record:
                fields = line.rstrip("\n").split("\t")
                if line.startswith("#") or len(fields) < 7 or not fields[1].startswith("SDF"):
                    continue
                spare, register = fields[0], fields[5]
                if spare not in instances:
                    fail(f"the ECO's record names {spare}, which the netlist lacks")
                folded, count = re.subn(r"(\s)" + re.escape(spare) + r"(\s*\()", r"\1\\" + register.replace("\\", r"\\") + r" \2",
                                        folded)
                if count != 1:
                    fail(f"spare flop {spare} found {count} times")
                renamed += 1
    with open(folded_path, "w") as out:
        out.write(folded)
    for line in proved:
        print(f"fold_gate_copies: rebuilt cone proved equal to its original's: {line}")
    print(f"fold_gate_copies: {len(copies)} clock gate copies checked and folded onto their originals, "
          f"{len(proved)} of their pins by equal cones, {renamed} taken spare flops named for their registers")


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: fold_gate_copies.py NETLIST FOLDED_NETLIST LIBRARIES [SPARES_TAKEN]")
    main(*sys.argv[1:])
