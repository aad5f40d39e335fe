#!/usr/bin/env python3
"""Endpoints that each hold repair cell pads, by class of cell and endpoint pair."""
import argparse
import re
from collections import Counter, defaultdict

import layout_files
from layout_files import LayoutError

HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_MASTER = re.compile(r"^HB[1-4]xp67_ASAP7_75t_")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
UNIT = re.compile(r"^(u_[a-z_]+?)(\d*)\.")
ORDER = ["packet bus inputs", "crossbar from request ports", "crossbar register paths", "redirect register paths",
         "scan shift", "slice inputs", "ports", "others"]


def fail(message):
    layout_files.fail("HOLD CAUSES", message)


def unit_of(name):
    match = UNIT.match(name)
    if match:
        return match.group(1) + ("*" if match.group(2) else "")
    return None


class Netlist:
    def __init__(self, layout, macros):
        self.components = layout["components"]
        self.macros = macros
        self.drivers = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for name, net in layout["nets"].items():
            if net["use"] in ("POWER", "GROUND"):
                continue
            for inst, pin in net["pins"]:
                if inst == "PIN":
                    direction = layout["pins"][pin]["direction"]
                    if direction == "INPUT":
                        self.drivers[name] = ("port", pin)
                    else:
                        self.loads[name].append(("port", pin))
                    continue
                master = self.components[inst]["master"]
                if PHYSICAL.match(master):
                    continue
                info = macros[master]["pins"].get(pin)
                if info is None:
                    raise LayoutError(f"{master} has no pin {pin} ({inst})")
                if info["direction"] == "OUTPUT":
                    self.drivers[name] = (inst, pin)
                    self.outputs[inst].append(name)
                elif info["direction"] == "INPUT":
                    self.loads[name].append((inst, pin))
                    if info["use"] != "CLOCK":
                        self.inputs[inst].append(name)
                else:
                    raise LayoutError(f"pin {pin} of {master} is {info['direction']}")
        self.forward = {}
        self.backward = {}

    def kind(self, inst):
        master = self.components[inst]["master"]
        if layout_files.is_slice(master):
            return "slice"
        if SEQUENTIAL.match(master):
            return "register"
        return "logic"

    def endpoints(self, net):
        """Register inputs, slice pins and output ports that the net
        reaches through logic."""
        if net in self.forward:
            return self.forward[net]
        self.forward[net] = frozenset()
        found = set()
        for inst, pin in self.loads.get(net, []):
            if inst == "port":
                found.add(("port", pin))
            elif self.kind(inst) != "logic":
                found.add((inst, pin))
            else:
                for output in self.outputs[inst]:
                    found |= self.endpoints(output)
        self.forward[net] = frozenset(found)
        return self.forward[net]

    def startpoints(self, net):
        """Registers, slice pins and input ports that drive the net through logic."""
        if net in self.backward:
            return self.backward[net]
        self.backward[net] = frozenset()
        driver = self.drivers.get(net)
        found = set()
        if driver is None:
            pass
        elif driver[0] == "port":
            found.add(driver)
        elif self.kind(driver[0]) != "logic":
            found.add(driver)
        else:
            for source in self.inputs[driver[0]]:
                found |= self.startpoints(source)
        self.backward[net] = frozenset(found)
        return self.backward[net]


def describe(netlist, point):
    inst, pin = point
    if inst == "port":
        return "port " + re.sub(r"\[\d+\]", "", pin)
    if netlist.kind(inst) == "slice":
        return "slice " + re.sub(r"\[\d+\]", "", pin)
    return f"{unit_of(inst) or '(top glue)'} {pin}"


