#!/usr/bin/env python3
# Hand-off view check

import argparse
import fnmatch
import glob
import os
import re
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ["func", "shift", "capture", "bist"]

# Die edge of each port group, as the floorplan places the pins
SIDES = [
    ("in_*", "west"), ("out_*", "east"),
    ("ctx_*", "north"), ("vrd_*", "north"),
    ("ring_*", "south"), ("tap_*", "south"), ("scan_*", "south"),
    ("clk", "south"), ("rst_n", "south"),
]

EDGES = {"rising": "rise", "falling": "fall"}

# Largest difference allowed between a model arc and the block's own timing
TOLERANCE_PS = 10.0

failures = []


def fail(message):
    failures.append(message)
    print(f"Views: {message}")


def side_of(port):
    for pattern, side in SIDES:
        if fnmatch.fnmatchcase(port, pattern):
            return side
    return None


# LEF abstract

def read_lef(path):
    """Return the macro's size and each pin's use and rectangles."""
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    in_port = False
    in_obs = False
    in_macro = False
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            key = words[0]
            if key == "MACRO":
                in_macro = True
                macro = words[1]
            elif not in_macro:
                continue
            elif key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif key == "PIN":
                pin = unescape(words[1])
                pins[pin] = {"use": "SIGNAL", "direction": None, "rects": []}
            elif key == "OBS":
                in_obs = True
            elif in_obs:
                if key == "END":
                    in_obs = False
            elif pin is not None:
                if key == "DIRECTION":
                    pins[pin]["direction"] = words[1]
                elif key == "USE":
                    pins[pin]["use"] = words[1]
                elif key == "PORT":
                    in_port = True
                elif key == "LAYER" and in_port:
                    layer = words[1]
                elif key == "RECT" and in_port:
                    try:
                        box = [float(value) for value in words[-4:]]
                    except ValueError:
                        fail(f"{path}:{number}: unparsed rectangle: {line}")
                        continue
                    pins[pin]["rects"].append((layer, box))
                elif key == "END" and in_port:
                    in_port = False
                elif key == "END" and unescape(words[1]) == pin:
                    pin = None
                elif key not in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA"):
                    fail(f"{path}:{number}: unparsed line in pin {pin}: {line}")
            elif key == "END" and len(words) > 1 and words[1] == macro:
                in_macro = False
    if size is None:
        fail(f"{path} gives no macro SIZE")
    return size, origin, pins


def unescape(name):
    return name.replace("\\", "")


