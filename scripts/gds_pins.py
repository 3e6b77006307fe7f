"""Copies the top cell's pin shapes onto the drawing layers of the same metal."""
import sys

import klayout.db as db

# sky130 metal layers: (layer, pin datatype, drawing datatype)
METALS = {
    "met1": (68, 16, 20),
    "met2": (69, 16, 20),
    "met3": (70, 16, 20),
    "met4": (71, 16, 20),
    "met5": (72, 16, 20),
}


def main(source, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"no single top cell in {source}")
    copied = 0
    for name, (number, pin, drawing) in METALS.items():
        pin_layer = layout.find_layer(number, pin)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, drawing)
        shapes = top.shapes(pin_layer)
        for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            top.shapes(drawing_layer).insert(shape)
            copied += 1
    if copied == 0:
        sys.exit(f"no pin shapes found in the top cell of {source}")
    layout.write(target)
    print(f"{top.name}: {copied} pin shapes copied to the drawing layers")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