def cause(netlist, end, starts):
    """Class of one cell and endpoint pair."""
    inst, pin = end
    if inst == "port":
        return "ports"
    if netlist.kind(inst) == "slice":
        return "slice inputs"
    unit = unit_of(inst)
    from_packet_port = any(s[0] == "port" and s[1].startswith("pkt_in_") for s in starts)
    from_request_port = any(s[0] == "port" and re.match(r"req\d_", s[1]) for s in starts)
    if pin in ("SI", "SE"):
        return "scan shift"
    if unit == "u_pkt_bus" and from_packet_port:
        return "packet bus inputs"
    if unit == "u_req_xbar":
        return "crossbar from request ports" if from_request_port else "crossbar register paths"
    if unit == "u_redirect":
        return "redirect register paths"
    return "others"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--expect", type=int, help="hold cells that the count must find")
    args = parser.parse_args()
    try:
        macros = layout_files.read_lef(args.lef)
        layout = layout_files.read_def(args.def_path)
        netlist = Netlist(layout, macros)
    except LayoutError as error:
        fail(str(error))

    cells = sorted(name for name in layout["components"] if HOLD_NAME.match(name))
    resized = sorted(name for name, component in layout["components"].items()
                     if DELAY_MASTER.match(component["master"]) and not HOLD_NAME.match(name))
    if not cells:
        fail(f"no hold cells in {args.def_path}")
    if args.expect is not None and len(cells) != args.expect:
        fail(f"{len(cells)} hold cells found, {args.expect} expected")

    pairs = Counter()
    cells_by_cause = Counter()
    endpoints_by_cause = defaultdict(set)
    kinds = Counter()
    detail = Counter()
    no_end = []
    for group, names in (("inserted", cells), ("resized", resized)):
        for name in names:
            outputs = netlist.outputs[name]
            inputs = netlist.inputs[name]
            if len(outputs) != 1 or len(inputs) != 1:
                fail(f"{name} has {len(inputs)} inputs and {len(outputs)} outputs, one each expected")
            ends = netlist.endpoints(outputs[0])
            starts = netlist.startpoints(inputs[0])
            if not ends:
                no_end.append(name)
                continue
            causes = set()
            for end in ends:
                label = cause(netlist, end, starts)
                pairs[(group, label)] += 1
                endpoints_by_cause[(group, label)].add(end)
                detail[(group, describe(netlist, end))] += 1
                causes.add(label)
            # A cell whose endpoints fall in several classes is counted
            # under its commonest one.
            labels = Counter(cause(netlist, end, starts) for end in ends)
            cells_by_cause[(group, min(labels, key=lambda label: (-labels[label], ORDER.index(label))))] += 1
            kinds[(group, len(ends) == 1)] += 1

    order = ORDER
    print(f"{len(cells)} inserted hold cells (hold<N>) and {len(resized)} buffers resized into delay cells "
          f"in {args.def_path}")
    for group in ("inserted", "resized"):
        print()
        print(f"{group}: cells by the commonest class of their endpoints, cell and endpoint pairs, "
              "distinct endpoints")
        print(f"{'class':<26} {'cells':>6} {'pairs':>6} {'endpoints':>9}")
        for label in order:
            print(f"{label:<26} {cells_by_cause[(group, label)]:>6} {pairs[(group, label)]:>6}"
                  f" {len(endpoints_by_cause[(group, label)]):>9}")
            print(f"HOLD {group} {label.replace(' ', '_')} CELLS {cells_by_cause[(group, label)]} "
                  f"PAIRS {pairs[(group, label)]} ENDPOINTS {len(endpoints_by_cause[(group, label)])}")
        total_cells = sum(count for (g, _), count in cells_by_cause.items() if g == group)
        total_pairs = sum(count for (g, _), count in pairs.items() if g == group)
        print(f"{'total':<26} {total_cells:>6} {total_pairs:>6}")
        print(f"cells padding one endpoint {kinds[(group, True)]}, several {kinds[(group, False)]}")
        print("endpoints by unit and pin (pairs):")
        for (g, text), count in sorted(detail.items(), key=lambda item: -item[1]):
            if g == group:
                print(f"  {text:<36} {count:>6}")
    if no_end:
        fail(f"{len(no_end)} hold cells reach no endpoint: {', '.join(no_end[:5])}")


if __name__ == "__main__":
    main()
