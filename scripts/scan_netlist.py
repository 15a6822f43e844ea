"""Structural netlist reader and scan chain tracer."""
import pathlib
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")

# cells that pass a scan bit from A to Y
LINK_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING_CELLS = re.compile(r"^(INV|CKINV)")


def plain_name(name):
    """Return a name without the escape of an escaped identifier."""
    return name[1:] if name.startswith("\\") else name


def read_pin_directions(paths):
    """Map each module of the given Verilog files to its set of output pins."""
    outputs = {}
    for path in paths:
        module = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            header = re.match(r"\s*module\s+(\w+)", line)
            if header:
                module = header.group(1)
                outputs.setdefault(module, set())
                continue
            if module is None:
                continue
            declaration = re.match(r"\s*output\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+)", line)
            if declaration:
                for name in declaration.group(1).replace(";", "").split(","):
                    if name.strip():
                        outputs[module].add(name.strip())
            if re.match(r"\s*endmodule", line):
                module = None
    return outputs


class Netlist:
    """One flat module: ports, instances and the nets between them."""

    def __init__(self, path):
        self.path = str(path)
        self.module = None
        self.ports = {}
        self.instances = {}
        self._parse(pathlib.Path(path).read_text())
        self.loads = {}
        self.drivers = {}

    def _parse(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        spans = {}

        def statement_end(start):
            end = start
            while tokens[end] != ";":
                end += 1
            return end

        while position < len(tokens):
            token = tokens[position]
            if token == "module" and self.module is None:
                self.module = tokens[position + 1]
                position = statement_end(position) + 1
            elif token in ("input", "output", "inout"):
                end = statement_end(position)
                words = tokens[position + 1:end]
                span = None
                if words and words[0] == "[":
                    span = (int(words[1]), int(words[3]))
                    words = words[5:]
                for name in words:
                    if name != ",":
                        self.ports[plain_name(name)] = token
                        spans[plain_name(name)] = span
                position = end + 1
            elif token in ("wire", "reg", "assign", "supply0", "supply1", "tri"):
                if token == "assign":
                    raise ValueError(f"{self.path}: assign statements are not read")
                position = statement_end(position) + 1
            elif token == "endmodule":
                break
            elif self.module is not None and re.match(r"[A-Za-z_\\]", token):
                # cell instance: MASTER NAME ( .PIN(expr), ... ) ;
                master = token
                name = plain_name(tokens[position + 1])
                if tokens[position + 2] != "(":
                    raise ValueError(f"{self.path}: cannot read the statement at {master} {name}")
                end = statement_end(position)
                self.instances[name] = (master, self._pins(tokens[position + 3:end - 1]))
                position = end + 1
            else:
                position += 1
        self.port_ranges = spans

    @staticmethod
    def _pins(words):
        pins = {}
        index = 0
        while index < len(words):
            if words[index] != ".":
                index += 1
                continue
            pin = plain_name(words[index + 1])
            depth = 0
            index += 2
            expression = []
            while True:
                word = words[index]
                if word == "(":
                    depth += 1
                    if depth == 1:
                        index += 1
                        continue
                elif word == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                expression.append(word)
                index += 1
            pins[pin] = Netlist._bits(expression)
        return pins

    @staticmethod
    def _bits(expression):
        """Return the nets of a pin expression, most significant bit first."""
        bits = []
        items = [word for word in expression if word not in ("{", "}")]
        index = 0
        while index < len(items):
            word = items[index]
            if word == ",":
                index += 1
                continue
            name = plain_name(word)
            if index + 1 < len(items) and items[index + 1] == "[":
                name = f"{name}[{items[index + 2]}]"
                index += 4
            else:
                index += 1
            bits.append(name)
        return bits

    def connect(self, outputs):
        """Build the driver and load maps; outputs maps masters to output pins."""
        self.loads = {}
        self.drivers = {}
        for name, direction in self.ports.items():
            for net in self._port_nets(name):
                if direction == "input":
                    self.drivers[net] = ("port", name)
                else:
                    self.loads.setdefault(net, []).append(("port", net))
        missing = set()
        for instance, (master, pins) in self.instances.items():
            if master not in outputs:
                if pins:
                    missing.add(master)
                continue
            for pin, nets in pins.items():
                width = len(nets)
                for offset, net in enumerate(nets):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    if pin in outputs[master]:
                        self.drivers[net] = (instance, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))
        if missing:
            raise ValueError(f"{self.path}: no pin directions for {sorted(missing)[:5]}")

    def _port_nets(self, name):
        span = self.port_ranges.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def pin_net(self, instance, pin):
        """Return the net on a pin, where a bus pin is written NAME[BIT]."""
        master, pins = self.instances[instance]
        bus = re.match(r"(.*)\[(\d+)\]$", pin)
        if pin in pins:
            nets = pins[pin]
            return nets[0] if len(nets) == 1 else None
        if bus and bus.group(1) in pins:
            nets = pins[bus.group(1)]
            return nets[len(nets) - 1 - int(bus.group(2))]
        return None

    def master(self, instance):
        return self.instances[instance][0]

    def follow_links(self, net):
        """Return the scan loads reachable from a net through buffers and inverters.

        Each result is (instance or 'port', pin, inversions on the way)."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance == "port":
                    found.append(("port", pin, inversions))
                    continue
                master = self.master(instance)
                if LINK_CELLS.match(master) and pin == "A":
                    output = self.pin_net(instance, "Y")
                    if output is not None:
                        pending.append((output, inversions + (1 if INVERTING_CELLS.match(master) else 0)))
                else:
                    found.append((instance, pin, inversions))
        return found

    def clock_root(self, instance, pin="CLK"):
        """Follow a clock pin back through buffers, inverters and clock gates to a port."""
        return self.net_root(self.pin_net(instance, pin))

    def net_root(self, net):
        for _ in range(64):
            if net is None or net not in self.drivers:
                return None
            driver, driver_pin = self.drivers[net]
            if driver == "port":
                return driver_pin
            master = self.master(driver)
            if LINK_CELLS.match(master):
                net = self.pin_net(driver, "A")
            elif master.startswith("ICG"):
                net = self.pin_net(driver, "CLK")
            else:
                return None
        return None



def escaped(name):
    """Return an instance name as a netlist writes it."""
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def _statement(text, instance):
    start = re.search(r"\s" + re.escape(escaped(instance).rstrip()) + r"\s*\(", text)
    if start is None:
        raise ValueError(f"no instance {instance}")
    return start.start(), text.index(";", start.end())


PIN_TEXT = r"\.{pin}\(\s*(\\\S+\s|[^)\s]+)\s*\)"


def pin_text(text, instance, pin):
    """Return the net of an instance pin as the netlist writes it."""
    start, end = _statement(text, instance)
    match = re.search(PIN_TEXT.format(pin=re.escape(pin)), text[start:end])
    if match is None:
        raise ValueError(f"no pin {pin} on {instance}")
    return match.group(1)


def rewire(text, instance, pin, net_text):
    """Return netlist text with one pin of an instance moved onto a net, written as the netlist writes it."""
    start, end = _statement(text, instance)
    changed, count = re.subn(PIN_TEXT.format(pin=re.escape(pin)), lambda match: f".{pin}({net_text})",
                             text[start:end], count=1)
    if count != 1:
        raise ValueError(f"no pin {pin} on {instance}")
    return text[:start] + changed + text[end:]
