# Block pins drawn in metal
# The stream of the final DEF puts each block pin's rectangle on the pin
# datatype (n/251) only, and the router's access wire ends at the access
# point inside it, short of the die edge. The instances of the stack connect
# their feedthrough pins by abutment, so each pin's rectangle is drawn on its
# metal (n/0) too, in the top cell, where it overlaps only its own net's wire.
# Run as: klayout -zz -rd in_file=IN.gds -rd out_file=OUT.gds -rd top=NAME -r flow/pin_metal.py
import sys

import pya

PIN, DRAWN = 251, 0
METALS = [19, 20] + [10 * n for n in range(3, 10)]

layout = pya.Layout()
layout.read(in_file)  # noqa: F821 (set by -rd)
top = layout.cell(top)  # noqa: F821
if top is None:
    print("pin_metal: no top cell")
    sys.exit(1)
drawn = 0
for number in METALS:
    pins = layout.find_layer(number, PIN)
    if pins is None:
        continue
    metal = layout.layer(number, DRAWN)
    for shape in top.shapes(pins).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(metal).insert(shape.polygon)
            drawn += 1
if drawn == 0:
    print("pin_metal: no pin shape found in the top cell")
    sys.exit(1)
layout.write(out_file)  # noqa: F821
print(f"pin_metal: {drawn} pin rectangles drawn in metal")
