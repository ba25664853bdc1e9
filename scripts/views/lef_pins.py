"""List the PIN blocks of a LEF abstract, or compare a LEF with such a list.

    lef_pins.py list LEF > LIST
    lef_pins.py compare LIST LEF

A pin's entry is its name and every line of its block (direction, use,
layers and port shapes), with spacing made uniform. compare exits with
status 1 on any difference.
"""
import re
import sys


def lef_pins(path):
    text = open(path).read()
    found = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
        found[name] = [" ".join(line.split()) for line in body.splitlines() if line.strip()]
    if not found:
        sys.exit(f"lef_pins.py: no PIN block in {path}")
    return found


def listed_pins(path):
    found = {}
    name = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        if line.startswith("PIN "):
            name = line.split(None, 1)[1]
            if name in found:
                sys.exit(f"lef_pins.py: {path}:{number}: pin {name} is listed twice")
            found[name] = []
        elif line.startswith("  ") and name is not None:
            found[name].append(line.strip())
        else:
            sys.exit(f"lef_pins.py: {path}:{number}: unparsed line: {line}")
    if not found:
        sys.exit(f"lef_pins.py: no pin in {path}")
    return found


def write_list(pins):
    for name in sorted(pins):
        print(f"PIN {name}")
        for line in pins[name]:
            print(f"  {line}")


def compare(reference_path, lef_path):
    reference, new = listed_pins(reference_path), lef_pins(lef_path)
    faults = []
    for name in sorted(set(reference) | set(new)):
        if name not in new:
            faults.append(f"pin {name} is missing in {lef_path}")
        elif name not in reference:
            faults.append(f"pin {name} is not in {reference_path}")
        elif reference[name] != new[name]:
            faults.append(f"pin {name} differs")
    for fault in faults[:20]:
        print(fault)
    if faults:
        print(f"LEF PINS FAIL: {len(faults)} of {len(reference)} pins differ from {reference_path}")
        return 1
    print(f"LEF PINS PASS: {len(reference)} pins equal to {reference_path}, shapes included")
    return 0


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "list":
        write_list(lef_pins(sys.argv[2]))
        return 0
    if len(sys.argv) == 4 and sys.argv[1] == "compare":
        return compare(sys.argv[2], sys.argv[3])
    sys.exit("usage: lef_pins.py list LEF | lef_pins.py compare LIST LEF")


if __name__ == "__main__":
    sys.exit(main())
