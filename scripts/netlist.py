import re

SPARE = re.compile(r"^spare_g\d+_[a-z0-9]+_\d+$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
PORT_DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")$")
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")


class NetlistError(Exception):
    pass


def plain(name):
    """Drop the escape of an escaped identifier."""
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top=None):
        self.path = path
        self.ports = {}          # port bit -> direction
        self.instances = {}      # name -> (master, {pin: net})
        self.drivers = {}        # net -> (instance, pin)
        self.loads = {}          # net -> [(instance, pin)]
        self.top = None
        self._read(top)

    def _read(self, top):
        with open(self.path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"\bmodule\s+(" + IDENTIFIER + r")\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not modules:
            raise NetlistError(f"{self.path}: no module")
        chosen = [m for m in modules if top is None or plain(m[0]) == top]
        if len(chosen) != 1:
            raise NetlistError(f"{self.path}: module {top} found {len(chosen)} times")
        self.top = plain(chosen[0][0])
        body = chosen[0][2]

        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = PORT_DECLARATION.match(statement)
            if declaration:
                kind, msb, lsb, name = declaration.groups()
                if kind == "wire":
                    continue
                name = plain(name)
                if msb is None:
                    self.ports[name] = kind
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    for bit in range(low, high + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                continue
            instance = INSTANCE.match(statement)
            if instance is None:
                raise NetlistError(f"{self.path}: statement not understood: {statement[:120]}")
            master, name, body_text = instance.groups()
            pins = {}
            rest = CONNECTION.sub("", body_text).replace(",", "").strip()
            if rest:
                raise NetlistError(f"{self.path}: connection not understood in {plain(name)}: {rest[:80]}")
            for pin, net in CONNECTION.findall(body_text):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = plain(bit)
                elif net:
                    pins[pin] = plain(net)
            self.instances[plain(name)] = (master, pins)

    def connect(self, cells):
        """Index drivers and loads by the pin directions of the LEF macros."""
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                raise NetlistError(f"no LEF macro {master} for {name}")
            outputs = cells[master][0]
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def idle_spares(self):
        """Spare cells (spare_gNN_KIND_M) whose every pin but their outputs is on the net of a tie-low cell.
        A spare that a metal-only change has put to use is no longer idle and counts as logic."""
        idle = set()
        for name, (master, pins) in self.instances.items():
            if not SPARE.match(name) or master.startswith("TIELO"):
                continue
            tied = True
            for pin, net in pins.items():
                driver = self.drivers.get(net)
                if driver == (name, pin):
                    continue
                if driver is None or not self.instances[driver[0]][0].startswith("TIELO"):
                    tied = False
            if tied:
                idle.add(name)
        for name, (master, pins) in self.instances.items():
            if SPARE.match(name) and master.startswith("TIELO"):
                loads = [load for net in pins.values() for load, _ in self.loads.get(net, [])]
                if loads and all(load in idle for load in loads):
                    idle.add(name)
        return idle

    def clock_source(self, instance, pin="CLK"):
        """Clock port behind a clock pin and the clock gates on the way, through buffers and inverters."""
        gates = []
        net = self.instances[instance][1].get(pin)
        for _ in range(64):
            if net is None:
                raise NetlistError(f"{instance}/{pin}: the clock path ends on an open pin")
            if net in self.ports and self.ports[net] == "input":
                return net, gates
            if net not in self.drivers:
                raise NetlistError(f"{instance}/{pin}: clock net {net} has no driver")
            driver, driver_pin = self.drivers[net]
            master = self.instances[driver][0]
            if master.startswith("ICG") and driver_pin == "GCLK":
                gates.append(driver)
                net = self.instances[driver][1].get("CLK")
            elif re.match(r"(BUF|HB\d|INV|CKINV)", master) and driver_pin == "Y":
                net = self.instances[driver][1].get("A")
            else:
                raise NetlistError(f"{instance}/{pin}: clock passes through {driver} ({master})")
        raise NetlistError(f"{instance}/{pin}: clock path longer than 64 cells")


def lef_pins(paths):
    """Output and input pin names of every macro in the LEF files, by macro."""
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = (set(), set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    outputs, inputs = cells[macro]
                    (outputs if words[1] == "OUTPUT" else inputs).add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return cells
