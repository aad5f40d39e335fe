#!/usr/bin/env python3
import argparse
import re
import sys

import check_netlist

parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write the table for the shift bench.")
parser.add_argument("--netlist", action="append", required=True, help="netlist file; the top's first, then each hardened block's")
parser.add_argument("--top", required=True)
parser.add_argument("--report", action="append", default=[], metavar="MODULE=FILE",
                    help="chain report of a module: lines 'index clock flops', also after 'Scan chain:' in a log")
parser.add_argument("--table", required=True, help="chain table written for the bench: port index, flops, inversion")
parser.add_argument("--max-flops", type=int, default=300, help="longest chain of one level")
args = parser.parse_args()

SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")
PASS_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}

modules = {}
for path in args.netlist:
    try:
        found = check_netlist.read(path)
    except (OSError, ValueError) as error:
        sys.exit(f"SCAN TRACE FAIL: cannot read {path}: {error}")
    for name, module in found.items():
        if name in modules:
            sys.exit(f"SCAN TRACE FAIL: module {name} is defined twice")
        modules[name] = module
if args.top not in modules:
    sys.exit(f"SCAN TRACE FAIL: no module {args.top} in {args.netlist}")

problems = []


def read_report(path):
    """A chain report, or the 'Scan chain:' lines of a stage log."""
    with open(path) as handle:
        lines = [line.rstrip() for line in handle]
    logged = [line.split("Scan chain:", 1)[1] for line in lines if line.startswith("Scan chain:")]
    if logged:
        lines = logged
    elif lines and lines[0].split() == ["chain", "clock", "flops"]:
        lines = lines[1:]
    else:
        sys.exit(f"SCAN TRACE FAIL: {path} is neither a chain report nor a log with chains")
    lengths = {}
    for line in lines:
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[2].isdigit():
            sys.exit(f"SCAN TRACE FAIL: unparsed line in {path}: {line}")
        lengths[int(fields[0])] = int(fields[2])
    if not lengths:
        sys.exit(f"SCAN TRACE FAIL: no chain in {path}")
    return lengths


reports = {}
for item in args.report:
    name, _, path = item.partition("=")
    try:
        reports[name] = read_report(path)
    except OSError as error:
        sys.exit(f"SCAN TRACE FAIL: chain report of {name}: {error}")


class Root:
    """Nets joined by assign statements."""
    def __init__(self):
        self.parent = {}

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        self.parent[self.find(left)] = self.find(right)


traced = {}


