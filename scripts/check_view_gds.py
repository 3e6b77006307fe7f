"""Holds the stream's top-level pins to the database's pins and met5 straps."""
import sys

import klayout.db as db

# sky130 metal layers: (layer, pin datatype, label datatype)
METALS = {
    "met1": (68, 16, 5),
    "met2": (69, 16, 5),
    "met3": (70, 16, 5),
    "met4": (71, 16, 5),
    "met5": (72, 16, 5),
}
BOUNDARY = (235, 4)
SUPPLIES = ("VDD", "VSS")


def fail(message):
    print(f"FAIL views_gds: {message}")
    sys.exit(1)


def listed(kind, items):
    items = sorted(items)
    more = f" and {len(items) - 10} more" if len(items) > 10 else ""
    return f"{len(items)} {kind}: {'; '.join(' '.join(map(str, item)) for item in items[:10])}{more}"


def read_database_pins(path):
    pins, straps = set(), {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 8:
                fail(f"{path}:{number}: unread line")
            kind, name, layer, edge = fields[:4]
            box = tuple(int(value) for value in fields[4:])
            if kind == "pin":
                pins.add((name, layer, edge) + box)
            elif kind == "strap":
                straps[(layer,) + box] = name
            else:
                fail(f"{path}:{number}: unknown kind {kind}")
    return pins, straps


def edge_of(box, die):
    edges = ""
    if box.left == die.left:
        edges += "W"
    if box.right == die.right:
        edges += "E"
    if box.bottom == die.bottom:
        edges += "S"
    if box.top == die.top:
        edges += "N"
    return edges


def main(gds, pins_file):
    expected_pins, expected_straps = read_database_pins(pins_file)
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    if top is None:
        fail(f"no single top cell in {gds}")
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None or top.shapes(boundary).is_empty():
        fail(f"{gds}: no outline on {BOUNDARY[0]}/{BOUNDARY[1]}")
    die = db.Box()
    for shape in top.shapes(boundary).each():
        die += shape.bbox()

    found_pins, found_straps, problems = set(), {}, []
    for layer_name, (number, pin_datatype, label_datatype) in METALS.items():
        pin_layer = layout.find_layer(number, pin_datatype)
        label_layer = layout.find_layer(number, label_datatype)
        shapes = []
        if pin_layer is not None:
            for shape in top.shapes(pin_layer).each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
                shapes.append((shape.bbox(), []))
        if label_layer is not None:
            for shape in top.shapes(label_layer).each(db.Shapes.STexts):
                point = shape.text.trans.disp
                holders = [names for box, names in shapes if box.contains(db.Point(point.x, point.y))]
                if not holders:
                    problems.append(f"label {shape.text.string} on {layer_name} outside every pin shape")
                for names in holders:
                    names.append(shape.text.string)
        for box, names in shapes:
            corners = (box.left, box.bottom, box.right, box.top)
            supplies = [name for name in names if name in SUPPLIES]
            signals = sorted(set(names) - set(SUPPLIES))
            if layer_name == "met5" and not signals:
                found_straps[(layer_name,) + corners] = supplies
            elif len(signals) == 1:
                found_pins.add((signals[0], layer_name, edge_of(box, die)) + corners)
            else:
                problems.append(f"pin shape {corners} on {layer_name} labelled {signals or 'nothing'}")

    missing = expected_pins - found_pins
    extra = found_pins - expected_pins
    if missing:
        problems.append(listed("database pins not in the stream", missing))
    if extra:
        problems.append(listed("stream pins not in the database", extra))
    missing_straps = set(expected_straps) - set(found_straps)
    extra_straps = set(found_straps) - set(expected_straps)
    if missing_straps:
        problems.append(listed("database met5 straps not a pin in the stream", missing_straps))
    if extra_straps:
        problems.append(listed("met5 pin shapes in the stream that are no strap", extra_straps))
    labelled = set()
    for key, names in found_straps.items():
        for name in names:
            labelled.add(name)
            if key in expected_straps and expected_straps[key] != name:
                problems.append(f"label {name} on a {expected_straps[key]} strap at {key[1:]}")
    if labelled != set(SUPPLIES):
        problems.append(f"supply labels {sorted(labelled)} on met5, expected {list(SUPPLIES)}")
    if problems:
        fail(f"{gds}: " + ", ".join(problems))
    print(f"PASS views_gds: {gds} holds the {len(expected_pins)} signal pins of the database on their layers "
          f"and edges, and its {len(expected_straps)} met5 straps as VDD and VSS pins")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        fail("usage: check_view_gds.py GDS DATABASE_PINS")
    main(sys.argv[1], sys.argv[2])
