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


def main(netlist_path, folded_path, spares_path=None):
    text, instances, drivers = read_netlist(netlist_path)
    copies = sorted(name for name in instances if COPY_NAME.match(name))

    # CHECK
    # A copy is the same integrated clock gate as its original, with its clock, enable and test enable coming from
    # the same sources through buffers and inverter pairs alone. Its output then carries the original's clock.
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
            if copy_source != original_source:
                fail(f"copy {name} takes {pin} from {copy_source}, its original from {original_source}")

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
    print(f"fold_gate_copies: {len(copies)} clock gate copies checked and folded onto their originals, "
          f"{renamed} taken spare flops named for their registers")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: fold_gate_copies.py NETLIST FOLDED_NETLIST [SPARES_TAKEN]")
    main(*sys.argv[1:])
