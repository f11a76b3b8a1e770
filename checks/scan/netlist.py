import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<bad>.)
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


@dataclass
class Port:
    direction: str
    msb: int | None = None
    lsb: int | None = None

    def bits(self, name):
        if self.msb is None:
            return [name]
        step = -1 if self.msb >= self.lsb else 1
        return [bit_name(name, index) for index in range(self.msb, self.lsb + step, step)]


@dataclass
class Instance:
    master: str
    name: str
    connections: dict  # pin name -> net bits, most significant first


@dataclass
class Module:
    name: str
    path: str
    port_order: list = field(default_factory=list)
    ports: dict = field(default_factory=dict)
    vectors: dict = field(default_factory=dict)
    wires: list = field(default_factory=list)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


# An escaped vector keeps a space before its index, so that the bit reads back as the same net.
def bit_name(name, index):
    return f"{name} [{index}]" if name.startswith("\\") else f"{name}[{index}]"


def display(name):
    return name[1:] if name.startswith("\\") else name


# PARSER

class Parser:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "bad":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            self.tokens.append((kind, match.group(), match.start()))
        self.position = 0

    def fail(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self, ahead=0):
        index = self.position + ahead
        if index >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[index]

    def take(self, text=None, kind=None):
        token = self.peek()
        if (text is not None and token[1] != text) or (kind is not None and token[0] != kind):
            wanted = text if text is not None else kind
            self.fail(token[2], f"expected {wanted}, found {token[1]!r}")
        self.position += 1
        return token

    def identifier(self):
        token = self.peek()
        if token[0] not in ("name", "escaped"):
            self.fail(token[2], f"expected a name, found {token[1]!r}")
        self.position += 1
        return token[1]

    def integer(self):
        return int(self.take(kind="number")[1])

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            found.append(self.module())
        return found

    def module(self):
        self.take("module")
        module = Module(self.identifier(), self.path)
        self.take("(")
        while self.peek()[1] != ")":
            module.port_order.append(self.identifier())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")

        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take("endmodule")
                return module
            if token[1] in DIRECTIONS or token[1] == "wire":
                self.declaration(module)
            elif token[1] == "assign":
                self.assign(module)
            elif token[0] in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail(token[2], f"unexpected {token[1]!r}")

    def declaration(self, module):
        keyword = self.take()[1]
        msb = lsb = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
        while True:
            name = self.identifier()
            if msb is not None:
                module.vectors[name] = (msb, lsb)
            if keyword in DIRECTIONS:
                module.ports[name] = Port(keyword, msb, lsb)
            else:
                module.wires.append(name)
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def assign(self, module):
        token = self.take("assign")
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            self.fail(token[2], f"assign of {len(source)} bits to {len(target)}")
        module.assigns.append((target, source))

    def instance(self, module):
        master = self.identifier()
        if self.peek()[1] == "#":
            self.fail(self.peek()[2], "parameterized instance")
        name = self.identifier()
        connections = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, connections))

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if token[0] == "constant":
            self.take()
            return constant_bits(token[1])
        name = self.identifier()
        if self.peek()[1] != "[":
            if name in module.vectors:
                msb, lsb = module.vectors[name]
                return Port("wire", msb, lsb).bits(name)
            return [name]
        self.take("[")
        high = self.integer()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.integer()
            self.take("]")
            return Port("wire", high, low).bits(name)
        self.take("]")
        return [bit_name(name, high)]


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    radix, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if radix == "b":
        binary = digits
    elif radix == "h":
        binary = "".join("xxxx" if digit == "x" else "zzzz" if digit == "z" else f"{int(digit, 16):04b}"
                         for digit in digits)
    elif radix == "d" and digits.isdigit():
        binary = f"{int(digits):b}"
    else:
        raise NetlistError(f"constant {text} is not supported")
    size = int(width) if width else len(binary)
    binary = binary.rjust(size, "0")[-size:]
    return [f"1'b{bit}" for bit in binary]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(path, text).modules()


