#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time

FLOP_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$sdff", "$sdffe", "$sdffce",
}
LATCH_TYPES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
GATE_MODULE = "peq_clock_gate"
MUX_MODULE = "peq_clock_mux"
KEEP = "00000000000000000000000000000001"


class DutyError(Exception):
    pass


def run(command, log, cwd, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise DutyError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise DutyError(f"{command[0]} exited with {result.returncode}, see {log}")


def flag(value):
    return int(str(value), 2) != 0


# KIT CELL STUBS

def cell_stubs(rtl_files, macros, pdk_root):
    names = set(macros)
    for path in rtl_files:
        with open(path) as stream:
            names.update(re.findall(r"^\s*(sg13g2_\w+)\s+u_\w+\s*\(", stream.read(), re.M))
    sources = [
        os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
    ]
    for macro in macros:
        sources.append(os.path.join(pdk_root, f"ihp-sg13g2/libs.ref/sg13g2_sram/verilog/{macro}.v"))
    stubs = []
    found = set()
    for path in sources:
        if not os.path.exists(path):
            raise DutyError(f"kit model {path} is missing")
        with open(path) as stream:
            text = stream.read()
        for name in sorted(names - found):
            match = re.search(rf"^\s*module\s+{name}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
            if not match:
                continue
            declarations = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", match.group(2), re.M)
            stubs.append(f"(* blackbox *)\nmodule {name} ({match.group(1).strip()});\n")
            stubs.extend(f"  {line}\n" for line in declarations)
            stubs.append("endmodule\n\n")
            found.add(name)
    if names - found:
        raise DutyError(f"no kit model found for {', '.join(sorted(names - found))}")
    return "".join(stubs)


# DESIGN TABLES

def wrapper_cell(rtl_files, module, signal):
    for path in rtl_files:
        with open(path) as stream:
            text = stream.read()
        if re.search(rf"^module\s+{module}\b", text, re.M):
            cell = re.search(r"^\s*(sg13g2_\w+)\s+u_\w+\s*\(", text, re.M)
            port = re.search(rf"\.(\w+)\s*\(\s*{signal}\s*\)", text)
            if cell and port:
                return cell.group(1), port.group(1)
    raise DutyError(f"no kit cell with a {signal} pin found in {module}")


class Design:
    def __init__(self, module, registers, sources, words, gate_cell, mux_cell):
        self.module = module
        self.gate_cell = gate_cell
        self.mux_cell = mux_cell
        self.names = collections.defaultdict(list)
        for net, wire in module["netnames"].items():
            for index, bit in enumerate(wire["bits"]):
                self.names[bit].append((net, index, wire.get("hide_name", 0), len(wire["bits"])))
        self.registers = registers
        self.sources = sources
        self.words = words
        self.ports = module["ports"]
        self.drivers = {}
        for port, info in self.ports.items():
            if info["direction"] == "input":
                for index, bit in enumerate(info["bits"]):
                    self.drivers[bit] = ("input", port, index)
        for cell_name, cell in module["cells"].items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for index, bit in enumerate(bits):
                        self.drivers[bit] = ("cell", cell_name, port, index)

    # The shortest public name wins, taken inside the given unit where it has one there.
    def net_name(self, bit, public_only=False, unit=None):
        if isinstance(bit, str):
            return f"1'b{bit}"
        candidates = self.names.get(bit, [])
        public = [c for c in candidates if not c[2]]
        if public_only and not public:
            return None
        if not (public or candidates):
            return None
        local = [c for c in public if unit and c[0].startswith(unit + ".")]
        chosen = sorted(local or public or candidates, key=lambda c: (c[0].count("."), c[3] != 1, c[0]))[0]
        return chosen[0] if chosen[3] == 1 else f"{chosen[0]}[{chosen[1]}]"

    def register_of(self, bit):
        for net, index, hidden, _ in self.names.get(bit, []):
            if not hidden and (net, index) in self.registers:
                return self.registers[(net, index)]
        return None

    # Follow a clock or reset bit back to its source, through the functional leg of the clock
    # muxes and through the clock gates, which are collected on the way.
    def trace(self, bit):
        gates = []
        for _ in range(100):
            if isinstance(bit, str):
                return f"1'b{bit}", gates
            driver = self.drivers.get(bit)
            if driver is None:
                return self.net_name(bit), gates
            if driver[0] == "input":
                return driver[1], gates
            cell_name = driver[1]
            cell = self.module["cells"][cell_name]
            if cell["type"] == self.gate_cell[0]:
                gates.append(cell_name.rsplit(".", 1)[0])
                bit = cell["connections"][self.gate_cell[1]][0]
                continue
            if cell["type"] == self.mux_cell[0]:
                bit = cell["connections"][self.mux_cell[1]][0]
                continue
            if cell["type"] in FLOP_TYPES:
                return self.register_of(bit) or self.net_name(bit), gates
            return self.net_name(bit), gates
        raise DutyError(f"trace of bit {bit} does not end")


# REGISTER BANKS

def register_table(data, top):
    registers = {}
    sources = {}
    words = collections.defaultdict(set)
    module = data["modules"][top]
    names = collections.defaultdict(list)
    for net, wire in module["netnames"].items():
        if not wire.get("hide_name", 0):
            for index, bit in enumerate(wire["bits"]):
                names[bit].append((net, index))
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in FLOP_TYPES:
            continue
        if cell_name.startswith("$driver$"):
            register = cell_name[len("$driver$"):]
        elif cell_name.startswith("$memory\\"):
            register = cell_name[len("$memory\\"):].rsplit("$", 1)[0]
        else:
            register = None
        for bit in cell["connections"]["Q"]:
            aliases = names.get(bit, [])
            name = register or (sorted(aliases)[0][0] if aliases else cell_name)
            word = re.search(r"\[(\d+)\]$", name)
            name = re.sub(r"\[\d+\]$", "", name)
            words[name].add(word.group(1) if word else "")
            for alias in aliases:
                registers[alias] = name
            match = re.search(r"([\w.]+\.sv):(\d+)", cell.get("attributes", {}).get("src", ""))
            if match:
                sources.setdefault(name, f"{match.group(1)}:{match.group(2)}")
    return registers, sources, {name: len(indices) for name, indices in words.items()}


def design_flops(design):
    flops = []
    unnamed = []
    for cell_name, cell in design.module["cells"].items():
        if cell["type"] in LATCH_TYPES:
            raise DutyError(f"latch {cell_name} in the design")
        if cell["type"] not in FLOP_TYPES:
            continue
        connections = cell["connections"]
        parameters = cell["parameters"]
        clock_edge = "posedge" if flag(parameters.get("CLK_POLARITY", "1")) else "negedge"
        enable = connections.get("EN", [None])[0]
        enable_high = flag(parameters.get("EN_POLARITY", "1"))
        reset = connections.get("ARST", connections.get("CLR", [None]))[0]
        for bit in connections["Q"]:
            register = design.register_of(bit)
            if register is None:
                unnamed.append(cell_name)
                continue
            flops.append({
                "register": register,
                "bit": bit,
                "clock": (connections["CLK"][0], clock_edge),
                "enable": (enable, enable_high) if enable is not None else None,
                "reset": reset,
            })
    if unnamed:
        raise DutyError(f"{len(unnamed)} flop bits have no register name, first {unnamed[0]}")
    return flops


def enable_label(design, enable, unit, fallback):
    if enable is None:
        return "none"
    bit, high = enable
    name = design.net_name(bit, public_only=True, unit=unit)
    if name is None:
        driver = design.drivers.get(bit)
        source = ""
        if driver and driver[0] == "cell":
            source = design.module["cells"][driver[1]].get("attributes", {}).get("src", "")
        match = re.search(r"([\w.]+\.sv):(\d+)", source)
        name = f"{match.group(1)}:{match.group(2)}" if match else fallback
    elif name.startswith(unit + "."):
        name = name[len(unit) + 1:]
    return name if high else f"!{name}"


# MONITOR

def add_monitor_nets(design, flops):
    netnames = design.module["netnames"]
    clocks = {}
    enables = {}
    for flop in flops:
        clocks.setdefault(flop["clock"], len(clocks))
        if flop["enable"] is not None:
            enables.setdefault(flop["enable"][0], len(enables))
    for (bit, _), number in clocks.items():
        netnames[f"duty_clock_{number}"] = {"hide_name": 0, "bits": [bit], "attributes": {"keep": KEEP}}
    for bit, number in enables.items():
        netnames[f"duty_enable_{number}"] = {"hide_name": 0, "bits": [bit], "attributes": {"keep": KEEP}}
    pairs = {}
    for flop in flops:
        if flop["enable"] is not None:
            key = (clocks[flop["clock"]], enables[flop["enable"][0]], flop["enable"][1])
            pairs.setdefault(key, len(pairs))
    values = collections.OrderedDict()
    for flop in flops:
        key = (flop["register"], flop["enable"])
        values.setdefault(key, {"clock": clocks[flop["clock"]], "bits": []})["bits"].append(flop["bit"])
    for number, value in enumerate(values.values()):
        value["number"] = number
        netnames[f"duty_value_{number}"] = {"hide_name": 0, "bits": value["bits"], "attributes": {"keep": KEEP}}
    return {"clocks": clocks, "enables": enables, "pairs": pairs, "values": values}


def monitor_text(monitor, root_ports):
    lines = ["", "  // DUTY COUNTERS"]
    for (_, edge), number in monitor["clocks"].items():
        lines.append(f"  reg [63:0] duty_cycles_{number} = 64'd0;")
        lines.append(f"  always @({edge} duty_clock_{number}) duty_cycles_{number} <= duty_cycles_{number} + 64'd1;")
        lines.append(f"  final $display(\"DUTY clock {number} %0d\", duty_cycles_{number});")
    edges = {number: edge for (_, edge), number in monitor["clocks"].items()}
    for (clock, enable, high), number in monitor["pairs"].items():
        test = f"duty_enable_{enable}" if high else f"!duty_enable_{enable}"
        lines.append(f"  reg [63:0] duty_loads_{number} = 64'd0;")
        lines.append(f"  always @({edges[clock]} duty_clock_{clock}) if ({test}) duty_loads_{number} <= duty_loads_{number} + 64'd1;")
        lines.append(f"  final $display(\"DUTY load {clock} {enable} {int(high)} %0d\", duty_loads_{number});")

    # A change is counted one edge late, against the value sampled at the edge before.
    for value in monitor["values"].values():
        number = value["number"]
        width = len(value["bits"])
        lines.append(f"  reg [{width - 1}:0] duty_last_{number};")
        lines.append(f"  reg [63:0] duty_changes_{number} = 64'd0;")
        lines.append(f"  always @({edges[value['clock']]} duty_clock_{value['clock']}) begin")
        lines.append(f"    duty_last_{number} <= duty_value_{number};")
        lines.append(f"    if (duty_value_{number} != duty_last_{number}) duty_changes_{number} <= duty_changes_{number} + 64'd1;")
        lines.append("  end")
        lines.append(f"  final $display(\"DUTY change {number} %0d\", duty_changes_{number});")
    for port in root_ports:
        lines.append(f"  reg [63:0] duty_root_{port} = 64'd0;")
        lines.append(f"  always @(posedge {port}) duty_root_{port} <= duty_root_{port} + 64'd1;")
        lines.append(f"  final $display(\"DUTY root {port} %0d\", duty_root_{port});")
    return "\n".join(lines) + "\n"


def inject_monitor(netlist, monitor, top, root_ports):
    header = re.search(rf"^module {re.escape(top)}\s*\(", netlist, re.M)
    if header is None:
        raise DutyError(f"module {top} not found in the written netlist")
    end = netlist.index("\nendmodule", header.end())
    return netlist[:end] + monitor_text(monitor, root_ports) + netlist[end:]


# TABLES

def percent(numerator, denominator):
    return 100.0 * numerator / denominator if denominator else 0.0


def build_banks(design, flops, monitor, counts):
    banks = []
    grouped = collections.OrderedDict()
    for flop in flops:
        grouped.setdefault(flop["register"], []).append(flop)
    for register, bits in grouped.items():
        unit = register.split(".")[0] if "." in register else "top"
        clock_keys = {flop["clock"] for flop in bits}
        if len(clock_keys) > 1:
            raise DutyError(f"{register} has bits on {len(clock_keys)} clocks")
        clock_key = bits[0]["clock"]
        clock_number = monitor["clocks"][clock_key]
        root, gates = design.trace(clock_key[0])
        resets = sorted({design.trace(flop["reset"])[0] for flop in bits if flop["reset"] is not None})
        local_cycles = counts["clock"].get(clock_number)
        root_cycles = counts["root"].get(root)
        if local_cycles is None or root_cycles is None:
            raise DutyError(f"no cycle count for {register} (clock {root})")

        # Bits with different enables (the words of an array) are averaged by width.
        enable_keys = collections.Counter(flop["enable"] for flop in bits)
        load_sum = 0
        for enable, width in enable_keys.items():
            if enable is None:
                load_sum += width * local_cycles
                continue
            loads = counts["load"].get((clock_number, monitor["enables"][enable[0]], enable[1]))
            if loads is None:
                raise DutyError(f"no load count for {register}")
            load_sum += width * loads
        change_sum = 0
        for enable, width in enable_keys.items():
            changes = counts["change"].get(monitor["values"][(register, enable)]["number"])
            if changes is None:
                raise DutyError(f"no change count for {register}")
            change_sum += width * changes
        width = len(bits)
        loads = load_sum / width
        changes = change_sum / width
        if len(enable_keys) == 1:
            enable_text = enable_label(design, next(iter(enable_keys)), unit, design.sources.get(register, "?"))
        elif design.words.get(register, 1) > 1:
            enable_text = f"per word ({design.words[register]})"
        else:
            enable_text = f"{len(enable_keys)} enables"

        duty = loads / root_cycles if root_cycles else 0.0
        open_duty = loads / local_cycles if local_cycles else 0.0
        gate_duty = local_cycles / root_cycles if root_cycles else 0.0
        banks.append({
            "unit": unit,
            "bank": register,
            "width": width,
            "clock": root,
            "gate": ",".join(gates) if gates else "none",
            "reset": ",".join(resets) if resets else "none",
            "enable": enable_text,
            "enables": len([key for key in enable_keys if key is not None]),
            "cycles": root_cycles,
            "open_cycles": local_cycles,
            "loads": loads,
            "duty": duty,
            "changes": changes,
            "change": changes / root_cycles if root_cycles else 0.0,
            "gate_duty": gate_duty,
            "open_duty": open_duty,
            "idle": width * (1.0 - duty),
            "clocked_idle": width * gate_duty * (1.0 - open_duty),
        })
    banks.sort(key=lambda bank: (-bank["idle"], bank["bank"]))
    return banks


def unit_summary(banks):
    units = collections.OrderedDict()
    for bank in sorted(banks, key=lambda b: b["unit"]):
        unit = units.setdefault(bank["unit"], {"flops": 0, "gated": 0, "below_10": 0, "below_1": 0, "idle": 0.0, "clocked_idle": 0.0})
        unit["flops"] += bank["width"]
        unit["gated"] += bank["width"] if bank["gate"] != "none" else 0
        unit["below_10"] += bank["width"] if bank["duty"] < 0.10 else 0
        unit["below_1"] += bank["width"] if bank["duty"] < 0.01 else 0
        unit["idle"] += bank["idle"]
        unit["clocked_idle"] += bank["clocked_idle"]
    return units


COLUMNS = [
    ("unit", "unit"), ("bank", "bank"), ("width", "width"), ("clock", "clock"), ("gate", "existing gate"),
    ("enable", "enable"), ("cycles", "cycles"), ("open_cycles", "gate open cycles"), ("loads", "load cycles"),
    ("gate_duty", "gate duty %"), ("open_duty", "duty while open %"), ("duty", "duty %"),
    ("change", "change %"), ("idle", "idle flops"), ("share", "idle share %"), ("clocked_idle", "clocked idle flops"),
    ("reset", "reset"),
]


def cell_text(bank, key, total_flops):
    gated = bank["gate"] != "none"
    if key == "share":
        return f"{percent(bank['idle'], total_flops):.2f}"
    if key in ("duty", "gate_duty", "open_duty", "change"):
        if key in ("gate_duty", "open_duty") and not gated:
            return "-"
        return f"{100.0 * bank[key]:.2f}"
    if key == "open_cycles":
        return str(bank[key]) if gated else "-"
    if key == "loads":
        return f"{bank[key]:.0f}"
    if key in ("idle", "clocked_idle"):
        return f"{bank[key]:.1f}"
    return str(bank[key])


def write_tables(output, banks, units, top_rows):
    total_flops = sum(bank["width"] for bank in banks)
    with open(os.path.join(output, "duty.tsv"), "w") as stream:
        stream.write("\t".join(title for _, title in COLUMNS) + "\n")
        for bank in banks:
            stream.write("\t".join(cell_text(bank, key, total_flops) for key, _ in COLUMNS) + "\n")
    with open(os.path.join(output, "duty_units.tsv"), "w") as stream:
        stream.write("unit\tflops\tbehind existing gates\tduty below 10%\tduty below 1%\tidle flops\tclocked idle flops\n")
        for name, unit in units.items():
            stream.write(f"{name}\t{unit['flops']}\t{unit['gated']}\t{unit['below_10']}\t{unit['below_1']}\t{unit['idle']:.1f}\t{unit['clocked_idle']:.1f}\n")

    def plain(rows, headers):
        widths = [max(len(str(row[i])) for row in rows + [headers]) for i in range(len(headers))]
        text = ["  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip()]
        text.append("  ".join("-" * w for w in widths))
        text.extend("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows)
        return "\n".join(text) + "\n"

    def grid(rows, headers):
        widths = [max(len(str(row[i])) for row in rows + [headers]) for i in range(len(headers))]
        rule = "  ".join("=" * w for w in widths)
        text = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
        text.extend("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows)
        text.append(rule)
        return "\n".join(text) + "\n"

    bank_headers = [title for _, title in COLUMNS]
    bank_rows = [[cell_text(bank, key, total_flops) for key, _ in COLUMNS] for bank in banks]
    unit_headers = ["unit", "flops", "behind gates", "duty < 10%", "duty < 1%", "idle flops", "clocked idle flops"]
    unit_rows = [[name, u["flops"], u["gated"], u["below_10"], u["below_1"], f"{u['idle']:.1f}", f"{u['clocked_idle']:.1f}"]
                 for name, u in units.items()]
    unit_rows.append(["total", total_flops] + [sum(u[key] for u in units.values()) for key in ("gated", "below_10", "below_1")]
                     + [f"{sum(u[key] for u in units.values()):.1f}" for key in ("idle", "clocked_idle")])
    with open(os.path.join(output, "duty.txt"), "w") as stream:
        stream.write(plain(bank_rows, bank_headers))
        stream.write("\n")
        stream.write(plain(unit_rows, unit_headers))

    # The reStructuredText table leaves out the unit, reset and cycle columns to stay readable.
    short = ["bank", "width", "clock", "gate", "enable", "loads", "gate_duty", "open_duty", "duty", "change", "idle", "share", "clocked_idle"]
    titles = dict(COLUMNS)
    with open(os.path.join(output, "duty_tables.rst"), "w") as stream:
        rows = [[cell_text(bank, key, total_flops).replace("*", "\\*") for key in short] for bank in banks[:top_rows]]
        stream.write(grid(rows, [titles[key] for key in short]))
        stream.write("\n")
        stream.write(grid(unit_rows, unit_headers))


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Enable duty of every register bank on the workload run.")
    parser.add_argument("output", help="build folder for netlists, logs and tables")
    parser.add_argument("--repo", default=os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..")))
    parser.add_argument("--commit", default=None, help="take design.json, RTL, bench and cases from this commit")
    parser.add_argument("--plusargs", default=None, help="bench plusargs, design.json's first run by default")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the bench run")
    parser.add_argument("--rows", type=int, default=40, help="banks in the reStructuredText table")
    arguments = parser.parse_args()

    started = time.time()
    repo = os.path.abspath(arguments.repo)
    output = os.path.abspath(arguments.output)
    os.makedirs(output, exist_ok=True)
    for name in ("duty.tsv", "duty.txt", "duty_units.tsv", "duty_tables.rst", "banks.json"):
        if os.path.exists(os.path.join(output, name)):
            os.remove(os.path.join(output, name))

    # A commit is exported into the build folder, so that edits in the working tree cannot
    # reach the run.
    commit = None
    if arguments.commit:
        try:
            commit = subprocess.run(["git", "-C", repo, "rev-parse", "--verify", f"{arguments.commit}^{{commit}}"],
                                    check=True, capture_output=True, text=True).stdout.strip()
        except subprocess.CalledProcessError:
            raise DutyError(f"{arguments.commit} is not a commit of {repo}")
        source = os.path.join(output, "source")
        subprocess.run(["rm", "-rf", source], check=True)
        os.makedirs(source)
        exported = json.loads(subprocess.run(["git", "-C", repo, "show", f"{commit}:design.json"],
                                             check=True, capture_output=True, text=True).stdout)
        paths = ["design.json"] + exported["files"] + exported["bench"]["files"] + exported["bench"].get("data", [])
        archive = subprocess.run(["git", "-C", repo, "archive", commit, "--"] + paths, capture_output=True)
        if archive.returncode != 0:
            raise DutyError(f"git archive of {commit} failed: {archive.stderr.decode().strip()}")
        subprocess.run(["tar", "-x", "-C", source], input=archive.stdout, check=True)
        repo = source

    with open(os.path.join(repo, "design.json")) as stream:
        config = json.load(stream)
    top = config["top"]
    rtl_files = [os.path.join(repo, path) for path in config["files"]]
    bench_files = [os.path.join(repo, path) for path in config["bench"]["files"]]
    for path in rtl_files + bench_files:
        if not os.path.exists(path):
            raise DutyError(f"{path} from design.json is missing")
    plusargs = arguments.plusargs if arguments.plusargs is not None else config["bench"]["plusargs"][0]
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise DutyError("PDK_ROOT is not set")

    # READ AND MAP ENABLES
    with open(os.path.join(output, "cell_stubs.v"), "w") as stream:
        stream.write(cell_stubs(rtl_files, config.get("macros", []), pdk_root))
    with open(os.path.join(output, "sources.f"), "w") as stream:
        stream.write("\n".join(rtl_files) + "\n")

    # Assertions are left out, because their $past flops are not hardware. Sync resets stay in
    # the D logic (-nosdff), so that opt_dff folds them into the enable as loads. The register
    # names are taken before opt_dff, which slices the cells and drops the names.
    analysis = [
        f"read_slang --ignore-assertions cell_stubs.v -F sources.f --top {top}",
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "write_json registers.json",
        "opt -nosdff -nodffe",
        "opt_dff -nosdff",
        "opt_clean",
        "stat",
        "write_json analysis.json",
    ]
    with open(os.path.join(output, "analysis.ys"), "w") as stream:
        stream.write("\n".join(analysis) + "\n")
    run(["yosys", "-q", "-l", "analysis.log", "-s", "analysis.ys"], os.path.join(output, "analysis.out"), output, 600)

    with open(os.path.join(output, "registers.json")) as stream:
        registers, sources, words = register_table(json.load(stream), top)
    with open(os.path.join(output, "analysis.json")) as stream:
        data = json.load(stream)
    if top not in data["modules"]:
        raise DutyError(f"top {top} is not in the yosys output")
    design = Design(data["modules"][top], registers, sources, words,
                    wrapper_cell(rtl_files, GATE_MODULE, "clock"),
                    wrapper_cell(rtl_files, MUX_MODULE, "functional_clock"))
    flops = design_flops(design)
    monitor = add_monitor_nets(design, flops)

    # Root clocks are counted at the ports of the top.
    roots = sorted({design.trace(bit)[0] for bit, _ in monitor["clocks"]})
    for root in roots:
        if root not in design.ports:
            raise DutyError(f"a clock traces to {root}, which is not a port of {top}")

    with open(os.path.join(output, "annotated.json"), "w") as stream:
        json.dump(data, stream)
    run(["yosys", "-q", "-l", "netlist.log", "-p", "read_json annotated.json; bwmuxmap; demuxmap; write_verilog -noattr netlist.v"],
        os.path.join(output, "netlist.out"), output, 600)
    with open(os.path.join(output, "netlist.v")) as stream:
        netlist = stream.read()
    values = {key: value["number"] for key, value in monitor["values"].items()}
    for kind, table in (("clock", monitor["clocks"]), ("enable", monitor["enables"]), ("value", values)):
        for number in table.values():
            if not re.search(rf"\bduty_{kind}_{number}\b", netlist):
                raise DutyError(f"duty_{kind}_{number} did not survive write_verilog")
    with open(os.path.join(output, "netlist_duty.v"), "w") as stream:
        stream.write("`timescale 1ns/1ps\n")
        stream.write(inject_monitor(netlist, monitor, top, roots))

    # BENCH ON THE NETLIST
    cells = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    sram = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    models = [os.path.join(cells, "sg13g2_stdcell.v"), os.path.join(cells, "sg13g2_udp.v"),
              os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models += [os.path.join(sram, f"{macro}.v") for macro in config.get("macros", [])]
    build = os.path.join(output, "verilator")
    run(["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", config["bench"]["top"], "--Mdir", build, "-o", "bench"]
        + models + [os.path.join(output, "netlist_duty.v")] + bench_files,
        os.path.join(output, "build.log"), output, 1800)
    bench_log = os.path.join(output, "bench.log")
    try:
        run([os.path.join(build, "bench")] + plusargs.split(), bench_log, repo, arguments.timeout)
    except DutyError as error:
        raise DutyError(f"bench run failed: {error}")
    with open(bench_log) as stream:
        log = stream.read()
    if "BENCH PASS" not in log.splitlines() or re.search(r"BENCH FAIL|BENCH ERROR|%Error", log):
        raise DutyError(f"bench did not pass on the netlist, see {bench_log}")

    # COUNTS
    counts = {"clock": {}, "load": {}, "root": {}, "change": {}}
    for line in log.splitlines():
        if not line.startswith("DUTY "):
            continue
        fields = line.split()
        if fields[1] == "clock" and len(fields) == 4:
            counts["clock"][int(fields[2])] = int(fields[3])
        elif fields[1] == "load" and len(fields) == 6:
            counts["load"][(int(fields[2]), int(fields[3]), bool(int(fields[4])))] = int(fields[5])
        elif fields[1] == "change" and len(fields) == 4:
            counts["change"][int(fields[2])] = int(fields[3])
        elif fields[1] == "root" and len(fields) == 4:
            counts["root"][fields[2]] = int(fields[3])
        else:
            raise DutyError(f"unparsed line {line}")
    expected = len(monitor["clocks"]) + len(monitor["pairs"]) + len(monitor["values"]) + len(roots)
    found = sum(len(table) for table in counts.values())
    if found != expected:
        raise DutyError(f"the bench run printed {found} of {expected} duty counts")

    banks = build_banks(design, flops, monitor, counts)
    units = unit_summary(banks)
    write_tables(output, banks, units, arguments.rows)
    with open(os.path.join(output, "banks.json"), "w") as stream:
        json.dump({"commit": commit, "plusargs": plusargs, "roots": counts["root"], "banks": banks}, stream, indent=1)

    total = sum(bank["width"] for bank in banks)
    print(f"{len(banks)} banks, {total} flops, bench passed with {plusargs} on {commit or 'the working tree'}")
    for root, cycles in sorted(counts["root"].items()):
        print(f"{root}: {cycles} cycles")
    print(f"tables in {output} after {time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except DutyError as error:
        print(f"enable_duty: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
