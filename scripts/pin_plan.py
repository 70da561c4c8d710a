#!/usr/bin/env python3
# usage: python3 scripts/pin_plan.py DEF
# Prints the outline, pin plan and supply grid tables of the integration chapter from a
# routed DEF of the block, in reStructuredText.

import re
import sys
from collections import defaultdict

EDGE_ORDER = ["west", "east", "north", "south"]
DIRECTIONS = {"input": "in", "output": "out", "inout": "inout"}
ROW_HEIGHT = 2.72
PIN_START = re.compile(r"^\s*- (\S+) \+ NET \S+(.*)$")
PIN_DIRECTION = re.compile(r"\+ DIRECTION (\w+)")
PIN_LAYER = re.compile(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_PLACED = re.compile(r"^\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;")
# port groups in pin-plan order, each port in exactly one
PORT_GROUPS = [
    ("``axi_aw*``", r"axi_aw\w+(\[\d+\])?"),
    ("``axi_w*``", r"axi_w\w+(\[\d+\])?"),
    ("``axi_b*``", r"axi_b\w+(\[\d+\])?"),
    ("``aclk``", r"aclk"),
    ("``arst_n``", r"arst_n"),
    ("``axi_ar*``", r"axi_ar\w+(\[\d+\])?"),
    ("``axi_r*``", r"axi_r(data|id|last|ready|resp|valid)(\[\d+\])?"),
    ("``dfi_rddata_valid``, ``dfi_rddata[63:0]``", r"dfi_rddata(_valid|\[\d+\])"),
    ("``dfi_rddata_en``, ``dfi_cs_n`` to ``dfi_we_n``, ``dfi_cke``, ``dfi_bank``, ``dfi_address``",
     r"dfi_(rddata_en|cs_n|ras_n|cas_n|we_n|cke|bank\[\d+\]|address\[\d+\])"),
    ("``dfi_wrdata_en``, ``dfi_wrdata_mask``, ``dfi_wrdata``", r"dfi_wrdata(_en|_mask\[\d+\]|\[\d+\])"),
    ("``ring_in_*``", r"ring_in_\w+(\[\d+\])?"),
    ("``ring_out_*``", r"ring_out_\w+(\[\d+\])?"),
    ("``rclk``", r"rclk"),
    ("``rrst_n``", r"rrst_n"),
    ("``mclk``", r"mclk"),
    ("``mrst_n``", r"mrst_n"),
    ("``sclk``", r"sclk"),
    ("``test_domain``, ``test_mode``, ``test_se``", r"test_(domain|mode|se)"),
    ("``test_si[15:0]``", r"test_si\[\d+\]"),
    ("``test_so[15:0]``", r"test_so\[\d+\]"),
    ("``test_trigger``", r"test_trigger"),
]
WIRE = re.compile(
    r"^\s*\+?\s*(?:ROUTED|NEW) (met\d) (\d+) \+ SHAPE (STRIPE|FOLLOWPIN) "
    r"\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
)


def fail(message):
    print(f"pin_plan: {message}", file=sys.stderr)
    sys.exit(1)


def um(value, units):
    return value / units


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def read_def(path):
    units = None
    die = None
    rows = []
    pins = {}
    wires = []
    section = None
    current = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        fail(f"die area is not a rectangle: {line.strip()}")
                    die = numbers
                elif words[0] == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count = int(words[7])
                    step = int(words[11])
                    rows.append((x, y, x + count * step))
                elif words[0] in ("PINS", "SPECIALNETS"):
                    section = words[0]
                continue

            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue

            if section == "PINS":
                match = PIN_START.match(line)
                if match:
                    name, rest = match.groups()
                    direction = PIN_DIRECTION.search(rest)
                    current = {"direction": direction.group(1) if direction else "", "shapes": [], "at": None,
                               "special": "+ SPECIAL" in rest}
                    pins[name] = current
                    continue
                match = PIN_LAYER.match(line)
                if match:
                    layer, *box = match.groups()
                    current["shapes"].append((layer, [int(value) for value in box]))
                    continue
                match = PIN_PLACED.match(line)
                if match:
                    current["at"] = (int(match.group(1)), int(match.group(2)))
                    continue
                if words[0] == "+" and words[1] == "PORT":
                    continue
                fail(f"unparsed line in PINS: {line.strip()}")

            elif section == "SPECIALNETS":
                if words[0] == "-":
                    current = words[1]
                    continue
                match = WIRE.match(line)
                if match:
                    layer, width, shape, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    wires.append((current, layer, int(width), shape, int(x1), int(y1), int(x2), int(y2)))

    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not rows:
        fail(f"{path} has no rows")
    if not pins:
        fail(f"{path} has no PINS section")
    if not wires:
        fail(f"{path} has no special wires")
    return units, die, rows, pins, wires


def edge_of(box, die):
    x1, y1, x2, y2 = box
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    if y1 <= die[1]:
        return "south"
    if y2 >= die[3]:
        return "north"
    return None


def main():
    if len(sys.argv) != 2:
        fail("usage: pin_plan.py DEF")
    units, die, rows, pins, wires = read_def(sys.argv[1])
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + round(ROW_HEIGHT * units))

    # outline
    die_width = um(die[2] - die[0], units)
    die_height = um(die[3] - die[1], units)
    print(table(["quantity", "value (um)"], [
        ["die", f"{die_width:.2f} x {die_height:.2f}"],
        ["core", f"{um(core[2] - core[0], units):.2f} x {um(core[3] - core[1], units):.2f}, "
                 f"from ({um(core[0], units):.2f}, {um(core[1], units):.2f})"],
    ]))
    print()

    # signal pins on the edges
    placed = {}
    for name, pin in pins.items():
        if pin["special"]:
            continue
        if pin["at"] is None or len(pin["shapes"]) != 1:
            fail(f"pin {name} has no placement or not exactly one shape")
        layer, box = pin["shapes"][0]
        x, y = pin["at"]
        box = [box[0] + x, box[1] + y, box[2] + x, box[3] + y]
        edge = edge_of(box, die)
        if edge is None:
            fail(f"pin {name} is not on the die edge")
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        size = (um(box[2] - box[0], units), um(box[3] - box[1], units))
        placed[name] = (edge, layer, along, size, pin["direction"].lower())

    edge_rows = []
    for edge in EDGE_ORDER:
        members = sorted(value[2] for value in placed.values() if value[0] == edge)
        if not members:
            continue
        layers = sorted({value[1] for value in placed.values() if value[0] == edge})
        sizes = sorted({value[3] for value in placed.values() if value[0] == edge})
        steps = [um(b - a, units) for a, b in zip(members, members[1:])]
        edge_rows.append([
            edge, ", ".join(layers), str(len(members)),
            f"{um(members[0], units):.2f} to {um(members[-1], units):.2f}",
            ", ".join(f"{w:.2f} x {h:.2f}" for w, h in sizes),
            f"{min(steps):.2f} to {max(steps):.2f}" if steps else "",
        ])
    print(table(["edge", "layer", "pins", "span (um)", "pin size (um)", "pin step (um)"], edge_rows))
    print()

    group_of = {}
    for name in placed:
        matches = [label for label, pattern in PORT_GROUPS if re.fullmatch(pattern, name)]
        if len(matches) != 1:
            fail(f"port {name} matches {len(matches)} groups")
        group_of[name] = matches[0]
    group_rows = []
    for label, pattern in PORT_GROUPS:
        members = [placed[name] for name in placed if group_of[name] == label]
        if not members:
            fail(f"no port in group {label}")
        edges = {value[0] for value in members}
        layers = {value[1] for value in members}
        if len(edges) != 1 or len(layers) != 1:
            fail(f"group {label} spans edges {sorted(edges)} or layers {sorted(layers)}")
        edge = edges.pop()
        directions = sorted({DIRECTIONS[value[4]] for value in members})
        positions = sorted(um(value[2], units) for value in members)
        # west and east run north to south, north runs west to east, as the pin plan orders them
        if edge in ("west", "east"):
            positions.reverse()
        span = f"{positions[0]:.2f} to {positions[-1]:.2f}" if len(positions) > 1 else f"{positions[0]:.2f}"
        group_rows.append([label, ", ".join(directions), str(len(members)), edge, layers.pop(), span])
    print(table(["ports", "dir", "pins", "edge", "layer", "at (um along the edge)"], group_rows))
    print()

    # supply grid
    grid = defaultdict(set)
    widths = {}
    for net, layer, width, shape, x1, y1, x2, y2 in wires:
        if x1 == x2 and y1 != y2:
            direction, position = "vertical", x1
        elif y1 == y2 and x1 != x2:
            direction, position = "horizontal", y1
        else:
            fail(f"{net} {layer} wire at ({x1}, {y1}) is not a straight segment")
        grid[(net, layer, shape, direction)].add(position)
        widths.setdefault((net, layer, shape, direction), set()).add(width)
    supply_rows = []
    for key in sorted(grid, key=lambda item: (item[1], item[0])):
        net, layer, shape, direction = key
        positions = sorted(grid[key])
        steps = sorted({position_b - position_a for position_a, position_b in zip(positions, positions[1:])})
        width = ", ".join(f"{um(value, units):.2f}" for value in sorted(widths[key]))
        kind = "rail" if shape == "FOLLOWPIN" else "strap"
        axis = "x" if direction == "vertical" else "y"
        pitch = f"{um(steps[0], units):.2f}" if len(steps) == 1 else \
            f"{um(steps[0], units):.2f} to {um(steps[-1], units):.2f}"
        supply_rows.append([
            net, layer, f"{direction} {kind}s", str(len(positions)), width, pitch,
            f"{axis} = {um(positions[0], units):.2f} to {um(positions[-1], units):.2f}",
        ])
    print(table(["net", "layer", "shapes", "count", "width (um)", "pitch (um)", "centre lines"], supply_rows))


if __name__ == "__main__":
    main()
