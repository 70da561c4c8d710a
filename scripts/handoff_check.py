#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import scan_shift_sim  # noqa: E402

SECTIONS = ["lef", "gds", "netlist", "liberty", "timing", "scan"]
OBSTRUCTION_LAYERS = ["met1", "met2", "met3", "met4"]
# text layers of the kit's metals in the stream
LABEL_LAYERS = {(68, 5): "met1", (69, 5): "met2", (70, 5): "met3", (71, 5): "met4", (72, 5): "met5"}
INPUT_PORTS = ["dfi_rddata[0]", "dfi_rddata_valid", "axi_wdata[0]"]
OUTPUT_PORTS = ["axi_rdata[0]", "axi_rvalid", "dfi_address[0]"]
# The model's values carry five decimals, and its output tables are read between load points
# as the parent's timer reads them, which moves a value by under a picosecond. A wrong
# corner, SPEF or port load moves it by tens of picoseconds or more.
TOLERANCE = 0.002


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, message, details=()):
        print(f"{'PASS' if ok else 'FAIL'} {message.rstrip()}")
        if ok:
            self.passed += 1
            return
        self.failed += 1
        details = list(details)
        for line in details[:10]:
            print(f"    {line}")
        if len(details) > 10:
            print(f"    ... {len(details) - 10} more")


# orientation of a DEF pin applied to a point of its shape
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_def(path):
    """Units, die area, instance count and pins {name: {direction, use, shapes {(layer, box)}}} of a DEF."""
    units = die = components = None
    section = []
    with open(path) as channel:
        for line in channel:
            if line.startswith("COMPONENTS "):
                components = int(line.split()[1])
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise ValueError(f"{path}: die area is not a rectangle: {line.strip()}")
                die = box(*numbers)
            elif line.startswith("PINS ") or section:
                section.append(line)
                if line.startswith("END PINS"):
                    break
    if units is None or die is None or components is None or not section:
        raise ValueError(f"{path}: no units, die area, components or pins")
    pins = {}
    for statement in re.split(r"^\s*- ", "".join(section[1:-1]), flags=re.M)[1:]:
        name = statement.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        shapes = set()
        ports = statement.split("+ PORT")[1:] or [statement]
        for port in ports:
            if "POLYGON" in port or "+ VIA" in port:
                raise ValueError(f"{path}: pin {name} has a shape the check does not read")
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not layers:
                raise ValueError(f"{path}: pin {name} has no placed shape")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in layers:
                x0, y0, x1, y1 = (int(value) for value in corners)
                (ax, ay), (bx, by) = ORIENT[orient](x0, y0), ORIENT[orient](x1, y1)
                shapes.add((layer, box(ax + x, ay + y, bx + x, by + y)))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return units, die, components, pins


def read_lef(path, units):
    """Macro name, size, pins and obstruction layers of a one-macro LEF, in DEF units."""
    macro = size = None
    pins = {}
    obstructions = set()
    section = pin = layer = None
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = words[1]
            elif key == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif key == "PIN":
                section, pin = "pin", words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
            elif key == "OBS":
                section = "obs"
            elif key == "END" and section == "pin" and words[1:] == [pin]:
                section = None
            elif key == "END" and section == "obs" and len(words) == 1:
                section = None
            elif key == "DIRECTION" and section == "pin":
                pins[pin]["direction"] = words[1]
            elif key == "USE" and section == "pin":
                pins[pin]["use"] = words[1]
            elif key == "LAYER" and section:
                layer = words[1]
                if section == "obs":
                    obstructions.add(layer)
            elif key == "RECT" and section:
                values = [value for value in words[1:] if value != "MASK"]
                x0, y0, x1, y1 = (round(float(value) * units) for value in values[-4:])
                if section == "pin":
                    pins[pin]["shapes"].add((layer, box(x0, y0, x1, y1)))
            elif key in ("POLYGON", "VIA") and section:
                raise ValueError(f"{path}:{number}: {key} is not read by the check")
    if macro is None or size is None:
        raise ValueError(f"{path}: no macro or size")
    return macro, size, pins, obstructions


def edges(pins, die):
    counts = {}
    for name, pin in pins.items():
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            side = ("west" if x0 == die[0] else "east" if x1 == die[2] else
                    "south" if y0 == die[1] else "north" if y1 == die[3] else "within")
            counts.setdefault(f"{side} {layer}", set()).add(name)
    return ", ".join(f"{key} {len(names)}" for key, names in sorted(counts.items()))


