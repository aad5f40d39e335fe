import gzip
import re
import sys


class LayoutError(Exception):
    pass


def fail(tool, message):
    sys.exit(f"{tool} FAIL: {message}")


def unescape(name):
    return name.replace("\\", "")


# The slice master of each part: the base and the half-depth derivative.
SLICE_MASTERS = ("lpm_slice", "lpm_slice_n512")


def is_slice(master):
    return master in SLICE_MASTERS


# LEF

def read_lef(paths):
    """Macros of the LEF files: size in um, class and pin directions."""
    macros = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise LayoutError(f"cannot read {path}: {error}")
        macro = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = {"pins": {}, "class": None}
                macros[words[1]] = macro
                name = words[1]
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                macro["class"] = " ".join(word.rstrip(";") for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                macro["width"] = float(words[1])
                macro["height"] = float(words[3].rstrip(";"))
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1].rstrip(";")
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) >= 2:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    if "width" not in macro:
                        raise LayoutError(f"{path}: macro {name} has no SIZE")
                    macro = None
    if not macros:
        raise LayoutError(f"no macro in {', '.join(paths)}")
    return macros


# DEF

SECTION = r"^{0}\s+(\d+)\s*;(.*?)^END {0}\b"
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN = re.compile(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
CONNECTION = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
ROUTE_START = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s")


# A section whose count differs from the statements read is an error.
def section(text, name, path):
    match = re.search(SECTION.format(name), text, re.S | re.M)
    if not match:
        raise LayoutError(f"no complete {name} section in {path}")
    declared = int(match.group(1))
    statements = [" ".join(item.split()) for item in match.group(2).split(";")]
    statements = [item for item in statements if item]
    if len(statements) != declared:
        raise LayoutError(f"{path}: {name} declares {declared} entries, {len(statements)} read")
    return statements


def read_route(text, name):
    """Wire segments (layer, x0, y0, x1, y1) of one net's routing. Vias and
    patches (RECT) carry no length and are only counted."""
    wires = []
    vias = 0
    start = ROUTE_START.search(text)
    if not start:
        return wires, vias
    body = text[start.end():]
    body = re.split(r"\s\+\s", " " + body)[0]
    for piece in re.split(r"\bNEW\b", body):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        rest = piece.split(layer, 1)[1]
        rest = re.sub(r"\b(TAPER|TAPERRULE\s+\S+|STYLE\s+\d+|MASK\s+\d+)\b", " ", rest)
        points = POINT.findall(rest)
        leftover = POINT.sub(" ", rest).split()
        if leftover and leftover[0] == "RECT":
            vias += 1
            continue
        if len(points) == 1 and len(leftover) == 1:
            vias += 1
            continue
        if len(points) == 2 and not leftover:
            (x0, y0), (x1, y1) = points
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            wires.append((layer, int(x0), int(y0), int(x1), int(y1)))
            continue
        if len(points) == 2 and len(leftover) == 1:
            (x0, y0), (x1, y1) = points
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            wires.append((layer, int(x0), int(y0), int(x1), int(y1)))
            vias += 1
            continue
        raise LayoutError(f"net {name}: routing not understood: {piece.strip()[:120]}")
    return wires, vias


def read_def(path, nets=True, wires=False):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")
    if not re.search(r"^END DESIGN\s*$", text[-200:], re.M):
        raise LayoutError(f"{path} does not end with END DESIGN, so it was cut short")
    layout = {"path": path}
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not match:
        raise LayoutError(f"{path} has no UNITS")
    layout["dbu"] = int(match.group(1))
    match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not match:
        raise LayoutError(f"{path} has no rectangular DIEAREA")
    layout["die"] = tuple(int(value) / layout["dbu"] for value in match.groups())

    components = {}
    for statement in section(text, "COMPONENTS", path):
        found = COMPONENT.match(statement)
        if not found:
            raise LayoutError(f"{path}: component not understood: {statement[:100]}")
        name, master, rest = found.groups()
        place = PLACEMENT.search(rest)
        if place:
            status, x, y, orient = place.groups()
            location = (int(x) / layout["dbu"], int(y) / layout["dbu"])
        else:
            status, location, orient = "UNPLACED", None, None
        components[unescape(name)] = {"master": master, "at": location, "orient": orient, "status": status}
    layout["components"] = components

    pins = {}
    for statement in section(text, "PINS", path):
        found = PIN.match(statement)
        if not found:
            raise LayoutError(f"{path}: pin not understood: {statement[:100]}")
        name, net, rest = found.groups()
        place = PLACEMENT.search(rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
        pins[unescape(name)] = {
            "net": unescape(net),
            "direction": direction.group(1) if direction else None,
            "at": (int(place.group(2)) / layout["dbu"], int(place.group(3)) / layout["dbu"]) if place else None,
        }
    layout["pins"] = pins

    if nets:
        table = {}
        for statement in section(text, "NETS", path):
            if not statement.startswith("- "):
                raise LayoutError(f"{path}: net not understood: {statement[:100]}")
            name = unescape(statement.split()[1])
            head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            connections = [(unescape(inst), unescape(pin)) for inst, pin in CONNECTION.findall(head)]
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            net = {"pins": connections, "use": use.group(1) if use else "SIGNAL"}
            if wires:
                net["wires"], net["vias"] = read_route(statement, name)
            table[name] = net
        layout["nets"] = table
    return layout


def read_special_wires(path, layers):
    """Straight special wires of the supply nets on the given layers, as
    (net, layer, x0, y0, x1, y1) boxes in um."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    dbu = int(match.group(1))
    boxes = []
    for statement in section(text, "SPECIALNETS", path):
        net = statement.split()[1]
        for piece in re.split(r"\bNEW\b|\+\s+(?:ROUTED|FIXED|COVER)\b", statement):
            words = piece.split()
            if len(words) < 2 or words[0] not in layers:
                continue
            width = int(words[1])
            points = POINT.findall(piece)
            if len(points) != 2:
                continue
            (x0, y0), (x1, y1) = points
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
            half = width // 2
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            boxes.append((net, words[0]) + tuple(value / dbu for value in box))
    if not boxes:
        raise LayoutError(f"no special wires on {', '.join(layers)} in {path}")
    return boxes


# GEOMETRY

def footprint(layout, macros, name):
    """(x0, y0, x1, y1) of a placed component in um."""
    component = layout["components"][name]
    master = macros.get(component["master"])
    if master is None:
        raise LayoutError(f"no LEF macro {component['master']} for {name}")
    if component["at"] is None:
        raise LayoutError(f"{name} is not placed")
    x, y = component["at"]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def floorplan(layout, macros):
    """Slices in index order, the band between the rows and the three
    channels of each row, all in um."""
    slices = []
    for name, component in layout["components"].items():
        if is_slice(component["master"]):
            match = re.search(r"(\d+)$", name)
            if not match:
                raise LayoutError(f"slice {name} has no index")
            slices.append((int(match.group(1)), name, footprint(layout, macros, name)))
    if len(slices) != 8:
        raise LayoutError(f"{len(slices)} slice instances in {layout['path']}, 8 expected")
    slices.sort()
    boxes = {name: box for _, name, box in slices}
    rows = {}
    for _, name, box in slices:
        rows.setdefault(box[1], []).append((box[0], name, box))
    if len(rows) != 2:
        raise LayoutError(f"slices stand in {len(rows)} rows, 2 expected")
    south_y, north_y = sorted(rows)
    south = [item[1:] for item in sorted(rows[south_y])]
    north = [item[1:] for item in sorted(rows[north_y])]
    band = (south[0][1][3], north[0][1][1])
    channels = []
    for row_name, row in (("north", north), ("south", south)):
        for position in range(3):
            west, east = row[position], row[position + 1]
            channels.append({
                "name": f"{row_name} {west[0].replace('u_slice', '')}/{east[0].replace('u_slice', '')}",
                "row": row_name,
                "box": (west[1][2], west[1][1], east[1][0], west[1][3]),
            })
    return {"slices": boxes, "band": band, "channels": channels,
            "row_x": (south[0][1][0], south[3][1][2]), "die": layout["die"]}


# NET CLASSES

CLASSES = ["scan", "table data", "clock", "packet bus", "requests", "responses", "redirects",
           "MBIST and TAP", "resets", "spares", "other"]

SLICE_PIN_RULES = [
    (r"^(scan_in|scan_out)\[|^(scan_en|test_mode)$", "scan"),
    (r"^core_clk$", "clock"),
    (r"^core_rst_n$", "resets"),
    (r"^tbl_", "table data"),
    (r"^bist_", "MBIST and TAP"),
    (r"^req_", "requests"),
    (r"^rsp[01]_", "responses"),
    (r"^(rdo|rdi)_", "redirects"),
]
PORT_RULES = [
    (r"^(core_clk|cfg_clk|tck)$", "clock"),
    (r"^(scan_in|scan_out)\[|^(scan_en|test_mode)$", "scan"),
    (r"^pkt_", "packet bus"),
    (r"^req\d_", "requests"),
    (r"^rsp\d_", "responses"),
    (r"^cfg_", "table data"),
    (r"^(tms|tdi|tdo|trst_n)$", "MBIST and TAP"),
    (r"^(core_rst_n|cfg_rst_n)$", "resets"),
]
UNIT_RULES = [
    (r"^spare_", "spares"),
    (r"^u_pkt_bus\.", "packet bus"),
    (r"^u_req_xbar\.", "requests"),
    (r"^u_redirect\.", "redirects"),
    (r"^u_rsp_merge\.", "responses"),
    (r"^(u_tbl_fanout\d|u_cfg_port)\.", "table data"),
    (r"^(u_tap|u_mbist_seq)\.", "MBIST and TAP"),
    (r"^u_drain\.", "other"),
    (r"^clkbuf_", "clock"),
]
SCAN_LOAD_PINS = {"SI", "SE"}
REPEATER = re.compile(r"^(BUF|INV|HB)")


def first_rule(rules, name):
    for pattern, label in rules:
        if re.search(pattern, name):
            return label
    return None


def net_classes(layout, macros):
    """Class of every signal net, and the rule that set it. The rules are
    tried in this order: the clock tree's nets; slice pins reached; top
    ports reached; nets whose loads are only scan-in and scan-enable pins;
    the RTL unit in the names of the net's instances (driver first); and
    last the commonest class of the nets that share a cell with it, taken
    in rounds until nothing changes."""
    components = layout["components"]
    port_of_net = {}
    for name, pin in layout["pins"].items():
        port_of_net.setdefault(pin["net"], []).append(name)
    classes = {}
    rules = {}
    cell_nets = {}
    for name, net in layout["nets"].items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        for inst, pin in net["pins"]:
            if inst != "PIN":
                cell_nets.setdefault(inst, []).append(name)

    for name, net in layout["nets"].items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        label = rule = None
        if net["use"] == "CLOCK":
            label, rule = "clock", "clock use"
        if label is None:
            for inst, pin in net["pins"]:
                if inst != "PIN" and is_slice(components[inst]["master"]):
                    label = first_rule(SLICE_PIN_RULES, pin)
                    if label is None:
                        raise LayoutError(f"slice pin {pin} of net {name} fits no class")
                    rule = "slice pin"
                    break
        if label is None:
            for port in port_of_net.get(name, []) + [pin for inst, pin in net["pins"] if inst == "PIN"]:
                label = first_rule(PORT_RULES, port)
                if label is None:
                    raise LayoutError(f"port {port} of net {name} fits no class")
                rule = "port"
                break
        if label is None:
            loads = []
            for inst, pin in net["pins"]:
                if inst == "PIN":
                    continue
                direction = macros[components[inst]["master"]]["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    loads.append(pin)
            if loads and all(pin in SCAN_LOAD_PINS for pin in loads):
                label, rule = "scan", "scan pins only"
        if label is None:
            drivers = []
            others = []
            for inst, pin in net["pins"]:
                if inst == "PIN":
                    continue
                direction = macros[components[inst]["master"]]["pins"].get(pin, {}).get("direction")
                (drivers if direction == "OUTPUT" else others).append(inst)
            for inst in drivers + others:
                label = first_rule(UNIT_RULES, inst)
                if label:
                    rule = "unit name"
                    break
        if label is not None:
            classes[name] = label
            rules[name] = rule

    # Buffers, inverters and delay cells pass any class on, so a repair
    # chain takes the class of its ends. Other cells pass on no clock, scan
    # or reset class, which would otherwise spread from the shared pins.
    pending = [name for name, net in layout["nets"].items()
               if net["use"] not in ("POWER", "GROUND") and name not in classes]
    for through_logic, rule in ((False, "buffer chain"), (True, "neighbour nets")):
        for _ in range(200):
            found = {}
            for name in pending:
                votes = {}
                for inst, pin in layout["nets"][name]["pins"]:
                    if inst == "PIN":
                        continue
                    repeater = REPEATER.match(components[inst]["master"]) is not None
                    if not repeater and not through_logic:
                        continue
                    for other in cell_nets.get(inst, []):
                        if other not in classes:
                            continue
                        if not repeater and classes[other] in ("clock", "scan", "resets"):
                            continue
                        votes[classes[other]] = votes.get(classes[other], 0) + 1
                if votes:
                    found[name] = max(sorted(votes), key=lambda label: votes[label])
            if not found:
                break
            for name, label in found.items():
                classes[name] = label
                rules[name] = rule
            pending = [name for name in pending if name not in classes]
    for name in pending:
        classes[name] = "other"
        rules[name] = "none"
    return classes, rules
