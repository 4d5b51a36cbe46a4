"""Signal pins of a routed DEF as CSV: pin, direction, layer, centre x and y in um, side."""
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*)")
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"pin table: {path} lacks UNITS, DIEAREA or PINS")
    return int(units.group(1)), [int(value) for value in die.groups()], section.group(1)


def pins(section):
    for entry in section.split(";\n"):
        head = PIN.match(entry)
        if not head or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        layer = LAYER.search(entry)
        placed = PLACED.search(entry)
        if not (direction and layer and placed):
            sys.exit(f"pin table: can't read pin {head.group(1)}")
        yield head.group(1), direction.group(1), layer, placed


def side(x, y, die):
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_table.py ROUTED.def")
    units, die, section = read_def(sys.argv[1])
    print("pin,direction,layer,x_um,y_um,side")
    count = 0
    for name, direction, layer, placed in pins(section):
        if placed.group(3) != "N":
            sys.exit(f"pin table: pin {name} has orientation {placed.group(3)}")
        x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
        x = int(placed.group(1)) + (x1 + x2) / 2
        y = int(placed.group(2)) + (y1 + y2) / 2
        print(f"{name},{direction.lower()},{layer.group(1)},{x / units:.3f},{y / units:.3f},{side(x, y, die)}")
        count += 1
    if count == 0:
        sys.exit("pin table: no signal pins")


main()
