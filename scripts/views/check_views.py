import argparse
import re
import sys
from pathlib import Path

DESIGN = "palermo_peq"
CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
MODES = ("func", "shift")
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
NOTCH_WIDTH_SHARE = 0.35
NOTCH_HEIGHT_SHARE = 0.45
SHARE_TOLERANCE = 0.005
# GDS layer and text datatype of each pin layer in the kit's layer map
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
              "TopMetal1": 126, "TopMetal2": 134}
TEXT_DATATYPE = 25
# Both sides are timed without derates, as write_timing_model writes its
# arcs. Input setup then agrees to the picosecond. The model's output tables
# start at the port buffer and leave out its wire to the pin. Since the flow
# puts each port buffer beside its pin (flow/port_place.tcl, within 40 um in
# run full-9), that wire is short and the models read clock-to-output at
# most 0.019 ns faster than the database (full-9). Before that, the wire
# cost up to 0.73 ns (scan_out[2], full-8), which this bound now fails.
SETUP_TOLERANCE_NS = 0.02
OUTPUT_SLOWER_NS = 0.02
OUTPUT_FASTER_NS = 0.05


class ViewError(Exception):
    pass


def read_text(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise ViewError(f"{path} is missing or empty")
    return path.read_text()


# LEF
def parse_lef(path):
    text = read_text(path)
    statements = [s.strip() for s in re.split(r";|\n", text)]
    lef = {"pins": {}, "obs": {}, "size": None}
    pin = None
    layer = None
    section = None
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        key = words[0]
        if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLASS", "ORIGIN", "FOREIGN"):
            continue
        if key == "MACRO":
            if words[1] != DESIGN:
                raise ViewError(f"{path}: macro {words[1]}, not {DESIGN}")
        elif key == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": None, "rects": []}
            lef["pins"][words[1]] = pin
            section = "pin"
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "PORT":
            layer = None
        elif key == "OBS":
            section = "obs"
            layer = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            if layer is None or len(words) != 5:
                raise ViewError(f"{path}: cannot read '{statement}'")
            rect = tuple(float(w) for w in words[1:])
            if section == "pin":
                pin["rects"].append((layer, rect))
            elif section == "obs":
                lef["obs"].setdefault(layer, []).append(rect)
            else:
                raise ViewError(f"{path}: RECT outside a pin or OBS")
        elif key == "END":
            if len(words) == 1 and section == "obs" and layer is not None:
                section = None
            elif len(words) == 2 and pin is not None and words[1] in lef["pins"]:
                section = None
                pin = None
        else:
            raise ViewError(f"{path}: cannot read '{statement}'")
    if lef["size"] is None or not lef["pins"] or not lef["obs"]:
        raise ViewError(f"{path}: no SIZE, PIN or OBS section")
    return lef


def area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def union_area(rects):
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    ys = sorted({y for r in rects for y in (r[1], r[3])})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(r[0] <= x0 and x1 <= r[2] and r[1] <= y0 and y1 <= r[3] for r in rects):
                total += (x1 - x0) * (y1 - y0)
    return total


def footprint_notch(lef, failures):
    width, height = lef["size"]
    legs = lef["obs"].get("OVERLAP", [])
    if not legs:
        raise ViewError("LEF: no OVERLAP footprint")
    xs = sorted({0.0, width} | {x for r in legs for x in (r[0], r[2])})
    ys = sorted({0.0, height} | {y for r in legs for y in (r[1], r[3])})
    free = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(r[0] <= x0 and x1 <= r[2] and r[1] <= y0 and y1 <= r[3] for r in legs):
                free.append((x0, y0, x1, y1))
    if not free:
        raise ViewError("LEF: the OVERLAP footprint covers the whole box, so it has no notch")
    notch = (min(r[0] for r in free), min(r[1] for r in free), max(r[2] for r in free), max(r[3] for r in free))
    if abs(sum(area(r) for r in free) - area(notch)) > 1e-6 or notch[2] != width or notch[3] != height:
        failures.append(f"LEF: the area left free by the footprint is not one rectangle in the upper-right corner ({notch})")
    width_share = (notch[2] - notch[0]) / width
    height_share = (notch[3] - notch[1]) / height
    if abs(width_share - NOTCH_WIDTH_SHARE) > SHARE_TOLERANCE or abs(height_share - NOTCH_HEIGHT_SHARE) > SHARE_TOLERANCE:
        failures.append(f"LEF: notch takes {width_share:.4f} of the width and {height_share:.4f} of the height")
    if any(r[0] < 0 or r[1] < 0 or r[2] > width or r[3] > height for r in legs):
        failures.append("LEF: an OVERLAP rectangle leaves the box")
    return notch, legs


def check_lef(lef, notch, legs, failures):
    l_area = union_area(legs)
    for layer, rects in lef["obs"].items():
        if layer == "OVERLAP":
            continue
        if layer not in SIGNAL_LAYERS:
            failures.append(f"LEF: obstruction on {layer}")
        for rect in rects:
            if area(intersection(rect, notch)) > 0:
                failures.append(f"LEF: {layer} obstruction {rect} reaches into the notch {notch}")
        if abs(union_area(rects) - l_area) > 1e-3:
            failures.append(f"LEF: the {layer} obstruction does not cover the L")
    for layer in SIGNAL_LAYERS:
        if layer not in lef["obs"]:
            failures.append(f"LEF: no obstruction on {layer}")

    for name, pin in lef["pins"].items():
        if not pin["rects"]:
            failures.append(f"LEF: pin {name} has no shape")
        supply = pin["use"] in ("POWER", "GROUND")
        for layer, rect in pin["rects"]:
            if area(intersection(rect, notch)) > 0:
                failures.append(f"LEF: pin {name} reaches into the notch")
            if layer == "TopMetal2" or (layer == "TopMetal1") != supply:
                failures.append(f"LEF: pin {name} ({pin['use']}) has a shape on {layer}")
        if name.startswith("smp_") or name in ("clk_smp", "rst_smp_n"):
            on_edge = [r for _, r in pin["rects"]
                       if (r[2] == notch[0] and r[3] > notch[1]) or (r[3] == notch[1] and r[2] > notch[0])]
            if not on_edge:
                failures.append(f"LEF: pin {name} is not on a notch edge")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if lef["pins"].get(name, {}).get("use") != use:
            failures.append(f"LEF: no {use} pin {name}")


# GDS
def check_gds(path, lef, notch, failures):
    import klayout.db as kdb

    if not path.is_file():
        raise ViewError(f"{path} is missing")
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.cell(DESIGN)
    if top is None:
        raise ViewError(f"{path}: no cell {DESIGN}")
    dbu = layout.dbu
    box = top.bbox()
    size = (round(box.width() * dbu, 3), round(box.height() * dbu, 3))
    if size != lef["size"]:
        failures.append(f"GDS: cell is {size[0]} by {size[1]} um, LEF SIZE {lef['size']}")

    labels = {}
    layer_names = {number: name for name, number in GDS_LAYERS.items()}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != TEXT_DATATYPE or info.layer not in layer_names:
            continue
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append(
                (layer_names[info.layer], text.x * dbu, text.y * dbu))
    if set(labels) != set(lef["pins"]):
        failures.append(f"GDS labels and LEF pins differ: only in GDS {sorted(set(labels) - set(lef['pins']))}, "
                        f"only in LEF {sorted(set(lef['pins']) - set(labels))}")
    for name, places in labels.items():
        rects = lef["pins"].get(name, {}).get("rects", [])
        for layer, x, y in places:
            if not any(layer == l and r[0] <= x <= r[2] and r[1] <= y <= r[3] for l, r in rects):
                failures.append(f"GDS label {name} on {layer} at ({x:.3f}, {y:.3f}) lies on no LEF shape of that pin")

    inside = kdb.Box(round(notch[0] / dbu) + 1, round(notch[1] / dbu) + 1,
                     round(notch[2] / dbu) - 1, round(notch[3] / dbu) - 1)
    for name, number in GDS_LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        shapes = kdb.RecursiveShapeIterator(layout, top, index, inside, True)
        if not shapes.at_end():
            failures.append(f"GDS: {name} shape in the notch at {shapes.shape().bbox().transformed(shapes.trans())}")


# NETLISTS
def netlist_ports(path):
    text = read_text(path)
    match = re.search(rf"module\s+{DESIGN}\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not match:
        raise ViewError(f"{path}: no module {DESIGN}")
    listed = [p.strip() for p in match.group(1).split(",")]
    ports = set()
    declared = set()
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);",
                                               match.group(2), re.M):
        declared.add(name)
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports.update(f"{name}[{i}]" for i in range(low, high + 1))
        else:
            ports.add(name)
    if declared != set(listed):
        raise ViewError(f"{path}: port list and declarations differ")
    return ports


