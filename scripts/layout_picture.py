#!/usr/bin/env python3
"""python3 scripts/layout_picture.py DEF OUT.png LEF... [--mark REGEX]: a small picture of a
placed DEF, each standard cell coloured by the unit that owns it, macros in sand, and the
cells whose names match REGEX as magenta squares of 5 pixels, so that a few cells of an ECO
can be seen."""
import re
import struct
import sys
import zlib

units = [
    ("u_axi_slave", (47, 127, 193)), ("u_aw_fifo", (95, 168, 224)), ("u_ar_fifo", (95, 168, 224)),
    ("u_w_fifo", (95, 168, 224)), ("u_b_fifo", (95, 168, 224)), ("u_r_fifo", (95, 168, 224)),
    ("u_request_queue", (58, 166, 85)), ("u_encoder", (217, 130, 43)), ("u_decoder", (192, 57, 43)),
    ("u_dfi_sequencer", (142, 68, 173)), ("u_dfi_port", (142, 68, 173)), ("u_ring_node", (90, 90, 90)),
    ("u_register_bank", (90, 90, 90)), ("u_error_log", (90, 90, 90)),
    ("u_mclk_occ", (0, 0, 0)), ("u_aclk_occ", (0, 0, 0)), ("u_reset_control", (0, 0, 0)),
]
other = (185, 185, 185)
macro = (232, 216, 160)
edge = (110, 90, 40)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    arguments = sys.argv[1:]
    mark = None
    if "--mark" in arguments:
        at = arguments.index("--mark")
        mark = re.compile(arguments[at + 1])
        del arguments[at:at + 2]
    def_path, out_path, lefs = arguments[0], arguments[1], arguments[2:]
    sizes = read_sizes(lefs)
    text = open(def_path).read()
    units_per_micron = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units_per_micron for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)

    width = 900
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour, frame=None):
        px0 = max(0, int((x0 - die[0]) * scale))
        px1 = min(width - 1, int((x1 - die[0]) * scale))
        py0 = max(0, int((die[3] - y1) * scale))
        py1 = min(height - 1, int((die[3] - y0) * scale))
        for py in range(py0, py1 + 1):
            row = pixels[py]
            for px in range(px0, px1 + 1):
                on_edge = frame and (py in (py0, py1) or px in (px0, px1))
                row[px] = frame if on_edge else colour

    macros = []
    marked = []
    for name, master, x, y, orient in pattern.findall(components):
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0 = float(x) / units_per_micron
        y0 = float(y) / units_per_micron
        if master.startswith("sky130_sram"):
            macros.append((x0, y0, x0 + w, y0 + h))
            continue
        colour = other
        for unit, unit_colour in units:
            if name.startswith(unit + ".") or name.startswith(unit + "/"):
                colour = unit_colour
                break
        fill(x0, y0, x0 + w, y0 + h, colour)
        if mark and mark.search(name):
            marked.append((x0 + w / 2, y0 + h / 2))
    for box in macros:
        fill(*box, macro, edge)
    half = 2.5 / scale
    for x, y in marked:
        fill(x - half, y - half, x + half, y + half, (255, 0, 255))
    if mark:
        print(f"marked cells: {len(marked)}")
    for px in range(width):
        pixels[0][px] = pixels[height - 1][px] = (0, 0, 0)
    for py in range(height):
        pixels[py][0] = pixels[py][width - 1] = (0, 0, 0)

    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(out_path, "wb").write(png)


main()