def check_lef(results, lef_path, units, die, def_pins):
    macro, size, pins, obstructions = read_lef(lef_path, units)
    width, height = die[2] - die[0], die[3] - die[1]
    results.check(macro == "iecc" and size == (width, height) and die[:2] == (0, 0),
                  f"lef {lef_path}: macro {macro}, {size[0] / units} x {size[1] / units} um, "
                  f"DEF die {width / units} x {height / units} um")
    missing = sorted(set(def_pins) - set(pins))
    extra = sorted(set(pins) - set(def_pins))
    results.check(not missing and not extra, f"lef pin names: {len(pins)} in the LEF, {len(def_pins)} in the DEF",
                  [f"{name} missing from the LEF" for name in missing] + [f"{name} not in the DEF" for name in extra])
    differ = []
    for name in sorted(set(pins) & set(def_pins)):
        lef, design = pins[name], def_pins[name]
        if lef["shapes"] != design["shapes"]:
            differ.append(f"{name}: LEF {sorted(lef['shapes'])[:2]}, DEF {sorted(design['shapes'])[:2]}")
        elif (lef["direction"], lef["use"]) != (design["direction"], design["use"]):
            differ.append(f"{name}: LEF {lef['direction']} {lef['use']}, DEF {design['direction']} {design['use']}")
    results.check(not differ, f"lef pin layers, shapes and directions as in the DEF ({edges(def_pins, die)})", differ)
    results.check(sorted(obstructions) == OBSTRUCTION_LAYERS,
                  f"lef obstructions on {' '.join(sorted(obstructions))}, expected {' '.join(OBSTRUCTION_LAYERS)}")


def check_gds(results, gds_path, units, die, def_pins):
    try:
        import klayout.db as kdb
    except ImportError:
        results.check(False, "gds: no klayout module in this Python (run the check with $PYTHON_EXE)")
        return
    layout = kdb.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    top = layout.top_cells()[0] if len(tops) == 1 else None
    scale = layout.dbu * units
    bbox = top.bbox() if top else None
    found = tuple(round(value * scale) for value in (bbox.left, bbox.bottom, bbox.right, bbox.top)) if top else None
    results.check(tops == ["iecc"] and found == die,
                  f"gds {gds_path}: top cells {tops}, bounding box {found}, DEF die {die}")
    if not top:
        return
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = LABEL_LAYERS.get((info.layer, info.datatype))
        if layer is None:
            continue
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append(
                (layer, round(text.trans.disp.x * scale), round(text.trans.disp.y * scale)))
    wrong = []
    for name, pin in sorted(def_pins.items()):
        placed = [(layer, x, y) for layer, x, y in labels.get(name, [])
                  if any(shape_layer == layer and x0 <= x <= x1 and y0 <= y <= y1
                         for shape_layer, (x0, y0, x1, y1) in pin["shapes"])]
        if not placed:
            wrong.append(f"{name}: labels {labels.get(name, [])[:3]}, pin on {sorted({s[0] for s in pin['shapes']})}")
    extra = sorted(set(labels) - set(def_pins))
    wrong += [f"label {name} names no DEF pin" for name in extra]
    results.check(not wrong, f"gds pin labels: {len(labels)} names, each DEF pin labelled on its layer within "
                  f"its shape", wrong)


def run(command, log, timeout, env=None):
    with open(log, "w") as channel:
        try:
            done = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=ROOT, env=env)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    return None if done.returncode == 0 else f"ended with status {done.returncode}"


def netlist_ports(path):
    """{bit name: direction} of the top module's ports."""
    ports = {}
    with open(path) as channel:
        for line in channel:
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+?)\s*;", line)
            if found:
                direction, high, low, name = found.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|assign|sky130_|\\)", line) and ports:
                break
    if not ports:
        raise ValueError(f"{path}: no ports")
    return ports


