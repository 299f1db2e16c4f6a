import re

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\"])+')


class SaifError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def parse(path):
    """Read a SAIF file into nested lists of tokens."""
    with open(path) as handle:
        text = handle.read()
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise SaifError(f"{path}: unbalanced parentheses")
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][:1] != ["SAIFILE"]:
        raise SaifError(f"{path}: not a SAIF file")
    return stack[0][0]


def header(tree, key):
    for item in tree:
        if isinstance(item, list) and item and item[0] == key:
            return item[1:]
    raise SaifError(f"no {key} in the SAIF header")


def find_instance(tree, path):
    """The INSTANCE group at path, a list of instance names from the top."""
    node = tree
    for name in path:
        for item in node:
            if isinstance(item, list) and item[:1] == ["INSTANCE"] and unescape(item[1]) == name:
                node = item
                break
        else:
            raise SaifError(f"no instance {'/'.join(path)} in the SAIF file")
    return node


def nets(instance):
    """Toggle records of the nets directly in an INSTANCE group, by name."""
    records = {}
    for item in instance:
        if not (isinstance(item, list) and item[:1] == ["NET"]):
            continue
        for entry in item[1:]:
            if not isinstance(entry, list) or not entry:
                raise SaifError(f"NET entry not understood: {entry}")
            values = {}
            for field in entry[1:]:
                if not (isinstance(field, list) and len(field) == 2):
                    raise SaifError(f"field of {entry[0]} not understood: {field}")
                values[field[0]] = int(field[1])
            for key in ("T0", "T1", "TX", "TC"):
                if key not in values:
                    raise SaifError(f"{entry[0]} has no {key}")
            records[unescape(entry[0])] = values
    return records


def plain_name(name):
    """Instance name as power.tcl renames it: characters other than letters, digits, _ and . become _XX."""
    return re.sub(r"[^A-Za-z0-9_.]", lambda match: f"_{ord(match.group(0)):02x}", name)


def record_text(name, values):
    fields = " ".join(f"({key} {values[key]})" for key in ("T0", "T1", "TX", "TC") if key in values)
    return f"({escape(name)} {fields})"


def write_pins(path, duration, timescale, scope, ports, cells):
    """Write a SAIF file with the ports in scope and one INSTANCE of each cell with its pins."""
    with open(path, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        handle.write(f"(TIMESCALE {' '.join(timescale)})\n(DURATION {duration})\n")
        for name in scope:
            handle.write(f"(INSTANCE {escape(name)}\n")
        handle.write("(NET\n")
        for name, values in ports.items():
            handle.write(record_text(name, values) + "\n")
        handle.write(")\n")
        for cell, pins in cells.items():
            handle.write(f"(INSTANCE {plain_name(cell)}\n(NET\n")
            for pin, values in pins.items():
                handle.write(record_text(pin, values) + "\n")
            handle.write("))\n")
        handle.write(")" * len(scope) + "\n)\n")
