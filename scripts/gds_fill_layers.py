"""Move the metal fill of a streamed layout onto the kit's fill layers.

klayout -b -r scripts/gds_fill_layers.py -rd gds=FILE -rd def_file=FILE; a line starting with
FAIL reports a miss

The DEF reader numbers the fill of each routing layer by the LEF's layer order with
datatype 28; the kit draws metal fill on the mask layer numbers with datatype 28. Each
layer's shapes in the GDS must number the DEF's fill rectangles on that layer; a layer
that the DEF leaves without fill (the filler found no room on met1 in run signoff-5) has
none to move.
"""
import re

import pya

# LEF-order layer of the reader, kit layer, datatype 28 for both
FILL_LAYERS = {"met1": (6, 36), "met2": (8, 41), "met3": (10, 34), "met4": (12, 51), "met5": (14, 59)}


def def_fill_counts(path):
    """Rectangles of each layer in the DEF's FILLS section."""
    counts = {name: 0 for name in FILL_LAYERS}
    inside = False
    layer = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("FILLS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END FILLS"):
                return counts
            match = re.search(r"LAYER (\S+)", line)
            if match:
                layer = match.group(1)
            if layer in counts:
                counts[layer] += line.count("RECT")
    raise SystemExit(f"FAIL: no FILLS section ending in {path}")


expected = def_fill_counts(def_file)  # noqa: F821
layout = pya.Layout()
layout.read(gds)  # noqa: F821, set by klayout -rd
moved = 0
for name, (read_layer, kit_layer) in FILL_LAYERS.items():
    source = layout.find_layer(read_layer, 28)
    count = 0 if source is None else sum(cell.shapes(source).size() for cell in layout.each_cell())
    if count != expected[name]:
        print(f"FAIL: {count} {name} fill shapes on {read_layer}/28, the DEF has {expected[name]}")
        continue
    if source is not None:
        target = layout.layer(kit_layer, 28)
        layout.move_layer(source, target)
        layout.delete_layer(source)
    print(f"{name} fill: {count} shapes from {read_layer}/28 to {kit_layer}/28, as in the DEF")
    moved += count
if moved == 0:
    print("FAIL: no fill shapes found")
else:
    # no time stamps in the header, so that the same layout streams to the same file
    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(gds, options)  # noqa: F821
