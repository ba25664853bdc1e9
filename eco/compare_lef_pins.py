"""Compare the PIN blocks of two LEF abstracts: names, direction, use and
every port shape. Exit status 1 on any difference."""
import re
import sys


def pins(path):
    text = open(path).read()
    found = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
        lines = [" ".join(line.split()) for line in body.splitlines() if line.strip()]
        found[name] = lines
    if not found:
        sys.exit(f"compare_lef_pins.py: no PIN block in {path}")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef_pins.py RELEASED.lef NEW.lef")
    released, new = pins(sys.argv[1]), pins(sys.argv[2])
    faults = []
    for name in sorted(set(released) | set(new)):
        if name not in new:
            faults.append(f"pin {name} is missing in {sys.argv[2]}")
        elif name not in released:
            faults.append(f"pin {name} is new in {sys.argv[2]}")
        elif released[name] != new[name]:
            faults.append(f"pin {name} differs")
    for fault in faults[:20]:
        print(fault)
    if faults:
        print(f"LEF PINS FAIL: {len(faults)} of {len(released)} pins differ")
        sys.exit(1)
    print(f"LEF PINS PASS: {len(released)} pins equal, shapes included")


if __name__ == "__main__":
    main()