# Liberty groups as (kind, name, arguments, children)
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    with open(path) as channel:
        text = re.sub(r"/\*.*?\*/", " ", channel.read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)

    def block(index):
        items = []
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            index += 1
            if index < len(tokens) and tokens[index] == ":":
                end = tokens.index(";", index)
                items.append(("attribute", name, [" ".join(tokens[index + 1:end]).strip('"')], []))
                index = end + 1
            elif index < len(tokens) and tokens[index] == "(":
                end = tokens.index(")", index)
                arguments = [token.strip('"') for token in tokens[index + 1:end] if token != ","]
                index = end + 1
                if index < len(tokens) and tokens[index] == "{":
                    children, index = block(index + 1)
                    items.append(("group", name, arguments, children))
                    index += 1
                else:
                    items.append(("complex", name, arguments, []))
                    if index < len(tokens) and tokens[index] == ";":
                        index += 1
            else:
                raise ValueError(f"{path}: unparsed Liberty at {name!r}")
        return items, index

    items, index = block(0)
    if index != len(tokens) or len(items) != 1 or items[0][1] != "library":
        raise ValueError(f"{path}: not one library group")
    return items[0]


def groups(item, name):
    return [child for child in item[3] if child[0] == "group" and child[1] == name]


def attribute(item, name):
    values = [child[2][0] for child in item[3] if child[0] == "attribute" and child[1] == name]
    return values[-1] if values else None


def numbers(item, name):
    found = [child[2] for child in item[3] if child[0] == "complex" and child[1] == name]
    return [float(value) for text in found[-1] for value in text.split(",")] if found else None


def model_pins(library):
    """Cell name and {pin: (direction, pin group)} of the one cell in a model library."""
    cells = groups(library, "cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the model")
    pins = {}
    for holder in [cells[0]] + groups(cells[0], "bus"):
        for pin in groups(holder, "pin"):
            pins[pin[2][0]] = (attribute(pin, "direction"), pin)
    return cells[0][2][0], pins


def table_value(table, templates, load):
    values = numbers(table, "values")
    if table[2][0] == "scalar":
        return values[0]
    variable = attribute(templates[table[2][0]], "variable_1")
    index = numbers(table, "index_1") or numbers(templates[table[2][0]], "index_1")
    if variable != "total_output_net_capacitance" or len(index) != len(values) or len(index) < 2:
        raise ValueError(f"table {table[1]} over {variable} is not read by the check")
    position = max(1, min(len(index) - 1, sum(1 for point in index if point < load)))
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def model_arc(pins, templates, port, clock, timing_type, transition, load):
    name = f"{transition}_constraint" if timing_type.startswith(("setup", "hold")) else f"cell_{transition}"
    for timing in groups(pins[port][1], "timing"):
        if attribute(timing, "related_pin") != clock or attribute(timing, "timing_type") != timing_type:
            continue
        tables = groups(timing, name)
        if len(tables) == 1:
            return table_value(tables[0], templates, load)
    return None


def check_netlists(results, handoff, work, modes, components, env):
    """Both netlists linked, and each mode's constraints read onto the logical one."""
    sessions = [("physical", "iecc_physical.v", "")]
    sessions += [(mode, "iecc.v", os.path.join(handoff, f"iecc_{mode}.sdc")) for mode in modes]
    counts = {}
    for name, netlist, sdc in sessions:
        log = os.path.join(work, f"netlist_{name}.log")
        problem = run(["openroad", "-no_init", "-exit", "scripts/handoff_netlist.tcl"], log, 1800,
                      dict(env, NETLIST=os.path.join(handoff, netlist), SDC=sdc))
        with open(log) as channel:
            text = channel.read()
        found = re.search(r"^instances (\d+) physical (\d+)$", text, re.M)
        if problem or not found:
            results.check(False, f"netlist {netlist}: {problem or 'no instance count'}, see {log}")
            continue
        counts[netlist] = (int(found.group(1)), int(found.group(2)))
        if sdc:
            after = text.split(f"reading {sdc}\n", 1)[-1]
            complaints = [line for line in after.splitlines() if re.search(r"WARNING|ERROR|Error", line)]
            clocks = re.search(r"^clocks (.+)$", after, re.M)
            results.check(not complaints and clocks is not None, f"sdc iecc_{name}.sdc read onto {netlist}: clocks "
                          f"{clocks.group(1) if clocks else 'none'}", complaints)
    if "iecc_physical.v" in counts:
        instances, physical = counts["iecc_physical.v"]
        results.check(instances == components, f"netlist iecc_physical.v: {instances} instances, {physical} of them "
                      f"physical-only, DEF {components} components")
    if "iecc.v" in counts and "iecc_physical.v" in counts:
        instances, physical = counts["iecc.v"]
        expected = counts["iecc_physical.v"][0] - counts["iecc_physical.v"][1]
        results.check(physical == 0 and instances == expected, f"netlist iecc.v: {instances} instances, {physical} "
                      f"physical-only, {expected} expected")


