#!/usr/bin/env python3
"""usage: trunk_spacing.py FINAL_DEF GDS"""
import fnmatch
import os
import re
import sys

import klayout.db as db

CHECK = "trunk_spacing"
RULE = "clock_trunk"
LAYERS = ("M6", "M7")
SEARCH_UM = 0.5
PLACES_LISTED = 10

# A trunk wire may leave its rule within this distance of a pin of its own
# net, as in the route stage (trunk_pin_reach). The distance is Manhattan, to
# the bounding box of the pin.
PIN_REACH_UM = 2.0

platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
TECH_LEF = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
LAYER_MAP = os.path.join(platform, "KLayout", "asap7.lyt")

ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FE": db.Trans.M45, "FW": db.Trans.M135,
}

results = {"passed": 0, "failed": 0, "open": 0}
pending = {}
pending_used = set()


class Unreadable(Exception):
    pass


# A row of signoff/pending whose key (trunk_spacing.ITEM, * allowed) matches
# a failing item makes it open, and a row under which nothing fails is itself
# a failure, as for the other own checks.
def read_pending(path):
    if not os.path.isfile(path):
        return
    with open(path) as handle:
        for line in handle:
            words = line.strip().split(None, 1)
            if words and not words[0].startswith("#") and words[0].startswith(f"{CHECK}."):
                pending[words[0]] = words[1] if len(words) > 1 else ""


def verdict(item, passed, text):
    row = next((key for key in pending if fnmatch.fnmatchcase(f"{CHECK}.{item}", key)), None)
    if passed:
        results["passed"] += 1
        print(f"PASS  {item}: {text}", flush=True)
    elif row:
        pending_used.add(row)
        results["open"] += 1
        print(f"OPEN  {item}: {text} (pending: {pending[row]})", flush=True)
    else:
        results["failed"] += 1
        print(f"FAIL  {item}: {text}", flush=True)


def figure(name, value):
    print(f"FIGURE {name} {value}", flush=True)


def finish():
    for row in sorted(set(pending) - pending_used):
        verdict("pending", False, f"the row {row} covers no failing item: remove it")
    passed, failed, opened = results["passed"], results["failed"], results["open"]
    print(f"{CHECK}: {passed} items passed, {failed} failed, {opened} open", flush=True)
    sys.exit(1 if failed or not passed else 0)


# default width and spacing of each layer, layers of each via
def read_technology(path):
    layers = {}
    vias = {}
    section = None
    in_string = False
    with open(path) as handle:
        for line in handle:
            # property strings repeat keywords such as SPACING, so quoted lines are skipped
            quoted = in_string or '"' in line
            if line.count('"') % 2:
                in_string = not in_string
            if quoted:
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and not line[0].isspace() and len(words) == 2:
                section = ("layer", words[1])
                layers[words[1]] = {}
            elif words[0] == "VIA" and not line[0].isspace() and len(words) >= 2:
                section = ("via", words[1])
                vias[words[1]] = set()
            elif words[0] == "END" and section and words[1:] == [section[1]]:
                section = None
            elif section and section[0] == "layer" and words[0] in ("WIDTH", "SPACING"):
                match = re.match(r"^(WIDTH|SPACING) ([\d.]+) ;$", line.strip())
                if match:
                    key = match.group(1).lower()
                    value = float(match.group(2))
                    layers[section[1]][key] = min(value, layers[section[1]].get(key, value))
            elif section and section[0] == "via" and words[0] == "LAYER":
                vias[section[1]].add(words[1])
    return layers, vias


# pin bounding boxes of the named cells, in microns
def read_macros(paths, names):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1] if words[1] in names else None
                    if macro:
                        macros[macro] = {"size": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    match = re.match(r"^SIZE ([\d.]+) BY ([\d.]+) ;$", line.strip())
                    if not match:
                        raise Unreadable(f"{path}: {line.strip()}")
                    macros[macro]["size"] = (float(match.group(1)), float(match.group(2)))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = []
                elif words[0] == "END" and words[1:] in ([pin], [macro]):
                    macro = None if words[1:] == [macro] else macro
                    pin = None
                elif pin and words[0] in ("RECT", "POLYGON"):
                    numbers = re.findall(r"-?[\d.]+", line.split(";")[0].replace("MASK", " ").split(None, 1)[1])
                    if words[0] == "RECT" and len(numbers) == 5:
                        numbers = numbers[1:]
                    if len(numbers) < 4 or len(numbers) % 2 or not line.rstrip().endswith(";"):
                        raise Unreadable(f"{path}: {line.strip()}")
                    xs = [float(value) for value in numbers[0::2]]
                    ys = [float(value) for value in numbers[1::2]]
                    macros[macro]["pins"][pin].append((min(xs), min(ys), max(xs), max(ys)))
    return macros


# DEF entries from "- name" to the closing ";", grouped by section
def def_entries(path):
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if section is None:
                match = re.match(r"^(\w+) \d+ ;$", line)
                if match:
                    section = match.group(1)
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    yield "UNITS", [line]
                continue
            if line == f"END {section}":
                if entry:
                    raise Unreadable(f"{path}: {section} ends inside an entry: {entry[0]}")
                section = None
                continue
            if not line:
                continue
            if not entry and not line.startswith("- "):
                raise Unreadable(f"{path}: {line}")
            entry.append(line)
            if line.endswith(";"):
                yield section, entry
                entry = []


POINT = r"\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)"
ROUTE = re.compile(
    r"^(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) (\S+)( TAPER)?((?: " + POINT + r")+)"
    r"(?: RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)| (\w+))?$")
HEADER_ITEM = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)|\+ (USE|SOURCE|WEIGHT|NONDEFAULTRULE|PATTERN) (\S+)")
OPTION = re.compile(r"^\+ (USE|SOURCE|WEIGHT|NONDEFAULTRULE|PATTERN|PROPERTY) ")