# LIBERTY
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def parse_liberty(path):
    text = read_text(path)
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}: cannot read at offset {position}: {text[position:position + 40]!r}")
        token = match.group(0)
        position = match.end()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append(token.strip('"') if token.startswith('"') else token)

    def group(index):
        items = []
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            if tokens[index + 1] == ":":
                end = tokens.index(";", index)
                items.append((name, " ".join(tokens[index + 2:end]), None))
                index = end + 1
            elif tokens[index + 1] == "(":
                end = tokens.index(")", index)
                args = [t for t in tokens[index + 2:end] if t != ","]
                index = end + 1
                if index < len(tokens) and tokens[index] == "{":
                    body, index = group(index + 1)
                    items.append((name, args, body))
                    index += 1
                else:
                    items.append((name, args, None))
                    if index < len(tokens) and tokens[index] == ";":
                        index += 1
            else:
                raise ViewError(f"{path}: cannot read the statement at '{name} {tokens[index + 1]}'")
        return items, index

    items, index = group(0)
    if len(items) != 1 or items[0][0] != "library" or index != len(tokens):
        raise ViewError(f"{path}: not one library group")
    return items[0]


def attribute(body, name):
    for key, value, sub in body:
        if key == name and sub is None:
            return value
    return None


def table_value(body, load):
    values = [float(v) for v in attribute_args(body, "values")[0].split(",")]
    index = attribute_args(body, "index_1")
    if index is None:
        if len(values) != 1:
            raise ViewError("table without index has several values")
        return values[0]
    points = [float(v) for v in index[0].split(",")]
    if len(points) != len(values) or not points[0] <= load <= points[-1]:
        raise ViewError(f"load {load} lies outside the table's index {points[0]} to {points[-1]}")
    for (x0, y0), (x1, y1) in zip(zip(points, values), zip(points[1:], values[1:])):
        if x0 <= load <= x1:
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)
    raise ViewError("no table interval")