def trace(name):
    """Chains of a module: scan_in bit index to (flops, inverters, scan_out index)."""
    if name in traced:
        return traced[name]
    module = modules[name]
    roots = Root()
    for left, right in module.aliases:
        roots.join(left, right)
    loads = {}
    for master, instance, pins in module.instances:
        outputs = None
        if master in modules:
            outputs = {pin for pin, (direction, _, _) in modules[master].ports.items() if direction == "output"}
        for pin, bits in pins.items():
            is_output = pin in outputs if outputs is not None else pin in CELL_OUTPUTS
            if is_output:
                continue
            if master in modules:
                port = check_netlist.port_bits(modules[master], pin)
                for port_bit, net in zip(port, bits):
                    loads.setdefault(roots.find(net), []).append((master, instance, pins, port_bit))
            else:
                loads.setdefault(roots.find(bits[0]), []).append((master, instance, pins, pin))
    out_ports = {}
    if "scan_out" in module.ports:
        for bit in check_netlist.port_bits(module, "scan_out"):
            out_ports.setdefault(roots.find(bit), []).append(int(bit[bit.index("[") + 1:-1]))

    def output_net(master, pins, pin):
        if master in modules:
            port = check_netlist.port_bits(modules[master], re.sub(r"\[.*", "", pin))
            return pins[re.sub(r"\[.*", "", pin)][port.index(pin)]
        return pins[pin][0] if pin in pins else None

    def successors(net):
        """Next chain elements after a net, across buffers and inverters."""
        found = []
        queue = [(roots.find(net), 0)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for index in out_ports.get(current, []):
                found.append(("port", index, inverted))
            for master, instance, pins, pin in loads.get(current, []):
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", (instance, output_net(master, pins, "QN")), inverted))
                elif master in modules and re.match(r"scan_in\[\d+\]$", pin):
                    found.append(("block", (master, instance, pins, int(pin[8:-1])), inverted))
                elif (PASS_CELL.match(master) or INVERTER.match(master)) and "Y" in pins:
                    flip = 1 if INVERTER.match(master) else 0
                    queue.append((roots.find(output_net(master, pins, "Y")), inverted ^ flip))
        return found

    chains = {}
    used = {}
    for bit in check_netlist.port_bits(module, "scan_in"):
        index = int(bit[bit.index("[") + 1:-1])
        net = bit
        flops = 0
        own = 0
        expected = 0
        inverters = 0
        end = None
        path = []
        while True:
            found = successors(net)
            if len(found) != 1:
                kinds = ", ".join(f"{kind}" for kind, _, _ in found) or "nothing"
                problems.append(f"{name} chain {index} reaches {kinds} after {flops} flops")
                break
            kind, item, inverted = found[0]
            inverters += inverted
            if kind == "port":
                end = item
                break
            if kind == "flop":
                instance, net = item
                if instance in used:
                    problems.append(f"{name} chain {index} loops or joins chain {used[instance]} at {instance}")
                    break
                used[instance] = index
                flops += 1
                own += 1
                if net is None:
                    problems.append(f"{name} chain {index} stops at {instance}, whose QN is open")
                    break
                continue
            master, instance, pins, sub_index = item
            sub = trace(master).get(sub_index)
            if sub is None:
                problems.append(f"{name} chain {index} enters {instance} at scan_in[{sub_index}], which has no chain")
                break

            # A broken chain inside the block is taken to leave at its own
            # index, so that the bench still expects the reported length.
            exit_index = sub[2]
            if exit_index is None:
                problems.append(f"{name} chain {index} runs through the broken chain {sub_index} of {instance}")
                exit_index = sub_index
            path.append(f"{instance}:{sub_index}")
            flops += sub[0]
            inverters += sub[1]
            expected += sub[5]
            exit_bit = f"scan_out[{exit_index}]"
            net = pins["scan_out"][check_netlist.port_bits(modules[master], "scan_out").index(exit_bit)]
        if end is not None and end != index:
            problems.append(f"{name} chain {index} ends at scan_out[{end}]")
        if own > args.max_flops:
            problems.append(f"{name} chain {index} holds {own} own flops, over {args.max_flops}")
        # The bench expects the chain report's length wherever there is one.
        reported = reports.get(name, {}).get(index, own)
        chains[index] = (flops, inverters, end, path, own, expected + reported)

    # own flops of each chain against the chain report
    if name in reports:
        for index, (flops, inverters, end, path, own, _) in chains.items():
            expected = reports[name].get(index)
            if expected is None:
                if own:
                    problems.append(f"{name} chain {index} holds {own} own flops, and the chain report has no such chain")
            elif own != expected:
                problems.append(f"{name} chain {index} holds {own} own flops, the chain report {expected}")
    traced[name] = chains
    return chains


chains = trace(args.top)
with open(args.table, "w") as table:
    for index in sorted(chains):
        flops, inverters, end, path, own, expected = chains[index]
        table.write(f"{index} {expected} {(expected + inverters) % 2}\n")
        detail = f" through {' '.join(path)}" if path else ""
        print(f"chain {index}: {flops} flops, {inverters} inverters, output {'inverted' if (flops + inverters) % 2 else 'true'}{detail}")

for problem in problems:
    print(f"ERROR: {problem}")
if problems:
    print(f"SCAN TRACE FAIL: {len(problems)} problems in {len(chains)} chains of {args.top}")
    sys.exit(1)
print(f"SCAN TRACE PASS: {len(chains)} chains of {args.top}, {sum(item[0] for item in chains.values())} flops")