def read_net(lines):
    name = lines[0].split()[1]
    net = {"name": name, "connections": [], "rule": None, "routes": []}
    header = []
    body = []
    for line in lines:
        line = line.rstrip(";").rstrip()
        if body or re.match(r"^\+ (ROUTED|FIXED|COVER|NOSHIELD) ", line):
            body.append(line)
        else:
            header.append(line)
    text = " ".join(header)[len(f"- {name}"):].strip()
    while text:
        match = HEADER_ITEM.match(text)
        if not match:
            raise Unreadable(f"net {name}: {text}")
        if match.group(1):
            net["connections"].append((match.group(1), match.group(2)))
        elif match.group(3) == "NONDEFAULTRULE":
            net["rule"] = match.group(4)
        text = text[match.end():].strip()
    for line in body:
        if not line:
            continue
        match = ROUTE.match(line)
        if not match:
            if OPTION.match(line):
                continue
            raise Unreadable(f"net {name}: {line}")
        layer, taper, points, *patch, via = match.groups()
        route = {"layer": layer, "taper": bool(taper), "points": [], "patch": None, "via": via}
        previous = None
        for x, y, extension in re.findall(r"\( (\S+) (\S+)(?: (\S+))? \)", points):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            previous = (x, y)
            route["points"].append((x, y, int(extension) if extension else None))
        if patch[0] is not None:
            route["patch"] = tuple(int(value) for value in patch)
        net["routes"].append(route)
    return net


def read_def(path):
    design = {"dbu": None, "vias": {}, "rule_widths": {}, "components": {}, "pins": {}, "nets": []}
    for section, lines in def_entries(path):
        if section == "UNITS":
            design["dbu"] = int(lines[0].split()[3])
        elif section == "VIAS":
            text = " ".join(lines)
            layers = set(re.findall(r"\+ RECT (\S+)", text))
            match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
            if match:
                layers |= set(match.groups())
            design["vias"][lines[0].split()[1]] = layers
        elif section == "NONDEFAULTRULES" and lines[0].split()[1] == RULE:
            for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", " ".join(lines)):
                design["rule_widths"][layer] = int(width)
        elif section in ("COMPONENTS", "PINS"):
            design[section.lower()][lines[0].split()[1]] = " ".join(lines)
        elif section == "NETS" and any("NONDEFAULTRULE" in line for line in lines):
            net = read_net(lines)
            if net["rule"] == RULE:
                design["nets"].append(net)
    if not design["dbu"]:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS line")
    return design