def check_liberty(results, handoff, work, views, ports, env):
    """Each model read by OpenSTA and by Yosys, with the netlist's ports as its pins."""
    script = os.path.join(work, "read_models.tcl")
    with open(script, "w") as channel:
        for name in views:
            path = os.path.join(handoff, f"{name}.lib")
            channel.write(f"if {{[catch {{read_liberty {path}}} message]}} {{ puts \"unread {name} $message\" }}\n")
            channel.write(f"foreach pin [get_lib_pins -quiet {name}/iecc/*] "
                          f"{{ puts \"pin {name} [get_name $pin] [get_property $pin direction]\" }}\n")
    log = os.path.join(work, "read_models.log")
    problem = run(["sta", "-no_init", "-exit", script], log, 600, env)
    read_by_sta = {name: {} for name in views}
    with open(log) as channel:
        for line in channel:
            words = line.split()
            if words[:1] == ["pin"] and len(words) == 4 and words[1] in read_by_sta:
                read_by_sta[words[1]][words[2]] = words[3]
            elif words[:1] == ["unread"]:
                problem = line.strip()
    if problem:
        results.check(False, f"liberty: OpenSTA {problem}, see {log}")
    for name in views:
        path = os.path.join(handoff, f"{name}.lib")
        # bus groups are listed beside their bits
        sta_pins = {pin: direction for pin, direction in read_by_sta[name].items()
                    if not any(other.startswith(pin + "[") for other in read_by_sta[name])}
        differ = [f"{port}: netlist {direction}, OpenSTA {sta_pins.get(port)}" for port, direction in
                  sorted(ports.items()) if sta_pins.get(port) != direction]
        differ += [f"{pin} is no port of the netlist" for pin in sorted(set(sta_pins) - set(ports))]
        results.check(bool(sta_pins) and not differ, f"liberty {name}.lib read by OpenSTA: {len(sta_pins)} pins, "
                      f"{len(ports)} netlist ports", differ)

        json_path = os.path.join(work, f"{name}.yosys.json")
        problem = run(["yosys", "-q", "-p", f"read_liberty -lib {path}; write_json {json_path}"],
                      os.path.join(work, f"{name}.yosys.log"), 300)
        yosys_ports = {}
        if not problem:
            with open(json_path) as channel:
                modules = json.load(channel)["modules"]
            for port, value in modules.get("iecc", {}).get("ports", {}).items():
                width = len(value["bits"])
                for bit in range(width):
                    yosys_ports[port if width == 1 and port in ports else f"{port}[{bit}]"] = value["direction"]
        differ = [f"{port}: netlist {direction}, Yosys {yosys_ports.get(port)}" for port, direction in
                  sorted(ports.items()) if yosys_ports.get(port) != direction]
        differ += [f"{pin} is no port of the netlist" for pin in sorted(set(yosys_ports) - set(ports))]
        results.check(not problem and not differ, f"liberty {name}.lib read by Yosys: "
                      f"{problem or f'{len(yosys_ports)} pins'}", differ)


def report_paths(log):
    """{(port, transition, delay): lines} of the reference report."""
    paths = {}
    current = None
    with open(log) as channel:
        for line in channel:
            found = re.match(r"path (\S+) (rise|fall) (max|min)$", line.strip())
            if found:
                current = paths.setdefault(found.groups(), [])
            elif current is not None:
                current.append(line.rstrip("\n"))
    return paths


