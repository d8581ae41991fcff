import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []        # port bit names, in declaration order
        self.direction = {}    # port bit name to "input" or "output"
        self.buses = {}        # bus name to (msb, lsb)
        self.instances = []    # (cell, name, {pin bit: net bit})
        self.aliases = []      # (left net bit, right net bit) from assign


def bits_of(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]


def parse(text):
    modules = {}
    stream = list(tokens(text))
    position = 0

    def peek():
        return stream[position] if position < len(stream) else None

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}' at token {position}")
        position += 1
        return token

    def range_of():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def expression(module):
        # one net bit, a bus, a bit select, a constant or a concatenation, MSB first
        token = peek()
        if token == "{":
            take("{")
            result = []
            while peek() != "}":
                result.extend(expression(module))
                if peek() == ",":
                    take(",")
            take("}")
            return result
        if token == ")":
            return []
        take()
        if "'" in token:
            return constant_bits(token)
        if peek() == "[":
            take("[")
            index = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                return bits_of(token, index, low)
            take("]")
            return [f"{token}[{index}]"]
        if token in module.buses:
            return bits_of(token, *module.buses[token])
        return [token]

    while position < len(stream):
        take("module")
        module = Module(take())
        while take() != ";":
            pass
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire", "reg"):
                msb_lsb = range_of() if peek() == "[" else None
                names = [take()]
                while peek() == ",":
                    take(",")
                    names.append(take())
                take(";")
                for name in names:
                    if msb_lsb:
                        module.buses[name] = msb_lsb
                        bits = bits_of(name, *msb_lsb)
                    else:
                        bits = [name]
                    if keyword in ("input", "output", "inout"):
                        module.ports.extend(bits)
                        for bit in bits:
                            module.direction[bit] = keyword
            elif keyword == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.aliases.extend(zip(left, right))
            else:
                cell = keyword
                name = take()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression(module)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, name, pins))
        take("endmodule")
        modules[module.name] = module
    return modules


# Pin directions of every module in a file of cell or macro models
def directions(text):
    result = {}
    for match in re.finditer(r"module\s+(\S+?)\s*[(#;](.*?)endmodule", text, flags=re.S):
        pins = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", match.group(2), flags=re.M):
            names = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration.group(2))
            for name in re.split(r"[\s,]+", names.strip()):
                if name:
                    pins[name] = declaration.group(1)
        result[match.group(1)] = pins
    return result


# Bits of a submodule's port, MSB first, as a parent connects them
def port_bits(module, pin):
    if pin in module.buses:
        return bits_of(pin, *module.buses[pin])
    return [pin]


# A design flattened to leaf cells, each net named by its path from the top
class Flat:

    def __init__(self, modules, top, directions):
        self.modules = modules
        self.directions = directions   # leaf cell to {pin: direction}
        self.cells = []                # (path, cell, {pin: net})
        self.parent = {}
        self.top = modules[top]
        self.expand(self.top, "", {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if b.startswith("1'b"):
                a, b = b, a
            self.parent[b] = a

    def expand(self, module, prefix, bound):
        def net(name):
            if name.startswith("1'b"):
                return name
            return bound.get(name, prefix + name)

        for left, right in module.aliases:
            self.join(net(left), net(right))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                child_bound = {}
                for pin, bits in pins.items():
                    for bit, parent_net in zip(port_bits(child, pin), bits):
                        child_bound[bit] = net(parent_net)
                self.expand(child, path + "/", child_bound)
                continue
            if cell not in self.directions:
                raise KeyError(f"no model of cell {cell} ({path})")
            flat_pins = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    flat_pins[pin] = net(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        flat_pins[f"{pin}[{len(bits) - 1 - index}]"] = net(bit)
            self.cells.append((path, cell, flat_pins))

    # drivers and loads of every net, after aliases are merged
    def connectivity(self):
        drivers = {}
        loads = {}
        for index, (path, cell, pins) in enumerate(self.cells):
            directions = self.directions[cell]
            for pin, name in pins.items():
                base = pin.split("[")[0]
                root = self.find(name)
                if directions.get(base, directions.get(pin)) == "output":
                    drivers.setdefault(root, []).append((index, pin))
                else:
                    loads.setdefault(root, []).append((index, pin))
        return drivers, loads
