#!/usr/bin/env python3
# Pin agreement of the hand-off views

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

TOP = "odc"
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
EDGES = ("north", "south", "west", "east")
SUPPLY_LAYER = "M9"
RENAMED_PIN = "ring_out_valid"

DIRECTIONS = {
    "input": "input", "output": "output", "inout": "inout",
    "i": "input", "o": "output", "b": "inout",
}


def view_names():
    names = ["odc.gds", "odc.lef", "odc.v", "odc_pins.txt"]
    names += [f"odc_{mode}.sdc" for mode in MODES]
    names += [f"odc_{corner}.lib" for corner in CORNERS]
    names += [f"odc_{corner}.spef" for corner in CORNERS]
    return names


class ViewError(Exception):
    pass


def expand(name):
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    bus, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{bus}[{bit}]" for bit in range(first, last + step, step)]


def read_pin_order(path):
    edges = {edge: [] for edge in EDGES}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] not in edges:
            raise ViewError(f"{path}:{number}: cannot read '{line}'")
        edges[fields[0]] += expand(fields[1])
    return edges


def read_netlist(path):
    text = path.read_text()
    match = re.search(rf"^module\s+{TOP}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ViewError(f"{path}: no module {TOP}")
    ports = {}
    declarations = re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                               match.group(2), re.M)
    for declaration in declarations:
        direction, msb, lsb, names = declaration.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if msb is None:
                ports[name] = direction
                continue
            for bit in expand(f"{name}[{msb}:{lsb}]"):
                ports[bit] = direction
    listed = {name.strip().lstrip("\\") for name in match.group(1).split(",")}
    buses = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if listed != buses:
        raise ViewError(f"{path}: the port list and the declarations of {TOP} differ: "
                        f"{sorted(listed ^ buses)[:5]}")
    return ports


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    block = None
    layer = None
    in_macro = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == TOP
            continue
        if not in_macro:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "rects": []})
            block = "pin"
        elif words[0] == "OBS":
            block = "obs"
        elif words[0] == "END" and len(words) > 1 and words[1] == TOP:
            in_macro = False
        elif words[0] == "END" and block == "pin" and len(words) > 1:
            block = None
        elif words[0] == "END" and block == "obs":
            block = None
        elif words[0] == "DIRECTION" and block == "pin":
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and block == "pin":
            pin["use"] = words[1].upper()
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                rect = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise ViewError(f"{path}:{number}: cannot read '{line.strip()}'")
            if block == "pin":
                pin["rects"].append((layer, rect))
            elif block == "obs":
                obstructions.setdefault(layer, []).append(rect)
    if size is None:
        raise ViewError(f"{path}: no macro {TOP} with a size")
    return size, pins, obstructions


def lef_edge(name, rects, size):
    width, height = size
    edges = set()
    for _, (x0, y0, x1, y1) in rects:
        if abs(y1 - height) < 1e-6:
            edges.add(("north", (x0 + x1) / 2))
        if abs(y0) < 1e-6:
            edges.add(("south", (x0 + x1) / 2))
        if abs(x0) < 1e-6:
            edges.add(("west", (y0 + y1) / 2))
        if abs(x1 - width) < 1e-6:
            edges.add(("east", (y0 + y1) / 2))
    if len({edge for edge, _ in edges}) != 1:
        raise ViewError(f"LEF pin {name} touches {len(edges)} edges")
    return edges.pop()