def path_value(lines, port, transition, output):
    """Clock, timing type and the model's equivalent of a reported path through a port."""
    text = "\n".join(lines)
    point = re.search(r"^(Start|End)point: .*\((rising|falling) edge-triggered flip-flop clocked by (\S+)\)$",
                      text, re.M)
    if not point or (point.group(1) == "Start") != output:
        raise ValueError("the path does not run between the port and a flip-flop")
    edge, clock = point.group(2), point.group(3)
    # (delay, time, transition mark, description) of each line with a time
    entries = []
    for line in lines:
        found = re.match(r"^\s*(-?\d+\.\d+)(?:\s+(-?\d+\.\d+))?\s+(?:([v^]) )?(\S.*?)\s*$", line)
        if found:
            first, second, mark, description = found.groups()
            entries.append((None if second is None else float(first), float(second or first), mark, description))
    arrival = next(index for index, entry in enumerate(entries) if entry[3] == "data arrival time")
    mark = "^" if transition == "rise" else "v"
    direction = "out" if output else "in"
    if not any(entry[2:] == (mark, f"{port} ({direction})") for entry in entries[:arrival]):
        raise ValueError(f"no {mark} {port} ({direction}) on the path")
    if output:
        launch = next(entry[1] for entry in entries if entry[3].startswith(f"clock {clock} ("))
        return clock, f"{edge}_edge", entries[arrival][1] - launch
    external = [entry[1] for entry in entries[:arrival] if entry[3] == "input external delay"]
    required = entries[arrival + 1:]
    start = next(index for index, entry in enumerate(required) if entry[3].startswith(f"clock {clock} ("))
    pins = []
    check = None
    for delay, time, pin_mark, description in required[start + 1:]:
        if pin_mark:
            pins.append(time)
        elif description in ("library setup time", "library hold time"):
            check = (description.split()[1], delay)
            break
    if len(external) != 1 or not pins or check is None:
        raise ValueError("no input delay, clock pin or library check on the path")
    data = entries[arrival][1] - external[0]
    latency = pins[-1] - required[start][1]
    kind, margin = check
    value = data - latency - margin if kind == "setup" else latency - data + margin
    return clock, f"{kind}_{edge}", value


def check_timing(results, build, handoff, work, modes, corners, env):
    """Named DFI and AXI arcs of each model against the block's report in the same mode and corner."""
    for mode in modes:
        loads = {}
        sdc = os.path.join(handoff, f"iecc_{mode}.sdc")
        with open(sdc) as channel:
            for line in channel:
                found = re.match(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line)
                if found:
                    loads[found.group(2)] = float(found.group(1))
        for corner in corners:
            name = f"iecc_{mode}_{corner}"
            log = os.path.join(work, f"reference_{mode}_{corner}.log")
            reference = dict(env, MODE=mode, CORNER=corner, INPUTS=" ".join(INPUT_PORTS),
                             OUTPUTS=" ".join(OUTPUT_PORTS),
                             LOADS=" ".join(f"{{{port}}} {loads[port]}" for port in OUTPUT_PORTS if port in loads))
            problem = run(["openroad", "-no_init", "-exit", "scripts/handoff_reference.tcl"], log, 1800, reference)
            if problem:
                results.check(False, f"timing {name}: the reference session {problem}, see {log}")
                continue
            with open(log) as channel:
                annotation = re.search(r"^unannotated (\d+) loaded (\d+) partial (\d+)(.*)$", channel.read(), re.M)
            if annotation is None:
                results.check(False, f"timing {name}: no annotation line in {log}")
            else:
                unannotated, loaded, partial, names = annotation.groups()
                results.check(loaded == partial == "0", f"timing {name}: iecc_{corner}.spef leaves {unannotated} "
                              f"drivers without wires, {loaded} of them with a load, {partial} partly annotated"
                              f"{names}")

            library = parse_liberty(os.path.join(handoff, f"{name}.lib"))
            templates = {group[2][0]: group for group in groups(library, "lu_table_template")}
            _, pins = model_pins(library)
            paths = report_paths(log)
            wanted = [(port, delay) for port in INPUT_PORTS for delay in ("max", "min")]
            wanted += [(port, "max") for port in OUTPUT_PORTS]
            for port, delay in wanted:
                output = port in OUTPUT_PORTS
                compared = []
                problems = []
                arc = None
                for transition in ("rise", "fall"):
                    lines = paths.get((port, transition, delay))
                    try:
                        if not lines or any("No paths found" in line for line in lines):
                            raise ValueError(f"no {delay} path for a {transition} at the port")
                        clock, timing_type, reported = path_value(lines, port, transition, output)
                        arc = f"{timing_type} {clock}"
                        load = None
                        if output:
                            if port not in loads:
                                raise ValueError(f"no load on {port} in iecc_{mode}.sdc")
                            # the parent's timer adds the pin's capacitance, the block's own wire
                            load = loads[port] + float(attribute(pins[port][1], "capacitance"))
                        modelled = model_arc(pins, templates, port, clock, timing_type, transition, load)
                        if modelled is None:
                            raise ValueError(f"the model has no {transition} {timing_type} arc to {clock}")
                    except (ValueError, StopIteration, KeyError, TypeError) as error:
                        problems.append(f"{transition}: {str(error) or 'unparsed report'}")
                        continue
                    compared.append((modelled, reported))
                ok = not problems and all(abs(model - report) <= TOLERANCE for model, report in compared)
                values = ", ".join(f"{model:.5f}/{report:.5f}" for model, report in compared)
                results.check(ok, f"timing {name} {port} {arc or delay}: model/report {values} ns (rise, fall), "
                              f"tolerance {TOLERANCE} ns", problems)