def check_lef(path, ports):
    size, origin, pins = read_lef(path)
    if size is None:
        return
    if origin != (0.0, 0.0):
        fail(f"{path} has its ORIGIN at {origin}, and the check reads only an abstract with its origin at 0 0")
        return
    width, height = size
    edges = {"west": 0.0, "east": width, "south": 0.0, "north": height}
    checked = 0
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = side_of(name)
        if side is None:
            fail(f"LEF pin {name} belongs to no port group with an edge")
            continue
        if not pin["rects"]:
            fail(f"LEF pin {name} has no shape")
            continue
        for layer, (x1, y1, x2, y2) in pin["rects"]:
            reach = {"west": min(x1, x2), "east": max(x1, x2), "south": min(y1, y2), "north": max(y1, y2)}[side]
            if abs(reach - edges[side]) > 0.0005:
                fail(f"LEF pin {name} is not on the {side} edge: {layer} at ({x1:g} {y1:g}) ({x2:g} {y2:g})")
        checked += 1
    for name in sorted(set(ports) - set(pins)):
        fail(f"port {name} has no pin in {path}")
    for name in sorted(set(pins) - set(ports)):
        fail(f"LEF pin {name} is no port of the block")
    for name, direction in sorted(ports.items()):
        use = {"power": "POWER", "ground": "GROUND"}.get(direction, "SIGNAL")
        if name in pins and pins[name]["use"] != use and not (use == "SIGNAL" and pins[name]["use"] == "CLOCK"):
            fail(f"LEF pin {name} has USE {pins[name]['use']}, the block's port is {direction}")
    print(f"Views: {checked} LEF pins held to the edges of their port groups, die {width:g} by {height:g} um")


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"{path}: unreadable text at offset {position}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token
    if position != len(text):
        raise ValueError(f"{path}: unreadable text at offset {position}")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    """Read a Liberty file into nested groups; raise on anything unexpected."""
    with open(path) as handle:
        stream = list(tokens(handle.read(), path))
    position = 0

    def expect(token):
        nonlocal position
        if stream[position] != token:
            raise ValueError(f"{path}: expected '{token}', found '{stream[position]}'")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while stream[position] != ")":
            if stream[position] != ",":
                values.append(stream[position].strip('"'))
            position += 1
        expect(")")
        return values

    def statements(group):
        nonlocal position
        while stream[position] != "}":
            name = stream[position]
            position += 1
            if stream[position] == ":":
                position += 1
                value = []
                while stream[position] != ";":
                    value.append(stream[position].strip('"'))
                    position += 1
                expect(";")
                group.attributes[name] = " ".join(value)
            elif stream[position] == "(":
                values = arguments()
                if stream[position] == "{":
                    position += 1
                    child = Group(name, values)
                    statements(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    expect(";")
                    group.attributes[name] = values
            else:
                raise ValueError(f"{path}: unexpected '{stream[position]}' after '{name}'")

    try:
        if stream[position] != "library":
            raise ValueError(f"{path}: no library group")
        position += 1
        library = Group("library", arguments())
        expect("{")
        statements(library)
        expect("}")
    except IndexError:
        raise ValueError(f"{path}: ends inside a group")
    if position != len(stream):
        raise ValueError(f"{path}: text after the library group")
    return library


def numbers(values, path, where):
    try:
        return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]
    except ValueError:
        raise ValueError(f"{path}: unreadable numbers in {where}")


def table_value(table, templates, load, path, where):
    """Value of a load-indexed table at one load, linear between its points."""
    values = numbers(table.attributes.get("values", []), path, where)
    if table.args == ["scalar"]:
        if len(values) != 1:
            raise ValueError(f"{path}: scalar table of {where} holds {len(values)} values")
        return values[0]
    template = templates.get(table.args[0])
    index = table.attributes.get("index_1") or (template and template.attributes.get("index_1"))
    variable = template and template.attributes.get("variable_1")
    if not index or variable != "total_output_net_capacitance":
        raise ValueError(f"{path}: table of {where} is not indexed by output load")
    loads = numbers(index, path, where)
    if len(loads) != len(values) or len(loads) < 2:
        raise ValueError(f"{path}: table of {where} has {len(loads)} loads and {len(values)} values")
    if any(low >= high for low, high in zip(loads, loads[1:])):
        raise ValueError(f"{path}: loads of {where} do not rise")
    # Interpolate between the two points around the load, or extrapolate from
    # the two at the nearer end, as timers do
    k = 0
    while k < len(loads) - 2 and load > loads[k + 1]:
        k += 1
    share = (load - loads[k]) / (loads[k + 1] - loads[k])
    return values[k] + share * (values[k + 1] - values[k])