def read_liberty(path):
    pins = {}
    supplies = set()
    clocks = set()
    arcs = 0
    groups = []
    cell_found = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        opens = line.count("{")
        if header:
            kind, name = header.groups()
            if kind == "cell" and name == TOP:
                cell_found = True
            if kind == "pin" and groups and groups[-1][0] == "bus" and not name.startswith(groups[-1][1] + "["):
                name = f"{groups[-1][1]}[{name}]"
            if kind == "pin" and ("cell", TOP) in groups:
                pins[name] = None
            elif kind == "pg_pin":
                supplies.add(name)
            elif kind == "timing":
                arcs += 1
            groups.append((kind, name))
            opens -= 1
        else:
            attribute = re.match(r"\s*(direction|clock)\s*:\s*(\w+)\s*;", line)
            if attribute and groups and groups[-1][0] == "pin" and groups[-1][1] in pins:
                if attribute.group(1) == "direction":
                    pins[groups[-1][1]] = attribute.group(2)
                elif attribute.group(2) == "true":
                    clocks.add(groups[-1][1])
        groups += [("", "")] * opens
        for _ in range(line.count("}")):
            if not groups:
                raise ViewError(f"{path}:{number}: unbalanced braces")
            groups.pop()
    if not cell_found:
        raise ViewError(f"{path}: no cell {TOP}")
    if groups:
        raise ViewError(f"{path}: unbalanced braces at the end")
    if not arcs:
        raise ViewError(f"{path}: no timing arcs")
    return pins, supplies, clocks


def read_spef(path):
    names = {}
    ports = {}
    section = None
    design = None
    with path.open() as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] in ("*D_NET", "*R_NET", "*POWER_NETS", "*GROUND_NETS", "*DEFINE"):
                break
            elif section == "*NAME_MAP":
                names[words[0]] = words[1]
            elif section == "*PORTS":
                name = names.get(words[0], words[0]).replace("\\", "")
                ports[name] = DIRECTIONS.get(words[1].lower(), words[1])
    if design != TOP:
        raise ViewError(f"{path}: design is {design}, not {TOP}")
    if not ports:
        raise ViewError(f"{path}: no ports")
    return ports


def read_sdc(path):
    text = path.read_text()
    clocks = set(re.findall(r"create_clock\b[^\n]*get_ports\s+\{?([^\s}\]]+)", text))
    if not clocks:
        raise ViewError(f"{path}: no clock")
    ports = set()
    for match in re.finditer(r"get_ports\s+(\{[^}]*\}|[^\s\]]+)", text):
        ports.update(match.group(1).strip("{}").split())
    return clocks, ports


def read_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    if top is None or top.name != TOP:
        raise ViewError(f"{path}: top cell is not {TOP}")
    box = top.bbox()
    size = (box.width() * layout.dbu, box.height() * layout.dbu)
    labels = {}
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            position = shape.text.trans.disp
            labels[shape.text.string] = ((position.x - box.left) * layout.dbu, (position.y - box.bottom) * layout.dbu)
    return size, labels


def gds_edge(position, size):
    x, y = position
    distances = {"north": size[1] - y, "south": y, "west": x, "east": size[0] - x}
    edge = min(distances, key=distances.get)
    return (edge, x if edge in ("north", "south") else y) if distances[edge] < 0.5 else (None, None)


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def compare(problems, what, reference, names):
    missing = sorted(set(reference) - set(names))
    extra = sorted(set(names) - set(reference))
    if missing:
        problems.append(f"{what} lacks {count(len(missing), 'port')} of the netlist: {' '.join(missing[:5])}")
    if extra:
        problems.append(f"{what} has {count(len(extra), 'pin')} that the netlist lacks: {' '.join(extra[:5])}")


def compare_directions(problems, what, reference, directions):
    wrong = sorted(name for name in set(reference) & set(directions) if directions[name] != reference[name])
    if wrong:
        problems.append(f"{what} gives {count(len(wrong), 'pin')} another direction than the netlist: {' '.join(wrong[:5])}")


def compare_order(problems, what, order, placed):
    for edge in EDGES:
        along = [name for _, name in sorted(placed.get(edge, []))]
        if along != order[edge]:
            first = next((index for index, pair in enumerate(zip(along, order[edge])) if pair[0] != pair[1]),
                         min(len(along), len(order[edge])))
            problems.append(f"{what}: the {edge} edge differs from the pin order from position {first} "
                            f"({' '.join(along[first:first + 2])} against {' '.join(order[edge][first:first + 2])})")


