# The stream puts block pins on the pin datatype only and the router's access
# wire ends short of the die edge, so each pin is drawn on its metal too, for
# the abutted instances of the stack to connect.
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