def check_scan(results, build, handoff):
    with open(os.path.join(handoff, "iecc_scan.json")) as channel:
        described = {chain["chain"]: chain for chain in json.load(channel)["chains"]}
    chain_file = os.path.join(build, "scan_chains.tsv")
    try:
        flushed, domains = scan_shift_sim.read_chains(chain_file)
    except SystemExit:
        results.check(False, f"scan: {chain_file} is not read by the scan shift simulation")
        return
    differ = []
    for number in sorted(set(flushed) | set(described)):
        chain = described.get(number)
        if chain is None or number not in flushed:
            differ.append(f"chain {number} is only in the {'simulation' if chain is None else 'description'}")
            continue
        if (chain["scan_in"], chain["scan_out"]) != (f"test_si[{number}]", f"test_so[{number}]"):
            differ.append(f"chain {number} runs from {chain['scan_in']} to {chain['scan_out']}")
        if chain["domain"] != domains[number]:
            differ.append(f"chain {number}: domain {chain['domain']}, simulated as {domains[number]}")
        if chain["cells"] != flushed[number] or chain["length"] != len(flushed[number]):
            at = next((index for index, pair in enumerate(zip(chain["cells"], flushed[number]))
                       if pair[0] != pair[1]), min(len(chain["cells"]), len(flushed[number])))
            differ.append(f"chain {number}: {chain['length']} flops described, {len(flushed[number])} simulated, "
                          f"first difference at position {at}")
    flops = sum(len(chain["cells"]) for chain in described.values())
    latches = sum(len(chain["lockup"]) for chain in described.values())
    results.check(not differ, f"scan: {len(described)} chains, {flops} flops and {latches} lockup latches, "
                  f"as the scan shift simulation flushes them from {chain_file}", differ)


def main():
    parser = argparse.ArgumentParser(description="read back the hand-off views and compare them")
    parser.add_argument("--build", default="build/iecc")
    parser.add_argument("--modes", default="func shift capture")
    parser.add_argument("--corners", default="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95")
    parser.add_argument("--lef", help="another LEF in place of the hand-off one")
    parser.add_argument("--only", default=",".join(SECTIONS), help=f"some of {','.join(SECTIONS)}")
    args = parser.parse_args()

    build = os.path.join(ROOT, args.build)
    handoff = os.path.join(build, "handoff")
    work = os.path.join(build, "handoff_work", "check")
    os.makedirs(work, exist_ok=True)
    modes, corners = args.modes.split(), args.corners.split()
    sections = args.only.split(",")
    env = dict(os.environ, BUILD=build, PLATFORM=os.environ.get("PLATFORM", os.path.join(build, "platform")),
               THREADS=os.environ.get("THREADS", "4"))
    results = Results()

    for section in sections:
        if section not in SECTIONS:
            results.check(False, f"no section {section}")
    for tool in ("openroad", "sta", "yosys"):
        if shutil.which(tool) is None:
            results.check(False, f"{tool} not found")

    views = [f"iecc_{mode}_{corner}" for mode in modes for corner in corners]
    design = None
    for section in [section for section in SECTIONS if section in sections]:
        try:
            if section in ("lef", "gds", "netlist") and design is None:
                design = read_def(os.path.join(build, "iecc.def"))
                units, die, components, def_pins = design
            if section == "lef":
                check_lef(results, args.lef or os.path.join(handoff, "iecc.lef"), units, die, def_pins)
            elif section == "gds":
                check_gds(results, os.path.join(handoff, "iecc.gds"), units, die, def_pins)
            elif section == "netlist":
                check_netlists(results, handoff, work, modes, components, env)
            elif section == "liberty":
                ports = netlist_ports(os.path.join(handoff, "iecc.v"))
                check_liberty(results, handoff, work, views, ports, env)
            elif section == "timing":
                check_timing(results, build, handoff, work, modes, corners, env)
            else:
                check_scan(results, build, handoff)
        except Exception as error:
            results.check(False, f"{section}: {type(error).__name__} {error}")

    print(f"handoff check: {results.passed} passed, {results.failed} failed")
    sys.exit(1 if results.failed or not results.passed else 0)


if __name__ == "__main__":
    main()