def check(folder, source):
    problems = []
    for name in view_names():
        path = folder / name
        if not path.is_file():
            problems.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            problems.append(f"{name} is empty")
    if problems:
        return problems

    print(f"check_views: netlist, pin order and LEF of {folder}", flush=True)
    netlist = read_netlist(folder / "odc.v")
    order = read_pin_order(folder / "odc_pins.txt")
    ordered = [name for edge in EDGES for name in order[edge]]
    if len(ordered) != len(set(ordered)):
        problems.append("odc_pins.txt lists a pin twice")
    compare(problems, "odc_pins.txt", netlist, ordered)
    if order != read_pin_order(source):
        problems.append(f"odc_pins.txt differs from {source}")

    size, pins, obstructions = read_lef(folder / "odc.lef")
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    compare(problems, "odc.lef", netlist, signals)
    compare_directions(problems, "odc.lef", netlist, {name: pin["direction"] for name, pin in signals.items()})
    placed = {}
    for name, pin in signals.items():
        try:
            edge, along = lef_edge(name, pin["rects"], size)
        except ViewError as error:
            problems.append(f"odc.lef: {error}")
            continue
        placed.setdefault(edge, []).append((along, name))
    compare_order(problems, "odc.lef", order, placed)
    if {pin["use"] for pin in supplies.values()} != {"POWER", "GROUND"}:
        problems.append("odc.lef lacks a power or a ground pin")
    for name, pin in supplies.items():
        layers = {layer for layer, _ in pin["rects"]}
        if layers != {SUPPLY_LAYER}:
            problems.append(f"odc.lef: supply pin {name} is on {' '.join(sorted(layers))}, not on {SUPPLY_LAYER} alone")
        for layer, (x0, y0, x1, y1) in pin["rects"]:
            for ox0, oy0, ox1, oy1 in obstructions.get(layer, []):
                if x0 < ox1 and ox0 < x1 and y0 < oy1 and oy0 < y1:
                    problems.append(f"odc.lef: an obstruction on {layer} covers supply pin {name}")
                    break
    if not obstructions:
        problems.append("odc.lef has no obstructions")

    corner_clocks = {}
    for corner in CORNERS:
        print(f"check_views: {corner} corner, Liberty and SPEF", flush=True)
        lib_pins, lib_supplies, lib_clocks = read_liberty(folder / f"odc_{corner}.lib")
        compare(problems, f"odc_{corner}.lib", netlist, lib_pins)
        compare_directions(problems, f"odc_{corner}.lib", netlist, lib_pins)
        if lib_supplies != set(supplies):
            problems.append(f"odc_{corner}.lib has supply pins {sorted(lib_supplies)}, the LEF {sorted(supplies)}")
        spef_ports = read_spef(folder / f"odc_{corner}.spef")
        compare(problems, f"odc_{corner}.spef", netlist, spef_ports)
        compare_directions(problems, f"odc_{corner}.spef", netlist, spef_ports)
        corner_clocks[corner] = lib_clocks

    for mode in MODES:
        clocks, ports = read_sdc(folder / f"odc_{mode}.sdc")
        unknown = sorted(ports - set(netlist))
        if unknown:
            problems.append(f"odc_{mode}.sdc names {count(len(unknown), 'port')} that the netlist lacks: {' '.join(unknown[:5])}")
        for corner, lib_clocks in corner_clocks.items():
            if clocks != lib_clocks:
                problems.append(f"odc_{mode}.sdc clocks {' '.join(sorted(clocks))}, "
                                f"odc_{corner}.lib marks {' '.join(sorted(lib_clocks))} as clocks")

    print(f"check_views: GDS labels of {folder}", flush=True)
    gds_size, labels = read_gds(folder / "odc.gds")
    if any(abs(a - b) > 1e-3 for a, b in zip(gds_size, size)):
        problems.append(f"odc.gds is {gds_size[0]:.3f} x {gds_size[1]:.3f} um, the LEF {size[0]:.3f} x {size[1]:.3f} um")
    compare(problems, "odc.gds", list(netlist) + list(supplies), labels)
    gds_placed = {}
    for name in netlist:
        if name in labels:
            edge, along = gds_edge(labels[name], gds_size)
            if edge is None:
                problems.append(f"odc.gds: label {name} is on no edge")
            else:
                gds_placed.setdefault(edge, []).append((along, name))
    compare_order(problems, "odc.gds", order, gds_placed)
    return problems