# A pin box is the bounding box of the pin's LEF shapes, placed as its DEF
# component or pin says. It is the box that the route stage takes from the
# database (getBBox of each ITerm and BTerm).
def pin_boxes(design, net, macros):
    dbu = design["dbu"]
    boxes = []
    for instance, pin in net["connections"]:
        if instance == "PIN":
            text = design["pins"].get(pin)
            if text is None:
                raise Unreadable(f"net {net['name']}: no PINS entry for {pin}")
            box = db.Box()
            for port in text.split("+ PORT")[1:] or [text]:
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
                shapes = re.findall(r"\+ LAYER \S+(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                if not placed or not shapes or placed.group(3) not in ORIENTATIONS:
                    raise Unreadable(f"pin {pin}: {port.strip()}")
                place = db.Trans(db.Vector(int(placed.group(1)), int(placed.group(2)))) * db.Trans(ORIENTATIONS[placed.group(3)])
                for shape in shapes:
                    box += place * db.Box(*(int(value) for value in shape))
            boxes.append(box)
            continue
        text = design["components"].get(instance)
        match = re.match(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text or "")
        if not match or match.group(5) not in ORIENTATIONS:
            raise Unreadable(f"net {net['name']}: component {instance} unplaced or missing: {text}")
        master = macros.get(match.group(2))
        if not master or not master["size"] or not master["pins"].get(pin):
            raise Unreadable(f"net {net['name']}: no shapes of pin {pin} of {match.group(2)} in the cell LEFs")
        orientation = db.Trans(ORIENTATIONS[match.group(5)])
        outline = orientation * db.Box(0, 0, round(master["size"][0] * dbu), round(master["size"][1] * dbu))
        place = db.Trans(db.Vector(int(match.group(3)) - outline.left, int(match.group(4)) - outline.bottom)) * orientation
        box = db.Box()
        for shape in master["pins"][pin]:
            box += place * db.Box(*(round(value * dbu) for value in shape))
        boxes.append(box)
    return boxes


# Wires of one net on one layer, in GDS units, and the seeds that pick its
# drawn metal. A via is marked by a point at its origin, which its pad covers,
# so that a pad beside the wire still counts as the net's own.
def trunk_shapes(net, layer, width, vias, scale):
    wires = db.Region()
    seeds = db.Region()
    centre_lines = db.Edges()
    for route in net["routes"]:
        points = [(x * scale, y * scale, None if e is None else e * scale) for x, y, e in route["points"]]
        if route["layer"] == layer and route["patch"]:
            x, y, _ = points[-1]
            x0, y0, x1, y1 = (value * scale for value in route["patch"])
            seeds.insert(db.Box(x + x0, y + y0, x + x1, y + y1))
        if route["via"] and layer in vias.get(route["via"], ()):
            x, y, _ = points[-1]
            seeds.insert(db.Box(x - 1, y - 1, x + 1, y + 1))
        if route["layer"] != layer or len(points) < 2:
            continue
        half = width(route["taper"]) * scale // 2
        for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                raise Unreadable(f"net {net['name']}: diagonal wire on {layer} from ({x0 / scale}, {y0 / scale})")
            e0 = half if e0 is None else e0
            e1 = half if e1 is None else e1
            if (x0, y0) > (x1, y1):
                x0, y0, e0, x1, y1, e1 = x1, y1, e1, x0, y0, e0
            if y0 == y1:
                wires.insert(db.Box(x0 - e0, y0 - half, x1 + e1, y1 + half))
            else:
                wires.insert(db.Box(x0 - half, y0 - e0, x1 + half, y1 + e1))
            centre_lines.insert(db.Edge(x0, y0, x1, y1))
    return wires, seeds + wires, centre_lines


def read_layer_map(path):
    with open(path) as handle:
        text = handle.read()
    entries = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)
    if not entries:
        raise Unreadable(f"{path}: no layer map")
    mapping = {}
    for name, number, datatype in entries:
        mapping.setdefault(name, (int(number), int(datatype)))
    return mapping


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_path, gds_path = sys.argv[1:]
    read_pending("signoff/pending")

    missing = [path for path in (def_path, gds_path, TECH_LEF, LAYER_MAP, *CELL_LEFS) if not os.path.isfile(path)]
    verdict("inputs", not missing, f"missing: {' '.join(missing)}" if missing else f"{def_path}, {gds_path}")
    if missing:
        finish()

    try:
        technology, lef_vias = read_technology(TECH_LEF)
        design = read_def(def_path)
        masters = {re.match(r"^- \S+ (\S+)", design["components"].get(instance, "- x -")).group(1)
                   for net in design["nets"] for instance, _ in net["connections"] if instance != "PIN"}
        macros = read_macros(CELL_LEFS, masters)
        zones_def = {net["name"]: pin_boxes(design, net, macros) for net in design["nets"]}
        layer_map = read_layer_map(LAYER_MAP)
        for layer in LAYERS:
            if not {"width", "spacing"} <= set(technology.get(layer, {})):
                raise Unreadable(f"{TECH_LEF}: no WIDTH or SPACING of {layer}")
            if layer not in layer_map:
                raise Unreadable(f"{LAYER_MAP}: no GDS layer of {layer}")
    except (Unreadable, OSError, ValueError) as error:
        verdict("read", False, str(error))
        finish()

    nets = design["nets"]
    verdict("trunk_nets", bool(nets),
            f"{len(nets)} nets carry {RULE}: {' '.join(net['name'] for net in nets)}, "
            f"{sum(len(boxes) for boxes in zones_def.values())} pins"
            if nets else f"no net of {def_path} carries {RULE}")
    if not nets:
        finish()

    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        verdict("read", False, f"{gds_path}: {error}")
        finish()
    if len(layout.top_cells()) != 1:
        verdict("read", False, f"{gds_path} has {len(layout.top_cells())} top cells")
        finish()
    top = layout.top_cell()
    scale = 1.0 / (layout.dbu * design["dbu"])
    if abs(scale - round(scale)) > 1e-6:
        verdict("read", False, f"GDS unit {layout.dbu} um is no fraction of the DEF unit")
        finish()
    scale = round(scale)
    units = 1.0 / layout.dbu

    vias = {**lef_vias, **design["vias"]}
    reach = round(PIN_REACH_UM * units)
    search = round(SEARCH_UM * units)
    zones = {}
    for net in nets:
        pins = db.Region([db.Box(box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)
                          for box in zones_def[net["name"]]])
        # corner mode 0 bevels the corners, so the zone is the Manhattan distance
        zones[net["name"]] = pins.sized(reach, reach, 0)

    undrawn = []
    for layer in LAYERS:
        lef_width = round(technology[layer]["width"] * design["dbu"])
        rule_width = design["rule_widths"].get(layer, lef_width)
        limit_um = 2 * technology[layer]["spacing"]
        limit = round(limit_um * units)

        metal = db.Region()
        for name in (layer, f"{layer}.PIN"):
            if name in layer_map:
                index = layout.find_layer(*layer_map[name])
                if index is not None:
                    metal.insert(top.begin_shapes_rec(index))
        metal.merge()

        length = 0
        measured = 0
        nearest = None
        nearest_in_reach = None
        places = db.Region()
        places_in_reach = db.Region()
        closer = []
        for net in nets:
            wires, seeds, centre_lines = trunk_shapes(
                net, layer, lambda taper: lef_width if taper else rule_width, vias, scale)
            if wires.is_empty():
                continue
            zone = zones[net["name"]]
            length += centre_lines.length()
            measured += centre_lines.outside_part(zone).length()
            lost = wires - metal
            if not lost.is_empty():
                undrawn.append(f"{net['name']} on {layer} at {lost.bbox().center().to_dtype(layout.dbu)}")

            # drawn metal that touches the net is the net, and all else is other metal, fill too
            own = metal.interacting(seeds)
            other = metal.not_interacting(seeds)
            pairs = own.separation_check(other, search, False, db.Region.Euclidian)
            for pair in pairs.each():
                beyond = not db.Edges(pair.first).outside_part(zone).is_empty()
                if pair.distance() < limit:
                    (places if beyond else places_in_reach).insert(pair.polygon(1))
                    if beyond:
                        closer.append((pair.distance(), pair.polygon(1).bbox()))
                if beyond and (nearest is None or pair.distance() < nearest[0]):
                    nearest = (pair.distance(), pair.bbox().center(), net["name"])
                if not beyond and (nearest_in_reach is None or pair.distance() < nearest_in_reach):
                    nearest_in_reach = pair.distance()

        places.merge()
        places_in_reach.merge()
        figure(f"{layer}_trunk_um", f"{length / units:.1f}")
        figure(f"{layer}_measured_um", f"{measured / units:.1f}")
        figure(f"{layer}_places_below", places.count())
        figure(f"{layer}_places_in_pin_reach", places_in_reach.count())
        if nearest:
            figure(f"{layer}_nearest_um", f"{nearest[0] / units:.3f}")
        if nearest_in_reach:
            figure(f"{layer}_nearest_in_pin_reach_um", f"{nearest_in_reach / units:.3f}")
        for place in list(places.each())[:PLACES_LISTED]:
            centre = place.bbox().center()
            distance = min(value for value, box in closer if box.touches(place.bbox()))
            print(f"  {layer} {distance / units:.3f} um at ({centre.x / units:.3f}, {centre.y / units:.3f})")

        if nearest:
            where = (f"nearest other metal {nearest[0] / units:.3f} um at "
                     f"({nearest[1].x / units:.3f}, {nearest[1].y / units:.3f}) on {nearest[2]}")
        else:
            where = f"no other metal within {SEARCH_UM} um"
        verdict(f"spacing_{layer}", measured > 0 and places.is_empty(),
                f"{length / units:.1f} um of trunk wire, {measured / units:.1f} um of it beyond {PIN_REACH_UM} um "
                f"of its pins, {where}, {places.count()} place{'' if places.count() == 1 else 's'} closer than {limit_um:.3f} um "
                f"(twice the LEF spacing of {layer})" if measured > 0
                else f"no trunk wire on {layer} beyond {PIN_REACH_UM} um of its pins")

    verdict("drawn", not undrawn,
            f"trunk wire of the DEF missing from the GDS: {', '.join(undrawn)}" if undrawn
            else f"every {' and '.join(LAYERS)} trunk wire of the DEF is drawn in the GDS")
    finish()


if __name__ == "__main__":
    main()
