# Copies the top cell's pin shapes (datatype 16) of each metal to its drawing datatype
# (20), since the kit's decks read a pin as metal only there.
import os

import pya

path = gds
layout = pya.Layout()
layout.read(path)
top = layout.top_cell()
metals = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
copied = 0
for name, number in metals.items():
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1
layout.write(path + ".tmp.gds")
os.replace(path + ".tmp.gds", path)
print(f"gds pins: {copied} pin shapes copied to the drawing layers of {top.name}")