def run_check(folder, source):
    try:
        problems = check(folder, source)
    except (ViewError, OSError, UnicodeDecodeError) as error:
        problems = [str(error)]
    for problem in problems:
        print(f"check_views: {problem}")
    if problems:
        print(f"check_views: FAIL, {count(len(problems), 'problem')} in {folder}")
        return 1
    print(f"check_views: PASS, {folder} agrees on every pin")
    return 0


def rename_test(folder, source, scratch):
    # Copy each view in turn with one pin renamed, the rest linked, and require a failure
    cases = [(name, "rename") for name in ("odc.lef", "odc.v", "odc_fast.lib", "odc_pins.txt", "odc.gds")]
    cases.append(("odc_shift.sdc", "empty"))
    pattern = re.compile(rb"(?<![\w\[\\])" + RENAMED_PIN.encode() + rb"(?![\w\[])")
    failed = 0
    for name, change in cases:
        case = scratch / f"{change}_{name.replace('.', '_')}"
        shutil.rmtree(case, ignore_errors=True)
        case.mkdir(parents=True)
        for view in view_names():
            if view != name:
                (case / view).symlink_to((folder / view).resolve())
        if change == "empty":
            (case / name).write_bytes(b"")
        elif name.endswith(".gds"):
            import klayout.db as db
            layout = db.Layout()
            layout.read(str(folder / name))
            top = layout.top_cell()
            for index in layout.layer_indexes():
                for shape in top.shapes(index).each(db.Shapes.STexts):
                    if shape.text.string == RENAMED_PIN:
                        text = shape.text
                        text.string = RENAMED_PIN + "_renamed"
                        shape.text = text
            layout.write(str(case / name))
        else:
            text, count = pattern.subn(RENAMED_PIN.encode() + b"_renamed", (folder / name).read_bytes())
            if not count:
                print(f"check_views: {name} has no pin {RENAMED_PIN} to rename")
                failed += 1
                continue
            (case / name).write_bytes(text)
        result = subprocess.run([sys.executable, __file__, "--source", str(source), str(case)],
                                capture_output=True, text=True)
        seen = RENAMED_PIN in result.stdout if change == "rename" else f"{name} is empty" in result.stdout
        if result.returncode == 1 and seen:
            print(f"check_views: {change} {name}: the check failed as it must")
        else:
            print(f"check_views: {change} {name}: the check did not fail on it (status {result.returncode})")
            print(result.stdout + result.stderr)
            failed += 1
    if failed:
        print(f"check_views: FAIL, the check missed {count(failed, 'bad view')}")
        return 1
    print(f"check_views: PASS, the check failed on each of {len(cases)} bad views")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views agree on every pin.")
    parser.add_argument("folders", nargs="+", type=Path, help="hand-off folders, one for each revision")
    parser.add_argument("--source", type=Path, required=True, help="the pin order that the layout follows")
    parser.add_argument("--rename-test", type=Path, metavar="SCRATCH",
                        help="also check copies of the first folder with one pin renamed, in this folder")
    arguments = parser.parse_args()
    status = 0
    for folder in arguments.folders:
        status |= run_check(folder, arguments.source)
    if arguments.rename_test:
        status |= rename_test(arguments.folders[0], arguments.source, arguments.rename_test)
    return status


if __name__ == "__main__":
    sys.exit(main())
