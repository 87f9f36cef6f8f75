"""Worst setup slack of each path class, from the slack table of a sign-off timing run (sta.tsv)."""
import re
import sys

# CLASSES
# The first rule that matches a path's start and end names its class.
CLASSES = [
    ("wakeup tags to the ready flops", lambda start, end: start.startswith("wku_")),
    ("dispatch ports in", lambda start, end: start.startswith("dsp_")),
    ("AGU results in", lambda start, end: start.startswith("agu_")),
    ("issue and credit ports out", lambda start, end: re.match(r"(iss|crd)_", end)),
    ("clock-gate enables", lambda start, end: "/ENA" in end),
    ("free counts across banks", lambda start, end: "free_count" in start),
    ("re-steer and pick", lambda start, end: start.startswith("u_resteer") and end.startswith("g_bank")),
    ("re-steer to training", lambda start, end: start.startswith("u_resteer")),
    ("stride-table read", lambda start, end: start.startswith("u_predict") and "u_macro" in start),
    ("dispatch into the banks", lambda start, end: start.startswith("u_dispatch") and end.startswith("g_bank")),
    ("ring and counters", lambda start, end: re.match(r"u_(csr|ring)", start) or re.match(r"u_(csr|ring)", end)),
    ("other register paths", lambda start, end: True),
]


def main(path):
    worst = {}
    count = 0
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
                continue
            if len(fields) != 7:
                sys.exit(f"path_classes: unreadable line in {path}: {line.strip()}")
            slack, end, start = float(fields[4]) * 1000.0, fields[5], fields[6]
            count += 1
            name = next(name for name, rule in CLASSES if rule(start, end))
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, start, end)
    if not count:
        sys.exit(f"path_classes: no setup slack in {path}")
    print(f"# {count} ends in {path}")
    for name, (slack, start, end) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"{slack:8.1f}  {name:32s} {start} -> {end}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: python3 scripts/path_classes.py OUT/timing/func/SS/sta.tsv")
    main(sys.argv[1])