def attribute_args(body, name):
    for key, value, sub in body:
        if key == name and isinstance(value, list) and sub is None:
            return [v.replace(" ", "") for v in value]
    return None


def liberty_arcs(library, load):
    cells = [sub for key, args, sub in library[2] if key == "cell" and args == [DESIGN]]
    if len(cells) != 1:
        raise ViewError(f"library {library[1]} has no cell {DESIGN}")
    pins = []
    for key, args, body in cells[0]:
        if key == "pin":
            pins.append((args, body))
        elif key == "bus":
            pins.extend((bit_args, bit) for bit_key, bit_args, bit in body if bit_key == "pin")
    arcs = {}
    for args, pin in pins:
        for timing_key, _, timing in pin:
            if timing_key != "timing":
                continue
            kind = attribute(timing, "timing_type")
            if kind in ("setup_rising", "hold_rising"):
                tables = ("rise_constraint", "fall_constraint")
            elif kind == "rising_edge":
                tables = ("cell_rise", "cell_fall")
            else:
                continue
            clock = attribute(timing, "related_pin")
            if clock is None:
                raise ViewError(f"{args[0]}: {kind} arc without related_pin")
            values = [table_value(sub, load) for name, _, sub in timing if name in tables]
            if not values:
                raise ViewError(f"{args[0]}: {kind} arc without tables")
            name = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}[kind]
            arcs[(name, args[0], clock)] = max(values)
    return arcs


def check_liberty(views, failures):
    libraries = {}
    for mode in MODES:
        for corner, (voltage, temperature) in CORNERS.items():
            path = views / f"{DESIGN}_{mode}_{corner}.lib"
            library = parse_liberty(path)
            body = library[2]
            found = (float(attribute(body, "nom_voltage")), float(attribute(body, "nom_temperature")))
            if found != (voltage, temperature):
                failures.append(f"{path.name}: characterized at {found[0]} V and {found[1]} C")
            if corner == "fast" and "estimate" not in (attribute(body, "comment") or "").lower():
                failures.append(f"{path.name}: not marked as an estimate")
            libraries[(mode, corner)] = library
    return libraries


def sdc_load(path):
    loads = re.findall(r"^set_load\s+(\S+)\s+\[all_outputs\]", read_text(path), re.M)
    if len(loads) != 1:
        raise ViewError(f"{path}: no single set_load on all outputs")
    return float(loads[0])


def check_sdc(views, failures):
    for mode in MODES:
        path = views / f"{DESIGN}_{mode}.sdc"
        text = read_text(path)
        for pattern, what in ((r"^\s*source\b", "sources a file"), (r"at_mean_arrival", "calls at_mean_arrival"),
                              (r"\{\*\}|\$[A-Za-z]\w*", "uses a Tcl variable")):
            commands = [line for line in text.splitlines() if not line.startswith("#")]
            if any(re.search(pattern, line) for line in commands):
                failures.append(f"{path.name} {what}")


