# ---------------------------------------------------------------------------
# pin_order.py - pin order table of a level from its DEF
# ---------------------------------------------------------------------------

import hashlib
import re
import sys

SIDES = ["north", "east", "south", "west"]


def pins_section(path):
    units = None
    die = None
    lines = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                lines.append(line)
    if units is None or die is None or not inside:
        sys.exit(f"pin_order: {path} lacks UNITS, DIEAREA or PINS")
    if len(die) != 4:
        sys.exit(f"pin_order: the die of {path} is not a rectangle")
    return units, die, " ".join(lines)


# Shape of a pin in die coordinates, turned by its placement
def place(rect, x, y, orient):
    x0, y0, x1, y1 = rect
    turns = {
        "N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v),
        "W": lambda u, v: (-v, u), "E": lambda u, v: (v, -u),
        "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v),
        "FW": lambda u, v: (v, u), "FE": lambda u, v: (-v, -u),
    }
    corners = [turns[orient](u, v) for u, v in ((x0, y0), (x1, y1))]
    xs = sorted(x + u for u, _ in corners)
    ys = sorted(y + v for _, v in corners)
    return xs[0], ys[0], xs[1], ys[1]


# The two corners in parentheses after a LAYER, past any MASK or SPACING
def rectangle(words, index):
    numbers = []
    inside = False
    while len(numbers) < 4 and index < len(words):
        if words[index] == "(":
            inside = True
        elif words[index] == ")":
            inside = False
        elif inside:
            numbers.append(int(words[index]))
        index += 1
    return numbers


def parse_pins(text):
    pins = []
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        direction = "INOUT"
        use = "SIGNAL"
        shapes = []
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                direction = words[index + 1]
            elif word == "USE":
                use = words[index + 1]
            elif word == "LAYER":
                pending.append((words[index + 1], rectangle(words, index + 2)))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = words[index + 5]
                shapes += [(layer, place(rect, x, y, orient)) for layer, rect in pending]
                pending = []
            index += 1
        if not shapes:
            sys.exit(f"pin_order: pin {name} has no placed shape")
        pins.append({"name": name, "direction": direction.lower(), "use": use.lower(), "shapes": shapes})
    return pins


def side_of(box, die):
    x0, y0, x1, y1 = box
    if y0 <= die[1]:
        return "south"
    if y1 >= die[3]:
        return "north"
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    return "area"


def rows_of(pins, units, die):
    rows = []
    for pin in pins:
        layers = sorted({layer for layer, _ in pin["shapes"]})
        sides = {side_of(box, die) for _, box in pin["shapes"]}
        if len(pin["shapes"]) == 1 and sides != {"area"}:
            layer, (x0, y0, x1, y1) = pin["shapes"][0]
            side = sides.pop()
            x = (x0 + x1) / 2 - die[0]
            y = (y0 + y1) / 2 - die[1]
            offset = x if side in ("north", "south") else y
            rows.append([pin["name"], pin["direction"], pin["use"], side, layer,
                         f"{offset / units:.3f}", f"{x / units:.3f}", f"{y / units:.3f}", "1"])
        else:
            rows.append([pin["name"], pin["direction"], pin["use"], "area", " ".join(layers),
                         "", "", "", str(len(pin["shapes"]))])
    order = SIDES + ["area"]
    rows.sort(key=lambda row: (order.index(row[3]), float(row[5] or 0), row[0]))
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_order.py LEVEL DEF")
    level, path = sys.argv[1:]
    units, die, text = pins_section(path)
    rows = rows_of(parse_pins(text), units, die)
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    print(f"# pins_{level}.csv - pin order of {level}")
    print(f"# Written by scripts/pin_order.py from {path} (sha256 {digest.hexdigest()[:16]}).")
    print(f"# Die {width:.3f} x {height:.3f} um. Offsets in um to the pin's centre, from the west end of the")
    print("# north and south edges and from the south end of the east and west edges. Supply pins")
    print("# cover the area with the number of shapes given.")
    print("port,direction,use,side,layer,offset_um,x_um,y_um,shapes")
    for row in rows:
        print(",".join(row))
    counts = {side: sum(1 for row in rows if row[3] == side) for side in SIDES + ["area"]}
    print(f"pin_order: {level} " + ", ".join(f"{side} {count}" for side, count in counts.items()), file=sys.stderr)


if __name__ == "__main__":
    main()