# The module with only the instances whose indices are in keep
def write_module(module, keep, path):
    def name_text(name):
        return name + " " if name.startswith("\\") else name

    def bits_text(bits):
        texts = [name_text(bit) for bit in bits]
        return texts[0] if len(texts) == 1 else "{" + ", ".join(texts) + "}"

    def range_text(name):
        if name not in module.vectors:
            return ""
        msb, lsb = module.vectors[name]
        return f"[{msb}:{lsb}] "

    used = set()
    for target, source in module.assigns:
        used.update(target + source)
    for index in keep:
        for bits in module.instances[index].connections.values():
            used.update(bits)
    used_vectors = {bit.rsplit("[", 1)[0].rstrip() for bit in used if bit.endswith("]")}

    lines = [f"module {module.name} ({', '.join(name_text(port) for port in module.port_order)});"]
    for port in module.port_order:
        lines.append(f"  {module.ports[port].direction} {range_text(port)}{name_text(port)};")
    for wire in module.wires:
        if wire in used or (wire in module.vectors and wire in used_vectors):
            lines.append(f"  wire {range_text(wire)}{name_text(wire)};")
    for target, source in module.assigns:
        for left, right in zip(target, source):
            lines.append(f"  assign {name_text(left)} = {name_text(right)};")
    for index, instance in enumerate(module.instances):
        if index not in keep:
            continue
        connections = [f".{pin}({bits_text(bits) if bits else ''})" for pin, bits in instance.connections.items()]
        lines.append(f"  {instance.master} {name_text(instance.name)} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# CELL INTERFACES
# The kit's behavioural models hold much that this parser does not read, so only the module headers and port
# declarations are taken from them.

MODEL_MODULE = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
MODEL_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?"
                        r"([^;]*);", re.MULTILINE)


def read_interfaces(path):
    with open(path) as handle:
        text = handle.read()
    interfaces = {}
    for match in MODEL_MODULE.finditer(text):
        name, header, body = match.groups()
        ports = {}
        for port in MODEL_PORT.finditer(body):
            direction, msb, lsb, names = port.groups()
            for port_name in names.split(","):
                port_name = port_name.strip()
                if port_name:
                    ports[port_name] = Port(direction, None if msb is None else int(msb),
                                            None if lsb is None else int(lsb))
        order = [port.strip() for port in header.split(",") if port.strip()]
        if set(order) != set(ports):
            raise NetlistError(f"{path}: ports of {name} not all declared")
        interfaces[name] = (order, ports)
    return interfaces


# CONNECTIVITY

@dataclass
class Pin:
    instance: int  # index into the module's instances, or -1 for a port of the module
    pin: str  # pin bit, or port bit for a port


@dataclass
class Net:
    name: str
    drivers: list = field(default_factory=list)
    loads: list = field(default_factory=list)


# One module with its nets resolved, given the interface of every master it uses
class Design:
    def __init__(self, module, interfaces):
        self.module = module
        self.instances = module.instances
        self.by_name = {display(instance.name): index for index, instance in enumerate(module.instances)}
        self.alias = {}
        for target, source in module.assigns:
            for left, right in zip(target, source):
                self.join(left, right)

        self.nets = {}
        self.pin_nets = []
        for port_name in module.port_order:
            port = module.ports.get(port_name)
            if port is None:
                raise NetlistError(f"{module.path}: port {port_name} of {module.name} has no direction")
            for bit in port.bits(port_name):
                net = self.net(bit)
                if port.direction == "input":
                    net.drivers.append(Pin(-1, bit))
                else:
                    net.loads.append(Pin(-1, bit))

        for index, instance in enumerate(module.instances):
            if instance.master not in interfaces:
                raise NetlistError(f"{module.path}: no model for {instance.master} ({display(instance.name)})")
            order, ports = interfaces[instance.master]
            nets = {}
            for pin, bits in instance.connections.items():
                if pin not in ports:
                    raise NetlistError(f"{module.path}: {instance.master} has no pin {pin}")
                pin_bits = ports[pin].bits(pin)
                if not bits:
                    continue
                if len(bits) != len(pin_bits):
                    raise NetlistError(f"{module.path}: {display(instance.name)}.{pin} takes {len(pin_bits)} bits, "
                                       f"connected to {len(bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    if bit.startswith("1'b"):
                        continue
                    net = self.net(bit)
                    nets[pin_bit] = net.name
                    if ports[pin].direction == "output":
                        net.drivers.append(Pin(index, pin_bit))
                    else:
                        net.loads.append(Pin(index, pin_bit))
            self.pin_nets.append(nets)

    def join(self, left, right):
        left, right = self.root(left), self.root(right)
        if left != right:
            self.alias[right] = left

    def root(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def net(self, bit):
        name = self.root(bit)
        if name not in self.nets:
            self.nets[name] = Net(name)
        return self.nets[name]

    def net_of(self, index, pin_bit):
        name = self.pin_nets[index].get(pin_bit)
        return None if name is None else self.nets[name]

    def port_net(self, bit):
        return self.nets.get(self.root(bit))
