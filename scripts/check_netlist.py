import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[\[\]():;.,{}=#]|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: (direction, msb, lsb)
        self.port_order = []
        self.instances = []    # (master, name, {pin bit: net})
        self.aliases = []      # (left net, right net) from assign


def _name(token):
    return token[1:] if token.startswith("\\") else token


def _expression_bits(tokens):
    """Bits of a connection, most significant first."""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            end = tokens.index("]", index)
            inner = tokens[index + 2:end]
            if ":" in inner:
                msb, lsb = int(inner[0]), int(inner[2])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{_name(token)}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                bits.append(f"{_name(token)}[{inner[0]}]")
            index = end + 1
            continue
        bits.append(_name(token))
        index += 1
    return bits


def read(path):
    """Returns the modules of a netlist by name."""
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    modules = {}
    statement = []
    module = None
    for token in TOKEN.findall(text):
        if token == "endmodule":
            modules[module.name] = module
            module = None
            statement = []
            continue
        statement.append(token)
        if token != ";":
            continue
        words = statement[:-1]
        statement = []
        if not words:
            continue
        head = words[0]
        if head == "module":
            module = Module(_name(words[1]))
        elif module is None:
            raise ValueError(f"{path}: statement outside a module: {' '.join(words[:6])}")
        elif head in ("input", "output", "inout"):
            _declare(module, head, words[1:])
        elif head in ("wire", "supply0", "supply1", "tri"):
            continue
        elif head == "assign":
            equal = words.index("=")
            left = _expression_bits(words[1:equal])
            right = _expression_bits(words[equal + 1:])
            if len(left) != len(right):
                raise ValueError(f"{path}: assign of unequal widths in {module.name}")
            module.aliases.extend(zip(left, right))
        else:
            _instance(module, words, path)
    if module is not None:
        raise ValueError(f"{path}: module {module.name} has no endmodule")
    return modules


def _declare(module, direction, words):
    msb = lsb = None
    if words and words[0] == "[":
        msb, lsb = int(words[1]), int(words[3])
        words = words[5:]
    for word in words:
        if word == ",":
            continue
        name = _name(word)
        module.ports[name] = (direction, msb, lsb)
        module.port_order.append(name)


def _instance(module, words, path):
    master = _name(words[0])
    index = 1
    if words[index] == "#":
        raise ValueError(f"{path}: parameters on an instance of {master} are not read")
    name = _name(words[index])
    body = words[index + 2:-1]
    pins = {}
    position = 0
    while position < len(body):
        if body[position] != ".":
            position += 1
            continue
        pin = _name(body[position + 1])
        depth = 0
        start = position + 2
        end = start
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = _expression_bits(body[start + 1:end])
        position = end + 1
    module.instances.append((master, name, pins))


def port_bits(module, port):
    direction, msb, lsb = module.ports[port]
    if msb is None:
        return [port]
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def top_module(modules, path):
    """The one module of a file that no other module of it instantiates."""
    used = {master for module in modules.values() for master, _, _ in module.instances}
    tops = sorted(name for name in modules if name not in used)
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top modules ({', '.join(tops) or 'none'})")
    return tops[0]


if __name__ == "__main__":
    import argparse
    import sys

    parser = argparse.ArgumentParser(description="Print the top module of a netlist.")
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        print(top_module(read(args.netlist), args.netlist))
    except (OSError, ValueError) as error:
        sys.exit(f"netlist: {error}")
