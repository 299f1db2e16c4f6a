import re
from dataclasses import dataclass, field

# DEF orientation of a pin's shapes about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}
WIRE_STARTS = ("ROUTED", "NEW", "FIXED", "COVER")


class DefError(Exception):
    pass


@dataclass
class Pin:
    name: str
    direction: str = "INPUT"
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)  # (layer, x1, y1, x2, y2) in database units


@dataclass
class Layout:
    units: int
    die: tuple
    pins: dict
    special_wires: dict  # net: [(layer, x1, y1, x2, y2)]


def statements(lines):
    """Yield each '- NAME ... ;' statement of a section as one list of tokens."""
    tokens = []
    for line in lines:
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            if tokens[0] == "-":
                yield tokens
            tokens = []


def read_point(tokens, index, previous=None):
    """Read '( x y )' or '( x y ext )' at index, with '*' repeating the previous point's value."""
    if tokens[index] != "(":
        raise DefError("expected a point at '%s'" % " ".join(tokens[index:index + 4]))
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise DefError("'*' in the first point of a wire")
            point.append(previous[axis])
        else:
            point.append(int(value))
    extension = int(values[2]) if len(values) > 2 else 0
    return point[0], point[1], extension, end + 1


def read_pin(tokens):
    pin = Pin(tokens[1])
    ports = []
    index = 2
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            raise DefError("pin %s: unexpected '%s'" % (pin.name, tokens[index]))
        key = tokens[index + 1]
        if key in ("NET", "DIRECTION", "USE"):
            if key == "DIRECTION":
                pin.direction = tokens[index + 2]
            elif key == "USE":
                pin.use = tokens[index + 2]
            index += 3
        elif key == "SPECIAL":
            index += 2
        elif key == "PORT":
            ports.append({"shapes": [], "place": None})
            index += 2
        elif key == "LAYER":
            if not ports:
                ports.append({"shapes": [], "place": None})
            layer = tokens[index + 2]
            index += 3
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            x1, y1, _, index = read_point(tokens, index)
            x2, y2, _, index = read_point(tokens, index)
            ports[-1]["shapes"].append((layer, x1, y1, x2, y2))
        elif key in ("PLACED", "FIXED", "COVER"):
            if not ports:
                raise DefError("pin %s is placed before it has a shape" % pin.name)
            x, y, _, index = read_point(tokens, index + 2)
            ports[-1]["place"] = (x, y, tokens[index])
            index += 1
        else:
            raise DefError("pin %s: '+ %s' is not read" % (pin.name, key))

    for port in ports:
        if port["place"] is None:
            raise DefError("pin %s has a port without placement" % pin.name)
        x0, y0, orient = port["place"]
        turn = ORIENTATIONS[orient]
        for layer, x1, y1, x2, y2 in port["shapes"]:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            pin.shapes.append((layer, x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by)))
    return pin


def read_wires(tokens):
    """Rectangles of a special net's paths. Special wires end flush with their points."""
    wires = []
    index = 0
    while index < len(tokens):
        if tokens[index] not in WIRE_STARTS:
            index += 1
            continue
        layer, width = tokens[index + 1], int(tokens[index + 2])
        index += 3
        while tokens[index] == "+":
            index += 3
        points = []
        while index < len(tokens) and tokens[index] == "(":
            x, y, extension, index = read_point(tokens, index, points[-1] if points else None)
            points.append((x, y, extension))
        if width % 2:
            raise DefError("special wire of odd width %d on %s" % (width, layer))
        half = width // 2
        for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
            if xa == xb and ya != yb:
                low, high = (ya - ea, yb + eb) if ya < yb else (yb - eb, ya + ea)
                wires.append((layer, xa - half, low, xa + half, high))
            elif ya == yb and xa != xb:
                low, high = (xa - ea, xb + eb) if xa < xb else (xb - eb, xa + ea)
                wires.append((layer, low, ya - half, high, ya + half))
            elif xa != xb:
                raise DefError("diagonal special wire on %s" % layer)
    return wires


def read_layout(path):
    """Units, die, pins and special wires of a DEF, read up to the end of its special nets."""
    units = die = None
    pins = {}
    special_wires = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise DefError("the die is not a rectangle")
                die = tuple(numbers)
            elif line.startswith("PINS"):
                for tokens in statements(section(handle, "PINS")):
                    pin = read_pin(tokens)
                    pins[pin.name] = pin
            elif line.startswith("SPECIALNETS"):
                for tokens in statements(section(handle, "SPECIALNETS")):
                    special_wires[tokens[1]] = read_wires(tokens)
                break
    if units is None or die is None:
        raise DefError("%s has no UNITS or DIEAREA" % path)
    if not pins:
        raise DefError("%s has no pins" % path)
    return Layout(units, die, pins, special_wires)


def section(handle, name):
    for line in handle:
        if line.startswith("END " + name):
            return
        yield line
