# Copies the pin shapes of every metal layer onto its drawn layer, so that DRC
# sees the metal of the block's pins. Run in KLayout:
#   klayout -zz -rd in_gds=IN -rd out_gds=OUT -r scripts/gds_pins.py
# The ASAP7 layer map streams a metal as layer/0 and its pins as layer/251.
import sys

import pya

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}

layout = pya.Layout()
layout.read(in_gds)  # noqa: F821, set by -rd
top = layout.top_cell()

copied = 0
for name, number in METALS.items():
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    drawn = layout.layer(number, DRAWN_DATATYPE)
    shapes = top.shapes(pins)
    for shape in shapes.each():
        top.shapes(drawn).insert(shape.polygon if not shape.is_box() else shape.box)
        copied += 1
    print(f"gds_pins: {name} {shapes.size()} pin shapes copied to {number}/{DRAWN_DATATYPE}")

if copied == 0:
    print("gds_pins: no pin shapes in the top cell")
    sys.exit(1)
layout.write(out_gds)  # noqa: F821
print(f"gds_pins: wrote {out_gds} with {copied} pin shapes drawn")  # noqa: F821