def read_model(path, load):
    """Return the model's pins and its setup, hold and clock-to-output arcs in ps."""
    library = parse_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        raise ValueError(f"{path}: time unit is {library.attributes.get('time_unit')}, not 1ps")
    if library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        raise ValueError(f"{path}: load unit is {library.attributes.get('capacitive_load_unit')}, not 1 fF")
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.args == ["grossular_tai"]]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells named grossular_tai")
    pins = {}
    for pin in cells[0].children("pin") + [bit for bus in cells[0].children("bus") for bit in bus.children("pin")]:
        pins[pin.args[0]] = pin
    arcs = {}
    for name, pin in pins.items():
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            where = f"pin {name} {kind}"
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            match = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
            clock = timing.attributes.get("related_pin")
            if match:
                check, edge = match.groups()
                for table in timing.groups:
                    rf = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(table.kind)
                    if rf is None:
                        raise ValueError(f"{path}: unknown table {table.kind} in {where}")
                    arcs[(check, name, clock, EDGES[edge], rf)] = table_value(table, templates, load, path, where)
            elif kind in ("rising_edge", "falling_edge"):
                # A timer loads an output pin with the pin's own capacitance,
                # which the model gives as the block's wire to that pin, on
                # top of the load outside: the table is read at their sum
                capacitance = pin.attributes.get("capacitance")
                if capacitance is None:
                    raise ValueError(f"{path}: output pin {name} has no capacitance")
                pin_load = load + numbers([capacitance], path, where)[0]
                for table in timing.groups:
                    rf = {"cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                    if rf is None:
                        if table.kind not in ("rise_transition", "fall_transition"):
                            raise ValueError(f"{path}: unknown table {table.kind} in {where}")
                        continue
                    arcs[("clock_to_output", name, clock, EDGES[kind[:-5]], rf)] = table_value(table, templates, pin_load, path, where)
            else:
                raise ValueError(f"{path}: arc type {kind} of pin {name} is not one the check reads")
    return pins, arcs


# Block timing written by scripts/check_views.tcl

def read_block_timing(path):
    ports = {}
    arcs = {}
    earliest = {}
    header = {}
    complete = False
    with open(path) as dump:
        for number, raw in enumerate(dump, 1):
            words = raw.split()
            if not words:
                continue
            if complete:
                raise ValueError(f"{path}:{number}: text after the end line")
            if words[0] in ("corner", "spef", "load", "database") and len(words) == 2:
                header[words[0]] = words[1]
            elif words[0] == "part" and len(words) == 3:
                header["part"] = (int(words[1]), int(words[2]))
            elif words[0] == "port" and len(words) == 3:
                ports[words[1]] = words[2]
            elif words[0] in ("setup", "hold", "clock_to_output") and len(words) == 6:
                arcs[(words[0], words[1], words[2], words[3], words[4])] = float(words[5])
            elif words[0] == "earliest_output" and len(words) == 6:
                earliest[(words[1], words[2], words[3], words[4])] = float(words[5])
            elif words == ["end"]:
                complete = True
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {raw.strip()}")
    if not complete:
        raise ValueError(f"{path} has no end line, so the timing session did not finish")
    for key in ("corner", "spef", "load", "database", "part"):
        if key not in header:
            raise ValueError(f"{path} gives no {key}")
    return header, ports, arcs, earliest


def check_corner(views, timing_dir, corner):
    name = CORNERS[corner]
    lib = os.path.join(views, f"grossular_tai_{name}.lib")
    spef = os.path.join(views, f"grossular_tai_{name}.spef")
    for path in (lib, spef):
        if not os.path.isfile(path):
            fail(f"missing {path}")
            return None

    # Gather every part of the block timing
    dumps = sorted(glob.glob(os.path.join(timing_dir, f"block_timing_{name}_*.txt")))
    if not dumps:
        fail(f"missing block timing {timing_dir}/block_timing_{name}_*.txt, run make check-views")
        return None
    ports, block, earliest, parts, load = {}, {}, {}, set(), None
    try:
        for dump in dumps:
            if os.path.getmtime(dump) < os.path.getmtime(spef):
                fail(f"{dump} is older than {spef}, run make check-views again")
            header, part_ports, part_block, part_earliest = read_block_timing(dump)
            if os.path.realpath(header["spef"]) != os.path.realpath(spef):
                fail(f"{dump} was timed with {header['spef']}, not {spef}")
            if load is not None and float(header["load"]) != load:
                fail(f"{dump} was timed at another output load")
            load = float(header["load"])
            parts.add(header["part"])
            ports.update(part_ports)
            block.update(part_block)
            earliest.update(part_earliest)
        count = next(iter(parts))[1]
        if parts != {(part, count) for part in range(count)}:
            fail(f"block timing of {name} holds parts {sorted(parts)}, not all {count}")
            return None
        pins, model = read_model(lib, load)
    except (ValueError, OSError) as error:
        fail(str(error))
        return None

    # Every port must be a model pin of the same direction. The model lists
    # the supplies as plain inputs without arcs.
    for port, direction in sorted(ports.items()):
        if port not in pins:
            fail(f"{name}: port {port} is no pin of {lib}")
        elif direction in ("power", "ground"):
            if pins[port].children("timing"):
                fail(f"{name}: supply pin {port} has arcs in {lib}")
        elif pins[port].attributes.get("direction") != direction:
            fail(f"{name}: pin {port} is {pins[port].attributes.get('direction')} in {lib}, {direction} in the block")
    for pin in sorted(set(pins) - set(ports)):
        fail(f"{name}: {lib} has pin {pin}, which is no port of the block")

    # Every arc must be in both, within the tolerance
    worst = {}
    for key in sorted(set(block) | set(model)):
        kind, pin, clock, edge, rf = key
        label = f"{name}: {kind} of {pin} ({rf}) to {clock} {edge}"
        if key not in model:
            fail(f"{label}: {block[key]:.1f} ps in the block, no arc in {lib}")
        elif key not in block:
            fail(f"{label}: {model[key]:.1f} ps in {lib}, no such path in the block")
        else:
            difference = model[key] - block[key]
            if abs(difference) > TOLERANCE_PS:
                fail(f"{label}: {model[key]:.1f} ps in {lib}, {block[key]:.1f} ps in the block, off by {difference:+.1f} ps")
            if abs(difference) >= abs(worst.get(kind, (0.0, ""))[0]):
                worst[kind] = (difference, f"{pin} ({rf}) to {clock} {edge}")
    counts = {kind: sum(1 for key in model if key[0] == kind) for kind in ("setup", "hold", "clock_to_output")}
    for kind in ("setup", "hold", "clock_to_output"):
        if counts[kind] == 0:
            fail(f"{name}: {lib} has no {kind} arc")
    print(f"Views: {name}, {counts['setup']} setup, {counts['hold']} hold and {counts['clock_to_output']} "
          f"clock-to-output arcs against the block at {load:g} fF on the outputs")
    for kind, (difference, where) in sorted(worst.items()):
        print(f"Views: {name}, largest {kind} difference {difference:+.2f} ps, {where}")

    # The model carries the latest output arrival only, so show how much
    # earlier the earliest one is
    spreads = [(block[("clock_to_output",) + key] - value, key) for key, value in earliest.items()
               if ("clock_to_output",) + key in block]
    if spreads:
        spread, (pin, clock, edge, rf) = max(spreads)
        print(f"Views: {name}, earliest output arrival up to {spread:.1f} ps before the latest, {pin} ({rf}) from {clock} {edge}")
    return ports


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the floorplan and the block's timing")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--timing", default="build/checks/views", help="folder of the block timing of each corner")
    parser.add_argument("--database", default="build/flow/final.odb")
    arguments = parser.parse_args()
    views = arguments.views
    if not os.path.isfile(arguments.database):
        fail(f"missing {arguments.database}")
        built = None
    else:
        built = os.path.getmtime(arguments.database)

    # Check that every view is there
    names = ["grossular_tai.gds", "grossular_tai.lef", "grossular_tai.v", "grossular_tai.chains",
             "common.sdc", "ports.sdc"] + [f"{mode}.sdc" for mode in MODES]
    for corner in CORNERS.values():
        names += [f"grossular_tai_{corner}.lib", f"grossular_tai_{corner}.spef"]
    for name in names:
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing or empty {path}")
        elif built is not None and os.path.getmtime(path) < built:
            fail(f"{path} is older than {arguments.database}, run make views again")

    # Check the timing of each corner, then the pins
    ports = None
    for corner in CORNERS:
        ports = check_corner(views, arguments.timing, corner) or ports
    lef = os.path.join(views, "grossular_tai.lef")
    if ports is None:
        fail("no block timing was read, so the LEF pins cannot be held to the ports")
    elif os.path.isfile(lef):
        check_lef(lef, ports)

    if failures:
        print(f"Views: FAIL, {len(failures)} problems")
        return 1
    print("Views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