def interface(port):
    return port.split("_")[0] + "_*"


def summarize_liberty(views, libraries, report):
    for (mode, corner), library in sorted(libraries.items()):
        arcs = liberty_arcs(library, sdc_load(views / f"{DESIGN}_{mode}.sdc"))
        worst = {}
        for (kind, port, clock), value in arcs.items():
            key = (kind, interface(port), clock)
            worst[key] = max(worst.get(key, value), value)
        for (kind, group, clock), value in sorted(worst.items()):
            report.append(f"model {mode:5s} {corner:4s} {kind:6s} {group:8s} {clock:8s} worst {value:7.3f} ns")


def check_timing(views, work, libraries, failures, report):
    for mode in MODES:
        path = work / f"port_timing_{mode}_slow.txt"
        arcs = liberty_arcs(libraries[(mode, "slow")], sdc_load(views / f"{DESIGN}_{mode}.sdc"))
        worst = {}
        lines = read_text(path).splitlines()
        for line in lines:
            words = line.split()
            if len(words) != 4 or words[0] not in ("setup", "output"):
                raise ViewError(f"{path}: cannot read '{line}'")
            kind, port, clock, database = words[0], words[1], words[2], float(words[3])
            if (kind, port, clock) not in arcs:
                failures.append(f"{mode} slow Liberty: no {kind} arc of {port} on {clock}")
                continue
            model = arcs[(kind, port, clock)]
            group = (kind, interface(port), clock)
            difference = model - database
            if group not in worst or abs(difference) > abs(worst[group][0]):
                worst[group] = (difference, port, model, database)
            if kind == "setup":
                outside = abs(difference) > SETUP_TOLERANCE_NS
            else:
                outside = difference > OUTPUT_SLOWER_NS or difference < -OUTPUT_FASTER_NS
            if outside:
                failures.append(f"{mode} slow {kind} {port} on {clock}: Liberty {model:.3f} ns, "
                                f"database {database:.3f} ns")
        if not worst:
            raise ViewError(f"{path}: no port figures")
        for (kind, group, clock), (difference, port, model, database) in sorted(worst.items()):
            report.append(f"check {mode:5s} slow {kind:6s} {group:8s} {clock:8s} worst {port:14s} "
                          f"Liberty {model:7.3f} database {database:7.3f} difference {difference:+.3f} ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    arguments = parser.parse_args()
    views = arguments.views
    work = views / "work"
    failures = []
    report = []
    try:
        lef = parse_lef(views / f"{DESIGN}.lef")
        notch, legs = footprint_notch(lef, failures)
        check_lef(lef, notch, legs, failures)
        check_gds(views / f"{DESIGN}.gds", lef, notch, failures)

        signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        ports = netlist_ports(views / f"{DESIGN}.v")
        if ports != signals:
            failures.append(f"netlist ports and LEF signal pins differ: {sorted(ports ^ signals)}")
        supply_ports = netlist_ports(views / f"{DESIGN}_pg.v")
        if supply_ports != set(lef["pins"]):
            failures.append(f"supply netlist ports and LEF pins differ: {sorted(supply_ports ^ set(lef['pins']))}")
        for corner in CORNERS:
            spef = views / f"{DESIGN}_{corner}.spef"
            if f'*DESIGN "{DESIGN}"' not in read_text(spef)[:2000]:
                failures.append(f"{spef.name}: no *DESIGN {DESIGN} header")

        check_sdc(views, failures)
        libraries = check_liberty(views, failures)
        check_timing(views, work, libraries, failures, report)
        summarize_liberty(views, libraries, report)
    except (ViewError, OSError, ValueError, IndexError, ImportError) as error:
        print(f"FAIL views: {error}")
        return 1

    print(f"notch {notch[2] - notch[0]:.2f} x {notch[3] - notch[1]:.2f} um from ({notch[0]:.2f}, {notch[1]:.2f}), "
          f"{len(lef['pins'])} pins")
    for line in report:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS views: LEF, GDS labels and netlists agree, notch free, slow Liberty setup within {SETUP_TOLERANCE_NS} ns "
          f"and clock-to-output from {-OUTPUT_FASTER_NS} to +{OUTPUT_SLOWER_NS} ns of the database")
    return 0


if __name__ == "__main__":
    sys.exit(main())
