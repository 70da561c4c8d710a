"""Layouts for the GDS antenna check's own test: klayout -b -r tests/antenna/cases.py -rd out=DIR

Each case is a GDS, a DEF and a LEF of one cell TCELL (one transistor whose gate is pin A on
li1, and a diffusion pin Z) placed as u_gate and u_drv. Net n1 joins u_gate/A to u_drv/Z.
The file expect.txt lists each case with the verdict that the check must give and the pin
that it must name.

- split: 2 x 180 um of met3, joined through met2; each piece alone is under the ratio
  with the driver's diffusion, the two together are over it (fail, met3).
- high_driver: one 180 um met3 piece on the gate's side; the driver joins it only through
  met4, so at met3 the piece has no diffusion (fail, met3).
- low_driver: the same piece with the driver joined through met2 (pass).
"""
import os

import pya

out = globals().get("out", "/tmp/antenna_cases")  # noqa: F821
os.makedirs(out, exist_ok=True)

LEF = """VERSION 5.8 ;
MACRO TCELL
  CLASS CORE ;
  SIZE 2.000 BY 3.000 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER li1 ;
        RECT 0.300 1.400 0.700 1.800 ;
    END
  END A
  PIN Z
    DIRECTION OUTPUT ;
    PORT
      LAYER li1 ;
        RECT 1.300 0.300 1.700 0.700 ;
    END
  END Z
END TCELL
END LIBRARY
"""


def cell_layout(layout):
    cell = layout.create_cell("TCELL")

    def box(l, d, x1, y1, x2, y2):
        cell.shapes(layout.layer(l, d)).insert(pya.DBox(x1, y1, x2, y2))
    # transistor: diffusion 0..1 x 0..1, poly strip: gate area 0.2 x 1 = 0.2 um2
    box(65, 20, 0.0, 0.0, 1.0, 1.0)
    box(66, 20, 0.4, -0.2, 0.6, 1.8)
    box(66, 44, 0.42, 1.5, 0.58, 1.66)
    box(67, 20, 0.3, 1.4, 0.7, 1.8)
    # diffusion pin Z: 0.4 x 0.4 = 0.16 um2 of poly-free diffusion
    box(65, 20, 1.3, 0.3, 1.7, 0.7)
    box(66, 44, 1.42, 0.42, 1.58, 0.58)
    box(67, 20, 1.3, 0.3, 1.7, 0.7)
    return cell


def write_case(name, route):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    cell = cell_layout(layout)
    gate_at, driver_at = (10.0, 10.0), (400.0, 10.0)
    for x, y in (gate_at, driver_at):
        top.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(x, y)))

    def box(l, d, x1, y1, x2, y2):
        top.shapes(layout.layer(l, d)).insert(pya.DBox(x1, y1, x2, y2))

    def stack(x, y, upto):
        """contacts from li1 at (x, y) up to metal 'upto' (1..4)"""
        box(67, 44, x - 0.085, y - 0.085, x + 0.085, y + 0.085)
        box(68, 20, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
        for level in range(1, upto):
            box(67 + level, 44, x - 0.1, y - 0.1, x + 0.1, y + 0.1)
            box(68 + level, 20, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    route(box, stack, gate_at, driver_at)
    layout.write(os.path.join(out, f"{name}.gds"))
    with open(os.path.join(out, f"{name}.def"), "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN top ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                     "COMPONENTS 2 ;\n"
                     f"- u_gate TCELL + PLACED ( {int(gate_at[0] * 1000)} {int(gate_at[1] * 1000)} ) N ;\n"
                     f"- u_drv TCELL + PLACED ( {int(driver_at[0] * 1000)} {int(driver_at[1] * 1000)} ) N ;\n"
                     "END COMPONENTS\nNETS 1 ;\n- n1 ( u_gate A ) ( u_drv Z ) + USE SIGNAL ;\nEND NETS\n"
                     "END DESIGN\n")


def gate_piece(box, stack, gate_at, driver_at):
    """180 um of met3 from the gate's pin, with contacts up to it; the gate's and the
    driver's pin centres"""
    gx, gy = gate_at[0] + 0.5, gate_at[1] + 1.6
    stack(gx, gy, 3)
    box(70, 20, gx - 0.2, gy - 0.2, gx + 180.0, gy + 0.2)
    return gx, gy, driver_at[0] + 1.5, driver_at[1] + 0.5


def split(box, stack, gate_at, driver_at):
    gx, gy, dx, dy = gate_piece(box, stack, gate_at, driver_at)
    # the two met3 pieces meet through met2 at x + 185
    jx = gx + 182.5
    box(69, 44, gx + 179.7, gy - 0.1, gx + 179.9, gy + 0.1)
    box(69, 20, gx + 179.6, gy - 0.2, jx + 2.5, gy + 0.2)
    box(69, 44, jx + 2.1, gy - 0.1, jx + 2.3, gy + 0.1)
    box(70, 20, jx + 2.0, gy - 0.2, dx + 0.2, gy + 0.2)
    box(70, 20, dx - 0.2, dy - 0.2, dx + 0.2, gy + 0.2)
    stack(dx, dy, 3)


def high_driver(box, stack, gate_at, driver_at):
    gx, gy, dx, dy = gate_piece(box, stack, gate_at, driver_at)
    # met4 from the piece's end to the driver
    box(70, 44, gx + 179.7, gy - 0.1, gx + 179.9, gy + 0.1)
    box(71, 20, gx + 179.5, gy - 0.3, dx + 0.3, gy + 0.3)
    box(70, 44, dx - 0.1, gy - 0.1, dx + 0.1, gy + 0.1)
    box(70, 20, dx - 0.2, dy - 0.2, dx + 0.2, gy + 0.2)
    stack(dx, dy, 3)


def low_driver(box, stack, gate_at, driver_at):
    gx, gy, dx, dy = gate_piece(box, stack, gate_at, driver_at)
    # met2 from the piece's end to the driver
    box(69, 44, gx + 179.7, gy - 0.1, gx + 179.9, gy + 0.1)
    box(69, 20, gx + 179.6, gy - 0.2, dx + 0.2, gy + 0.2)
    box(69, 20, dx - 0.2, dy - 0.2, dx + 0.2, gy + 0.2)
    stack(dx, dy, 2)


with open(os.path.join(out, "TCELL.lef"), "w") as handle:
    handle.write(LEF)
for name, route in (("split", split), ("high_driver", high_driver), ("low_driver", low_driver)):
    write_case(name, route)
with open(os.path.join(out, "expect.txt"), "w") as handle:
    handle.write("split FAIL met3 u_gate/A\nhigh_driver FAIL met3 u_gate/A\nlow_driver PASS - -\n")
print(f"cases written to {out}")
