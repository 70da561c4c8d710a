"""Move the metal fill of a streamed layout onto the kit's fill layers.

klayout -b -r scripts/gds_fill_layers.py -rd gds=FILE; a line starting with FAIL reports a miss

The DEF reader numbers the fill of each routing layer by the LEF's layer order with
datatype 28; the kit draws metal fill on the mask layer numbers with datatype 28.
"""
import pya

# LEF-order layer of the reader, kit layer, datatype 28 for both
FILL_LAYERS = {"met1": (6, 36), "met2": (8, 41), "met3": (10, 34), "met4": (12, 51), "met5": (14, 59)}

layout = pya.Layout()
layout.read(gds)  # noqa: F821, set by klayout -rd
moved = 0
for name, (read_layer, kit_layer) in FILL_LAYERS.items():
    source = layout.find_layer(read_layer, 28)
    if source is None:
        print(f"FAIL: no {name} fill on {read_layer}/28")
        continue
    target = layout.layer(kit_layer, 28)
    count = sum(cell.shapes(source).size() for cell in layout.each_cell())
    layout.move_layer(source, target)
    layout.delete_layer(source)
    print(f"{name} fill: {count} shapes from {read_layer}/28 to {kit_layer}/28")
    moved += count
if moved == 0:
    print("FAIL: no fill shapes found")
else:
    layout.write(gds)  # noqa: F821
