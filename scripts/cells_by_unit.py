#!/usr/bin/env python3
import argparse
import gzip
import re
import subprocess
import sys
from collections import Counter, defaultdict, deque

LIBERTY_TOKEN = re.compile(
    r"\b(cell|pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)"
    r"|\bdirection\s*:\s*\"?(\w+)"
    r"|\b(ff|latch)\s*\("
    r"|\b(clock_gating_integrated_cell|is_macro_cell|interface_timing)\s*:\s*\"?(\w+)"
    r"|\b(memory)\s*\("
    r"|\barea\s*:\s*([0-9.eE+-]+)"
)
# AO and OA cells (not AOI or OAI): the load enables and selects that
# a flop without an enable needs.
AO_OA = re.compile(r"^(AO|OA)[0-9]")
VERILOG_TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+"
    r"|'[01xXzZ]"
    r"|\d+"
    r"|\S"
)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"}
PORT = -1


def fail(message):
    sys.exit(f"cells_by_unit: {message}")


# LIBERTY

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, direction, state, flag, value, memory, area = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, {"pins": {}, "kind": "logic"})
                pin = None
            elif cell is None:
                continue
            elif area:
                if pin is None:
                    cell["area"] = float(area)
            elif group:
                pin = name
            elif direction and pin:
                cell["pins"][pin] = direction
            elif state:
                cell["kind"] = "register"
            elif flag == "clock_gating_integrated_cell":
                cell["kind"] = "clock gate"
            elif (flag and value == "true") or memory:
                cell["kind"] = "block"
    if not cells:
        fail("no liberty cell read")
    return cells


def pin_direction(library, master, pin):
    pins = library[master]["pins"]
    if pin in pins:
        return pins[pin]
    for name, direction in pins.items():
        if name.startswith(pin + "["):
            return direction
    fail(f"pin {pin} of {master} is in no liberty file given")


# NETLIST

