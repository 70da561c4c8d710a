"""Antenna check of a streamed layout, on the GDS with the cells' and the SRAMs' own layout.

klayout -b -r scripts/gds_antenna.py -rd gds=FILE -rd def_file=FILE -rd tech_lef=FILE
    -rd lefs="FILE ..." -rd report=FILE [-rd levels=li1,met1,...] [-rd threads=N]

For each routing layer, the layout is extracted with the conductors up to that layer only,
as the wafer stands when the layer is etched: a driver's or a diode's diffusion protects a
gate only where metal up to that layer joins them. In each piece so joined, the layer's side
area (perimeter times the technology LEF's THICKNESS) over the gate area (poly over
diffusion) must stay within the LEF's ANTENNADIFFSIDEAREARATIO, read at the piece's
diffusion area (the drains and diodes it reaches, poly-free diffusion). Metal fill counts
with the metal of its mask. Vias and contacts are not checked.

The pieces are found by KLayout's antenna check twice per layer: once at the ratio without
diffusion, for pieces that reach none, and once on the PWL's rising line (ratio plus slope
times diffusion area), for pieces that reach some. Each finding is then judged on the PWL
itself. A piece whose diffusion area is above zero but below the start of the PWL's last
segment is found on the line only, which is more lenient there than the PWL's ramp;
findings with such a diffusion are counted in a note. Each finding names the pins of the
gates in the piece, by the DEF's instances and the LEF's pin shapes, and the DEF nets of
those pins. The last line is 'PASS: ...' or 'FAIL: ...'; a layer that cannot be read fails.
"""
import json
import re
import sys
import time

import pya

# sky130 GDS layers: drawing, pin and metal fill of each mask
GDS = {
    "diff": [(65, 20)],
    "poly": [(66, 20)],
    "licon": [(66, 44)],
    "li1": [(67, 20), (67, 16)],
    "mcon": [(67, 44)],
    "met1": [(68, 20), (68, 16), (36, 28)],
    "via": [(68, 44)],
    "met2": [(69, 20), (69, 16), (41, 28)],
    "via2": [(69, 44)],
    "met3": [(70, 20), (70, 16), (34, 28)],
    "via3": [(70, 44)],
    "met4": [(71, 20), (71, 16), (51, 28)],
    "via4": [(71, 44)],
    "met5": [(72, 20), (72, 16), (59, 28)],
}
# conductors from the bottom; each metal is reached through the cut below it
STACK = [("li1", "licon"), ("met1", "mcon"), ("met2", "via"), ("met3", "via2"), ("met4", "via3"),
         ("met5", "via4")]


def fail(message):
    print(f"FAIL: {message}")
    sys.stdout.flush()
    raise SystemExit(1)


def tech_rules(path):
    """THICKNESS and ANTENNADIFFSIDEAREARATIO PWL of each routing layer."""
    rules = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*LAYER (\S+)", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*THICKNESS ([\d.]+)", line)
            if match and layer:
                rules.setdefault(layer, {})["thickness"] = float(match.group(1))
            match = re.match(r"\s*ANTENNADIFFSIDEAREARATIO PWL \((.*)\) ;", line)
            if match and layer:
                points = [tuple(map(float, p.split())) for p in re.findall(r"\(\s*([\d.\s]+?)\s*\)", match.group(1))]
                rules.setdefault(layer, {})["pwl"] = points
    return rules


def pwl(points, x):
    if x <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x <= x1:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    (x0, y0), (x1, y1) = points[-2], points[-1]
    return y1 + (y1 - y0) * (x - x1) / (x1 - x0)


