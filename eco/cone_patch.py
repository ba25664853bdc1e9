"""Cut the functional patch for an ECO out of a synthesized netlist.

The patch holds the fan-in cones of the named registers in the new
netlist, up to registers, macros and ports. Synthesis buffers are left out,
as the flow removes them before placement. The result is a Tcl file that
flow scripts source: each register, each gate and each net that the
database must gain, with the leaves that connect the cones to the
registers already in it.
"""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(sg13g2_s?df|sg13g2_dl(?!ygate)|sg13g2_slgcp|RM_IHPSG13_)")
BUFFER = re.compile(r"^sg13g2_buf_[0-9]+$")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}


def read_liberty_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    if re.search(r"^\s*assign\s", text, flags=re.M):
        sys.exit("cone_patch.py: the netlist has assign statements, which this reader does not take")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", body):
            if net.startswith("{"):
                # A bus pin: the first net of the list is the top bit.
                bits = [normal(bit) for bit in re.findall(r"\\\S+\s|[^,\s{}]+", net[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = normal(net)
        instances[normal(name)] = (master, pins)
    return ports, instances


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="the new synthesized netlist")
    parser.add_argument("--old", required=True, help="the released synthesized netlist")
    parser.add_argument("--changed", action="append", default=[], help="register whose next state changed (pattern)")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    outputs = read_liberty_outputs(args.liberty)
    ports, instances = read_netlist(args.new)
    _, old_instances = read_netlist(args.old)

    driver = {}
    for name, (master, pins) in instances.items():
        if master not in outputs:
            sys.exit(f"cone_patch.py: no Liberty cell {master} for {name}")
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs[master]:
                if net in driver:
                    sys.exit(f"cone_patch.py: net {net} has two drivers")
                driver[net] = (name, pin)

    def is_register(name):
        return bool(SEQUENTIAL.match(instances[name][0]))

    registers = [name for name in instances if is_register(name)]
    old_registers = {name for name, (master, _) in old_instances.items() if SEQUENTIAL.match(master)}

    # Registers that synthesis left without a name (a recoded state, say)
    # are numbered afresh in each run, so they are matched by the net on
    # their D pin, which keeps its name.
    released_name = {}
    old_by_input = defaultdict(list)
    for name in old_registers:
        if name.startswith("_"):
            old_by_input[old_instances[name][1].get("D")].append(name)
    for name in registers:
        if name.startswith("_") and name not in old_registers:
            mates = old_by_input.get(instances[name][1].get("D"), [])
            if len(mates) != 1 or mates[0].startswith("_") and instances[name][1]["D"].startswith("_"):
                sys.exit(f"cone_patch.py: unnamed register {name} has no single released twin")
            released_name[name] = mates[0]
    old_registers = (old_registers - set(released_name.values())) | set(released_name)
    new_registers = sorted(name for name in registers if name not in old_registers)
    changed = sorted(name for name in registers
                     if name in old_registers and any(fnmatch.fnmatchcase(name, p) for p in args.changed))
    for pattern in args.changed:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
            sys.exit(f"cone_patch.py: --changed {pattern} matches no register")
    gone = sorted(old_registers - set(registers))
    if gone:
        sys.exit(f"cone_patch.py: registers of the released netlist are missing in the new one: {gone[:5]}")

    # CONES
    # A leaf is a net that the database already has: a register's or
    # macro's output, a port or a constant.
    cells = {}
    leaves = {}
    through = {}

    def source(net):
        """The net that a synthesis buffer chain starts from."""
        seen = set()
        while net in driver and BUFFER.match(instances[driver[net][0]][0]):
            if net in seen:
                sys.exit(f"cone_patch.py: buffer loop at {net}")
            seen.add(net)
            net = instances[driver[net][0]][1]["A"]
        return net

    def visit(net):
        net = source(net)
        if net in through or net in leaves:
            return net
        if net in ports:
            if ports[net] != "input":
                sys.exit(f"cone_patch.py: a cone reads output port {net}")
            leaves[net] = ("port", net, "")
            return net
        if net not in driver:
            sys.exit(f"cone_patch.py: net {net} has no driver")
        name, pin = driver[net]
        master, pins = instances[name]
        if master in TIE:
            leaves[net] = ("constant", TIE[master], "")
            return net
        if is_register(name):
            leaves[net] = ("register", name, pin)
            return net
        through[net] = name
        inputs = {}
        for input_pin, input_net in pins.items():
            if input_pin.split("[")[0] not in outputs[master]:
                inputs[input_pin] = visit(input_net)
        cells[name] = (master, inputs, pin, net)
        return net

    roots = {}
    for name in new_registers + changed:
        master, pins = instances[name]
        if not master.startswith("sg13g2_dfrbp"):
            sys.exit(f"cone_patch.py: register {name} is a {master}, which the ECO does not take")
        roots[name] = visit(pins["D"])

    # The clock and reset of a new register come from the database at a
    # neighbour on the same net; the cone reader checks that there is one.
    shared = {}
    for name in new_registers:
        master, pins = instances[name]
        for pin in ("CLK", "RESET_B"):
            net = source(pins[pin])
            mates = sorted(other for other in registers
                           if other in old_registers and source(instances[other][1].get(pin, "")) == net)
            if not mates:
                sys.exit(f"cone_patch.py: no released register shares {pin} of {name}")
            # Neighbours in the same unit are enough, where it has any.
            unit = name.split(".")[0] + "."
            shared[(name, pin)] = [mate for mate in mates if mate.startswith(unit)] or mates

    # OUTPUT
    net_id = {}
    for net in sorted(through):
        net_id[net] = f"eco_sat_net_{len(net_id)}"
    for net in sorted(leaves):
        net_id.setdefault(net, None)

    def reference(net):
        if net in through:
            return ["net", net_id[net]]
        kind, name, pin = leaves[net]
        if kind == "register":
            return ["register", database_name(released_name.get(name, name)), pin]
        if kind == "port":
            return ["port", database_name(net)]
        return ["constant", name]

    def tcl(items):
        return "{" + " ".join(tcl(item) if isinstance(item, list) else "{" + item + "}" for item in items) + "}"

    with open(args.output, "w") as out:
        out.write("# Generated by eco/cone_patch.py from the synthesized netlist; do not edit.\n")
        out.write(f"# new registers {len(new_registers)}, changed registers {len(changed)}, "
                  f"gates {len(cells)}, leaves {len(leaves)}\n")
        out.write("set patch_registers {}\n")
        for name in new_registers + changed:
            master = instances[name][0]
            kind = "new" if name in new_registers else "changed"
            mates = {pin: [database_name(released_name.get(m, m)) for m in shared.get((name, pin), [])]
                     for pin in ("CLK", "RESET_B")}
            out.write(f"lappend patch_registers {tcl([database_name(name), kind, master, reference(roots[name]), mates['CLK'], mates['RESET_B']])}\n")
        out.write("set patch_gates {}\n")
        for index, name in enumerate(sorted(cells)):
            master, inputs, pin, net = cells[name]
            connections = []
            for input_pin in sorted(inputs):
                connections.append([input_pin, reference(inputs[input_pin])])
            out.write(f"lappend patch_gates {tcl([f'eco_sat_{index}', master, pin, net_id[net], connections])}\n")
    print(f"cone_patch.py: {len(new_registers)} new and {len(changed)} changed registers, "
          f"{len(cells)} gates, {len(leaves)} leaves, written to {args.output}")


if __name__ == "__main__":
    main()