def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return VERILOG_TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.aliases = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            fail("netlist ends inside a statement")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 6):self.position + 6])
            fail(f"expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def number(self):
        token = self.take()
        if not token.isdigit():
            fail(f"expected a number, found '{token}'")
        return int(token)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(plain(self.take()))
        self.skip_to(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in DECLARATIONS:
                self.declaration(module)
            elif token == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        while self.peek() in DECLARATIONS or self.peek() in ("signed", "unsigned"):
            self.take()
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = plain(self.take())
            module.ranges[name] = bounds
            if kind == "input":
                module.inputs.append(name)
            elif kind == "output":
                module.outputs.append(name)
            elif kind == "inout":
                fail(f"inout port {name} is not handled")
            if self.take() == ";":
                return

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                fail(f"assign of {len(right)} bits to {len(left)} bits is not handled")
            module.aliases.extend(zip(left, right))
            if self.take() == ";":
                return

    def instance(self, module):
        master = plain(self.take())
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = plain(self.take())
        self.take("(")
        pins = []
        while self.peek() != ")":
            if self.take() != ".":
                fail(f"instance {name} of {master} has a positional connection")
            pin = plain(self.take())
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            pins.append((pin, bits))
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            if self.peek().isdigit() and self.peek(1) == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if token[0] in "0123456789'" and "'" in token:
            self.take()
            size = token.split("'")[0]
            return [None] * (int(size) if size else 1)
        if token.isdigit():
            self.take()
            return [None]
        name = plain(self.take())
        if self.peek() == "[":
            self.take()
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = self.number()
            self.take("]")
        elif module.ranges.get(name):
            msb, lsb = module.ranges[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def port_bits(module, names):
    bits = []
    for name in names:
        bounds = module.ranges.get(name)
        if bounds is None:
            bits.append(name)
        else:
            msb, lsb = bounds
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
    return bits


def split_hierarchy(name):
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            parts.append(name[start:index])
            start = index + 1
    parts.append(name[start:])
    return parts


# ATTRIBUTION

def attribute(module, library, physical):
    own = f"({module.name})"
    units = {}

    def unit_bit(unit):
        if unit not in units:
            units[unit] = len(units)
        return 1 << units[unit]

    parent = {}

    def find(bit):
        root = bit
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(bit, bit) != root:
            parent[bit], bit = root, parent[bit]
        return root

    for left, right in module.aliases:
        if left is None:
            fail("assign to a constant")
        if right is not None:
            parent[find(left)] = find(right)

    # Instances
    kinds = []
    labels = []
    inputs = []
    outputs = []
    for master, name, pins in module.instances:
        label = 0
        ins, outs = [], []
        if physical.match(master):
            if any(bits for _, bits in pins):
                fail(f"instance {name}: physical cell {master} has signal connections")
            kind = "physical"
        elif master not in library:
            fail(f"instance {name}: master {master} is in no liberty file given")
        else:
            kind = library[master]["kind"]
            if kind == "logic" and not any(d in ("input", "output") for d in library[master]["pins"].values()):
                kind = "physical"
            # A macro inside a unit (an SRAM in its wrapper) ends that unit's cones.
            # A macro at this level (a hardened slice) is a boundary like a port.
            path = split_hierarchy(name)
            if kind in ("register", "clock gate"):
                label = unit_bit(path[0] if len(path) > 1 else own)
            elif kind == "block" and len(path) > 1:
                label = unit_bit(path[0])
            for pin, bits in pins:
                direction = pin_direction(library, master, pin)
                if direction not in ("input", "output"):
                    fail(f"instance {name}: pin {pin} has direction {direction}")
                target = outs if direction == "output" else ins
                target.extend(find(bit) for bit in bits if bit is not None)
        kinds.append(kind)
        labels.append(label)
        inputs.append(ins)
        outputs.append(outs)

    # Nets
    driver = {}
    loads = defaultdict(list)
    for bit in port_bits(module, module.inputs):
        driver[find(bit)] = PORT
    for bit in port_bits(module, module.outputs):
        loads[find(bit)].append(PORT)
    for index, outs in enumerate(outputs):
        for bit in outs:
            if bit in driver:
                fail(f"net {bit} has more than one driver")
            driver[bit] = index
    for index, ins in enumerate(inputs):
        for bit in ins:
            loads[bit].append(index)

    logic = [index for index, kind in enumerate(kinds) if kind == "logic"]
    is_logic = [kind == "logic" for kind in kinds]
    fanout = {index: set() for index in logic}
    fanin = {index: set() for index in logic}
    reach = [0] * len(kinds)
    feed = [0] * len(kinds)
    boundary = [False] * len(kinds)
    for index in logic:
        for bit in outputs[index]:
            for load in loads.get(bit, ()):
                if load == PORT or (kinds[load] == "block" and not labels[load]):
                    boundary[index] = True
                elif is_logic[load]:
                    fanout[index].add(load)
                else:
                    reach[index] |= labels[load]
        for bit in inputs[index]:
            source = driver.get(bit)
            if source is None:
                continue
            if source == PORT or (kinds[source] == "block" and not labels[source]):
                boundary[index] = True
            elif is_logic[source]:
                fanin[index].add(source)
            else:
                feed[index] |= labels[source]

    # Backward from endpoints
    queue = deque(logic)
    while queue:
        index = queue.popleft()
        for source in fanin[index]:
            merged = reach[source] | reach[index]
            if merged != reach[source]:
                reach[source] = merged
                queue.append(source)

    # Forward from registers where no endpoint is reached
    final = list(reach)
    for index in logic:
        if not reach[index]:
            final[index] = feed[index] | union(reach, fanin[index])
    queue = deque(index for index in logic if not reach[index])
    while queue:
        index = queue.popleft()
        for load in fanout[index]:
            if reach[load]:
                continue
            merged = final[load] | final[index]
            if merged != final[load]:
                final[load] = merged
                queue.append(load)

    # Logic with no register on either side
    # It belongs to this level when it reaches a port or a block pin. Anything
    # else is left without a unit, which stops the run.
    unlabelled = [index for index in logic if not final[index]]
    seen = set()
    for start in unlabelled:
        if start in seen:
            continue
        group = [start]
        seen.add(start)
        cursor = 0
        while cursor < len(group):
            index = group[cursor]
            cursor += 1
            for other in fanout[index] | fanin[index]:
                if other not in seen and not final[other]:
                    seen.add(other)
                    group.append(other)
        if any(boundary[index] for index in group):
            for index in group:
                final[index] = unit_bit(own)

    names = {bit: unit for unit, bit in units.items()}
    attributed = []
    missing = []
    for index, kind in enumerate(kinds):
        if kind in ("block", "physical"):
            continue
        mask = final[index] if kind == "logic" else labels[index]
        if not mask:
            missing.append(module.instances[index][1])
            continue
        members = [names[position] for position in range(mask.bit_length()) if mask >> position & 1]
        attributed.append((kind == "register", members, module.instances[index][0], module.instances[index][1]))
    return attributed, missing, own


def union(masks, indices):
    merged = 0
    for index in indices:
        merged |= masks[index]
    return merged


# REFERENCE COUNT

def reference_count(counter, netlist, top):
    # The flavour limit is left to the counter's own runs.
    result = subprocess.run(
        [sys.executable, counter, netlist, "--top", top, "--slvt-limit", "100"],
        capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{counter} failed: {result.stderr.strip() or result.stdout.strip()}")
    match = re.search(rf"^{re.escape(top)}: (\d+) cells, (\d+) flip-flops", result.stdout, re.M)
    if not match:
        fail(f"{counter} printed no cell count")
    return int(match.group(1)), int(match.group(2))


def folded(name):
    return re.sub(r"\d+$", "*", re.sub(r"\[\d+\]", "[*]", name))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def summary(members):
    groups = defaultdict(list)
    for member in members:
        groups[folded(member)].append(member)
    parts = []
    for name in sorted(groups, key=natural):
        group = groups[name]
        parts.append(group[0] if len(group) == 1 else f"{name} ({len(group)})")
    return " + ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Cell count of a flat netlist by RTL unit instance.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="liberty files of every master")
    parser.add_argument("--counter", required=True, help="the project's count_cells.py")
    parser.add_argument("--physical", default=r"^(TAPCELL|FILLER|DECAP)",
                        help="masters of tap, fill and decap cells, which are not counted")
    parser.add_argument("--fold", action="store_true", help="one row for every array of instances")
    parser.add_argument("--shared-detail", type=int, default=0, metavar="N",
                        help="list the N commonest unit sets of shared cells")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    with open(args.netlist, encoding="utf-8") as handle:
        modules = Parser(tokenize(handle.read())).modules()
    if args.top not in modules:
        fail(f"module {args.top} is not in {args.netlist}")
    module = modules[args.top]
    nested = {master for master, _, _ in module.instances if master in modules}
    if nested:
        fail(f"{args.top} is not flat: it instantiates {', '.join(sorted(nested)[:5])}")

    attributed, missing, own = attribute(module, library, re.compile(args.physical))
    # Spare cells and their ties drive nothing, so no unit takes them: they
    # form a row of their own.
    masters = {name: master for master, name, *_ in module.instances}
    for name in [name for name in missing if plain(name).startswith("spare_")]:
        attributed.append((False, ["spares"], masters[name], name))
    missing = [name for name in missing if not plain(name).startswith("spare_")]
    if missing:
        fail(f"{len(missing)} cells are attributed to no unit: {', '.join(missing[:5])}")

    # Rows
    rows = defaultdict(lambda: [0, 0])
    slvt = Counter()
    area = Counter()
    selects = Counter()
    gates = Counter()
    no_area = sorted({master for _, _, master, _ in attributed if "area" not in library.get(master, {})})
    if no_area:
        fail(f"{len(no_area)} masters have no area in the liberty files: {', '.join(no_area[:5])}")
    combinations = Counter()
    for register, members, master, _ in attributed:
        if args.fold:
            members = sorted({member if member == own else folded(member) for member in members})
        row = members[0] if len(members) == 1 else "shared"
        if row == "shared":
            combinations[summary(members)] += 1
        rows[row][0 if register else 1] += 1
        slvt[row] += master.endswith("_SL")
        area[row] += library[master]["area"]
        selects[row] += bool(AO_OA.match(master))
        gates[row] += library[master]["kind"] == "clock gate"

    flops = sum(value[0] for value in rows.values())
    cells = flops + sum(value[1] for value in rows.values())
    expected_cells, expected_flops = reference_count(args.counter, args.netlist, args.top)
    if (cells, flops) != (expected_cells, expected_flops):
        fail(f"attributed {cells} cells and {flops} flip-flops, "
             f"{args.counter} counts {expected_cells} and {expected_flops}")

    units = [row for row in rows if row not in ("shared", own, "spares")]
    order = sorted(units, key=lambda row: (-sum(rows[row]), natural(row)))
    order += [row for row in ("spares", "shared", own) if row in rows]
    width = max(len(row) for row in order + ["unit"])
    print(f"{'unit':<{width}}  {'flops':>6}  {'other':>6}  {'total':>6}  {'share':>6}  {'SLVT':>6}  {'of unit':>7}"
          f"  {'area um2':>9}  {'AO/OA':>6}  {'gates':>5}")
    for row in order:
        first, second = rows[row]
        total = first + second
        print(f"{row:<{width}}  {first:>6}  {second:>6}  {total:>6}  {100.0 * total / cells:>5.1f}%"
              f"  {slvt[row]:>6}  {100.0 * slvt[row] / total:>6.1f}%"
              f"  {area[row]:>9.1f}  {selects[row]:>6}  {gates[row]:>5}")
    print(f"{'total':<{width}}  {flops:>6}  {cells - flops:>6}  {cells:>6}  100.0%"
          f"  {sum(slvt.values()):>6}  {100.0 * sum(slvt.values()) / cells:>6.1f}%"
          f"  {sum(area.values()):>9.1f}  {sum(selects.values()):>6}  {sum(gates.values()):>5}")

    if args.shared_detail:
        print()
        print("shared cells by unit set")
        for members, count in combinations.most_common(args.shared_detail):
            print(f"{count:>6}  {members}")


if __name__ == "__main__":
    main()