def lef_macros(paths):
    """SIZE and pin rectangles (layer, x1, y1, x2, y2 in microns) of each macro."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        in_port = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = []
                elif words[0] == "PORT" and pin:
                    in_port = True
                elif words[0] == "LAYER" and in_port:
                    layer = words[1]
                elif words[0] == "RECT" and in_port:
                    x1, y1, x2, y2 = map(float, words[1:5])
                    macro["pins"][pin].append((layer, x1, y1, x2, y2))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                    in_port = False
                elif words[0] == "END" and in_port:
                    in_port = False
                elif words[0] == "OBS":
                    pin = None
    return macros


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_design(path):
    """Placed instances and the net of each instance pin."""
    units = 1000.0
    components = {}
    pin_net = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    current = [unescape(match.group(1)), match.group(2)]
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if placed and current:
                    x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
                    components[current[0]] = (current[1], x, y, placed.group(3))
                    current = None
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = unescape(match.group(1))
                    taking = True
                if current and taking:
                    head = line.split("+")[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        if inst != "PIN":
                            pin_net[(unescape(inst), unescape(pin))] = current
                    if "+" in line or ";" in line:
                        taking = False
    return components, pin_net


def place(orient, size, x, y):
    """Transform of master coordinates (x, y) by a DEF orientation within a box of size."""
    w, h = size
    return {
        "N": (x, y), "S": (w - x, h - y), "FN": (w - x, y), "FS": (x, h - y),
        "E": (y, w - x), "W": (h - y, x), "FE": (h - y, w - x), "FW": (y, x),
    }[orient]


class Instances:
    """Placed instances by location, with their pins' shapes in chip coordinates."""

    def __init__(self, components, macros, bin_size=20.0):
        self.bin = bin_size
        self.grid = {}
        self.components = components
        self.macros = macros
        for name, (master, x, y, orient) in components.items():
            if master not in macros:
                continue
            w, h = macros[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            box = (x, y, x + w, y + h)
            for i in range(int(box[0] // self.bin), int(box[2] // self.bin) + 1):
                for j in range(int(box[1] // self.bin), int(box[3] // self.bin) + 1):
                    self.grid.setdefault((i, j), []).append((name, box))

    def at(self, x, y):
        """Instances whose box holds the point, the smallest first."""
        found = [(name, box) for name, box in self.grid.get((int(x // self.bin), int(y // self.bin)), [])
                 if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        found.sort(key=lambda item: (item[1][2] - item[1][0]) * (item[1][3] - item[1][1]))
        return [name for name, _ in found]

    def pin_boxes(self, name):
        master, x, y, orient = self.components[name]
        macro = self.macros[master]
        for pin, rects in macro["pins"].items():
            for layer, x1, y1, x2, y2 in rects:
                ax, ay = place(orient, macro["size"], x1, y1)
                bx, by = place(orient, macro["size"], x2, y2)
                yield pin, layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def parse_values(text):
    values = {}
    for key, value in re.findall(r"(\w+): (\([^)]*\)|[-\d.e+]+)", text):
        value = value.strip("()")
        values[key] = [float(v) for v in value.split(",") if v.strip()] if key in ("adiodes", "diode_factors") else float(value)
    return values


def main():
    started = time.time()
    for name in ("gds", "def_file", "tech_lef", "lefs", "report"):
        if name not in globals():
            fail(f"-rd {name}=... is missing")
    threads = int(globals().get("threads", "4"))
    wanted = [level for level, _ in STACK]
    levels = globals().get("levels", ",".join(wanted)).split(",")
    for level in levels:
        if level not in wanted:
            fail(f"unknown level {level}")
    rules = tech_rules(tech_lef)  # noqa: F821
    for level in levels:
        if "thickness" not in rules.get(level, {}) or "pwl" not in rules.get(level, {}):
            fail(f"{tech_lef}: no THICKNESS or ANTENNADIFFSIDEAREARATIO PWL for {level}")  # noqa: F821
    macros = lef_macros(lefs.split())  # noqa: F821
    components, pin_net = def_design(def_file)  # noqa: F821
    if not components or not pin_net:
        fail(f"{def_file}: no placed components or no net connections read")  # noqa: F821
    instances = Instances(components, macros)

    layout = pya.Layout()
    layout.read(gds)  # noqa: F821
    top = layout.top_cell()
    dbu = layout.dbu
    for key in ("diff", "poly", "licon", "li1", "met1", "met2", "met3"):
        if not any(layout.find_layer(l, d) is not None for l, d in GDS[key]):
            fail(f"{gds}: no shapes layer for {key}")  # noqa: F821
    print(f"read {gds}: top {top.name}, {len(components)} instances, {len(pin_net)} pin connections")  # noqa: F821

    findings = []
    line_only = 0
    for level in levels:
        t0 = time.time()
        depth = wanted.index(level)
        thickness = rules[level]["thickness"]
        points = rules[level]["pwl"]
        # the ratio without diffusion, and the line through the PWL's last two points
        (xa, ya), (xb, yb) = points[-2], points[-1]
        slope = (yb - ya) / (xb - xa)
        intercept = ya - slope * xa
        no_diode = points[0][1]

        l2n = pya.LayoutToNetlist(pya.RecursiveShapeIterator(layout, top, []))
        l2n.threads = threads

        def layer(key):
            parts = []
            for l, d in GDS[key]:
                index = layout.find_layer(l, d)
                if index is not None:
                    parts.append(l2n.make_layer(index, f"{key}_{l}_{d}"))
            if not parts:
                return l2n.make_layer(key)
            if len(parts) == 1:
                return parts[0]
            # joined, not merged: the check merges each piece's shapes itself, and merging the
            # whole layer would flatten the rows' abutting rails into the top cell
            region = parts[0]
            for part in parts[1:]:
                region = region + part
            l2n.register(region, key)
            return region

        diff = layer("diff")
        poly = layer("poly")
        gate = poly & diff
        sd = diff - poly
        l2n.register(gate, "gate")
        l2n.register(sd, "sd")
        if level == levels[0]:
            print(f"gate area {gate.area() * dbu * dbu:.1f} um2, poly-free diffusion {sd.area() * dbu * dbu:.1f} um2")
            if gate.is_empty():
                fail("no gate (poly over diffusion) in the layout")
        conductors = [gate, poly, sd, layer("licon")]
        joins = [(gate, poly), (poly, conductors[3]), (sd, conductors[3])]
        below = conductors[3]
        metal = None
        for name, cut in STACK[:depth + 1]:
            cut_region = below if name == "li1" else layer(cut)
            metal = layer(name)
            if name != "li1":
                conductors.append(cut_region)
                joins.append((below, cut_region))
            joins.append((cut_region, metal))
            conductors.append(metal)
            below = metal
        for region in conductors:
            l2n.connect(region)
        for a, b in joins:
            l2n.connect(a, b)
        t1 = time.time()
        l2n.extract_netlist()
        t2 = time.time()

        results = []
        for ratio, diodes in ((no_diode, [sd]), (intercept, [[sd, slope]])):
            texts = pya.Texts()
            markers = l2n.antenna_check(gate, 1.0, 0.0, metal, 0.0, thickness, ratio, diodes, texts)
            # a marker for each polygon of a failing piece, a value text for each piece, on a
            # vertex of one of its polygons
            polygons = list(markers.each())
            for text in texts.each():
                at = text.trans.disp
                owners = [p for p in polygons if p.bbox().contains(at)]
                if not owners:
                    fail(f"{level}: value text at {at} is off every marker")
                results.append((owners[0], text))
            if polygons and not results:
                fail(f"{level}: {len(polygons)} markers without value texts")

        t3 = time.time()
        seen = set()
        for polygon, text in results:
            values = parse_values(text.string)
            if "ratio" not in values or "agate" not in values:
                fail(f"{level}: unparsed antenna values '{text.string}'")
            diode_area = sum(values.get("adiodes", [0.0]))
            limit = pwl(points, diode_area)
            ratio = values["ratio"]
            if ratio <= limit:
                continue
            if 0.0 < diode_area < points[-2][0]:
                line_only += 1
            point = polygon.bbox().center()
            net = l2n.probe_net(metal, point)
            if net is None:
                point = text.trans.disp
                net = l2n.probe_net(metal, point)
            key = (level, net.cluster_id if net else str(polygon.bbox()))
            if key in seen:
                continue
            seen.add(key)
            pins, nets = [], set()
            if net is not None:
                gates = l2n.shapes_of_net(net, gate, True)
                for gate_polygon in gates.each():
                    c = gate_polygon.bbox().center()
                    pins.append(gate_pin(instances, l2n, net, c.x * dbu, c.y * dbu, dbu, depth))
                for pin in pins:
                    if pin in pin_net:
                        nets.add(pin_net[pin])
            pins = sorted(set(pins))
            findings.append({
                "layer": level, "ratio": round(ratio, 1), "limit": round(limit, 1),
                "diffusion": round(diode_area, 4), "gate_area": values["agate"],
                "side_area": round(values.get("ametal_eff", 0.0), 2),
                "at": [round(point.x * dbu, 3), round(point.y * dbu, 3)],
                "pins": ["/".join(p) for p in pins], "nets": sorted(nets),
            })
        print(f"{level}: {sum(1 for f in findings if f['layer'] == level)} violations, "
              f"{len(results)} pieces over the line, {time.time() - t0:.0f} s "
              f"(extraction {t2 - t1:.0f} s, check {t3 - t2:.0f} s)")
        sys.stdout.flush()
        l2n._destroy()

    with open(report, "w") as handle:  # noqa: F821
        json.dump({"gds": gds, "levels": levels, "findings": findings}, handle, indent=1)  # noqa: F821
    for f in findings:
        print(f"{f['layer']} ratio {f['ratio']} against {f['limit']} (diffusion {f['diffusion']} um2, "
              f"gate {f['gate_area']} um2) at {f['at']}: net {','.join(f['nets']) or '?'} "
              f"pins {' '.join(f['pins'][:4])}{' ...' if len(f['pins']) > 4 else ''}")
    if line_only:
        print(f"note: {line_only} findings with diffusion under the start of the PWL's last segment")
    print(f"{time.time() - started:.0f} s")
    if findings:
        print(f"FAIL: {len(findings)} antenna violations on {','.join(levels)}")
    else:
        print(f"PASS: no antenna violation on {','.join(levels)}")


def gate_pin(instances, l2n, net, x, y, dbu, depth):
    """(instance, pin) of the gate at (x, y): the pin whose LEF shapes meet the net."""
    names = instances.at(x, y)
    if not names:
        return ("?", f"{x:.2f},{y:.2f}")
    name = names[0]
    for pin, layer, box in instances.pin_boxes(name):
        if layer not in GDS or layer not in [n for n, _ in STACK[:depth + 1]]:
            continue
        region = net_region(l2n, net, layer)
        probe = pya.Region(pya.Box(int(round(box[0] / dbu)), int(round(box[1] / dbu)),
                                   int(round(box[2] / dbu)), int(round(box[3] / dbu))))
        if not (region & probe).is_empty():
            return (name, pin)
    return (name, "?")


_net_regions = {}


def net_region(l2n, net, layer):
    key = (id(l2n), net.cluster_id, layer)
    if key not in _net_regions:
        region = l2n.layer_by_name(layer)
        if region is None:
            region = next((l2n.layer_by_name(f"{layer}_{l}_{d}") for l, d in GDS[layer]
                           if l2n.layer_by_name(f"{layer}_{l}_{d}") is not None), None)
        _net_regions[key] = l2n.shapes_of_net(net, region, True) if region is not None else pya.Region()
    return _net_regions[key]


main()
