#!/usr/bin/env python3
"""Pin order of a block: edge, place along the edge, layer and position of
every signal pin, from the routed DEF, checked against the block's LEF."""

import csv
import re
import sys

EDGES = ("west", "north", "east", "south")


class PinError(Exception):
    pass


# DEF orientation to a transform of a pin shape about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def statements(text):
    return [part.split() for part in text.split(";") if part.strip()]


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        raise PinError(f"{path}: no UNITS, DIEAREA or PINS section")
    corners = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    if len(corners) != 4:
        raise PinError(f"{path}: the die is not a rectangle of two points")
    return int(units.group(1)), corners, [parse_pin(words) for words in statements(pins.group(1))]


def parse_pin(words):
    if words[0] != "-" or len(words) < 2:
        raise PinError(f"unreadable pin statement: {' '.join(words[:6])}")
    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "special": False, "ports": []}
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+":
            index += 1
            continue
        if word in ("NET", "DIRECTION", "USE"):
            pin[word.lower() if word != "NET" else "net"] = words[index + 1]
            index += 2
        elif word == "SPECIAL":
            pin["special"] = True
            index += 1
        elif word == "PORT":
            port = {"shapes": [], "at": None}
            pin["ports"].append(port)
            index += 1
        elif word == "LAYER":
            if port is None:
                port = {"shapes": [], "at": None}
                pin["ports"].append(port)
            layer = words[index + 1]
            index += 2
            while words[index] != "(":
                index += 2
            numbers = [int(words[index + k]) for k in (1, 2, 5, 6)]
            port["shapes"].append((layer, numbers))
            index += 8
        elif word in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "at": None}
                pin["ports"].append(port)
            port["at"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 6
        elif word in ("POLYGON", "VIA"):
            raise PinError(f"{pin['name']}: {word} shapes are not read")
        else:
            index += 1
    return pin


def read_lef_pins(path, block):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(block)}\n(.*?)^END {re.escape(block)}", text, re.M | re.S)
    if not macro:
        raise PinError(f"{path}: no MACRO {block}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        pins[name] = {"use": use.group(1) if use else "SIGNAL",
                      "layers": set(re.findall(r"LAYER (\S+) ;", body))}
    return pins


def place(pin, die):
    xl, yl, xh, yh = die
    found = {}
    for port in pin["ports"]:
        if port["at"] is None:
            raise PinError(f"{pin['name']}: a port is not placed")
        x0, y0, orientation = port["at"]
        if orientation not in ORIENTATIONS:
            raise PinError(f"{pin['name']}: orientation {orientation}")
        for layer, (ax, ay, bx, by) in port["shapes"]:
            points = [ORIENTATIONS[orientation](ax, ay), ORIENTATIONS[orientation](bx, by)]
            left, right = sorted(x0 + p[0] for p in points)
            bottom, top = sorted(y0 + p[1] for p in points)
            touched = [edge for edge, hit in zip(EDGES, (left == xl, top == yh, right == xh, bottom == yl)) if hit]
            if len(touched) > 1:
                raise PinError(f"{pin['name']}: the shape on {layer} sits in a corner ({', '.join(touched)})")
            if touched:
                found.setdefault(touched[0], []).append((layer, (left + right) / 2, (bottom + top) / 2))
    if not found:
        raise PinError(f"{pin['name']}: no shape reaches an edge of the die")
    if len(found) > 1:
        raise PinError(f"{pin['name']}: shapes on several edges ({', '.join(sorted(found))})")
    edge, shapes = next(iter(found.items()))
    layers = sorted({layer for layer, _, _ in shapes})
    x = sum(shape[1] for shape in shapes) / len(shapes)
    y = sum(shape[2] for shape in shapes) / len(shapes)
    return edge, layers, x, y


def main(arguments):
    if len(arguments) != 4:
        sys.exit("usage: pin_order.py BLOCK DEF LEF OUT.csv")
    block, def_path, lef_path, out_path = arguments
    units, die, pins = read_def(def_path)
    lef_pins = read_lef_pins(lef_path, block)

    # Supply pins are straps over the block, not edge pins
    signals = [pin for pin in pins if not pin["special"] and pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin["name"] for pin in pins if pin not in signals]
    lef_signals = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}

    faults = []
    names = {pin["name"] for pin in signals}
    for name in sorted(names - lef_signals):
        faults.append(f"{name}: in the DEF, not in the LEF")
    for name in sorted(lef_signals - names):
        faults.append(f"{name}: in the LEF, not in the DEF")

    rows = []
    for pin in signals:
        try:
            edge, layers, x, y = place(pin, die)
        except PinError as error:
            faults.append(str(error))
            continue
        if pin["name"] in lef_pins and not set(layers) <= lef_pins[pin["name"]]["layers"]:
            faults.append(f"{pin['name']}: on {'/'.join(layers)} in the DEF, "
                          f"{'/'.join(sorted(lef_pins[pin['name']]['layers']))} in the LEF")
        along = x if edge in ("north", "south") else y
        rows.append([pin["name"], pin["direction"].lower(), edge, along, "/".join(layers), x / units, y / units])

    if faults:
        for fault in faults:
            print(f"pin_order: {block}: {fault}", file=sys.stderr)
        print(f"pin_order: {block}: FAIL, {len(faults)} faults", file=sys.stderr)
        return 1

    # Order along each edge: west and east from south to north, north and south from west to east
    rows.sort(key=lambda row: (EDGES.index(row[2]), row[3], row[0]))
    counts = {edge: 0 for edge in EDGES}
    with open(out_path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["pin", "direction", "edge", "order", "layer", "x_um", "y_um"])
        for name, direction, edge, _, layer, x, y in rows:
            counts[edge] += 1
            writer.writerow([name, direction, edge, counts[edge], layer, f"{x:.3f}", f"{y:.3f}"])

    print(f"pin_order: {block}: {len(rows)} signal pins, as in the LEF "
          f"({', '.join(f'{edge} {counts[edge]}' for edge in EDGES)}); "
          f"supply pins not on an edge: {' '.join(supplies) or 'none'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (PinError, OSError, ValueError, IndexError) as error:
        print(f"pin_order: {error}", file=sys.stderr)
        sys.exit(1)
