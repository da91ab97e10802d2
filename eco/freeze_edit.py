#!/usr/bin/env python3
"""The frequency freeze of ECO 2, mapped onto the spare cells of release 1.4.

The logic is written below as a small netlist of NAND2, NOR2 and INV gates,
the kinds that every spare group holds twice, and one AND2 and OR2, a kind
that a group holds once. Its inputs are start nets found by their function:
every net of the start netlist is simulated on random register and port
values, and each operand is the net whose value equals its definition over
the registers, in either polarity. The frequency enable is found the same
way, and its loads are split by the register that each one feeds. Each gate
then takes a group with a free cell of its kind, at most one cell of a kind
from a group, and the state bit takes a spare flop of the register file's
group. The largest distance from a standard cell to a group that keeps a
free cell of every kind must stay within the reach.

The edit is written for the layout stage as lines of plain words:

    spare CELL GROUP FUNCTION...   a spare cell taken into use
    net NAME                       a new net
    connect CELL PIN NET           a pin of a used spare
    load INSTANCE PIN NET          a pin of a start cell moved onto another net

The check applies an edit to the start netlist, simulates it again with the
spare flop standing for the new register, and fails unless it equals the
resynthesized netlist at every register input, clock-gate enable, macro input
and output port.

usage: freeze_edit.py START.v START.def NEW.v LIB_DIR SETTINGS.tcl EDIT.txt REPORT.txt
       freeze_edit.py --check START.v NEW.v LIB_DIR EDIT.txt
"""

import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from patch_netlist import MASK, PATTERNS, Netlist, endpoints, read_liberty, register_values, simulate  # noqa: E402
import random  # noqa: E402

SEED = 20261223
PREFIX = "u_core."
NEW_REGISTER = PREFIX + "u_regs.freeze_q"
KINDS = {"NAND2": "NAND2xp5", "NOR2": "NOR2xp33", "INV": "INVx1", "AND2": "AND2x2", "OR2": "OR2x2"}
OUTPUT = {kind: "Y" for kind in KINDS}
INPUTS = {"NAND2": ("A", "B"), "NOR2": ("A", "B"), "INV": ("A",), "AND2": ("A", "B"), "OR2": ("A", "B")}
# kinds that a group holds once: taking one leaves the group without a free cell of every kind
SINGLE = {"AND2", "OR2"}


def register(netlist, stem):
    """The one register whose name starts with STEM and a bit or flop suffix."""
    found = [name for name, (master, _) in netlist.instances.items()
             if netlist.kind(master) == "flop" and re.fullmatch(re.escape(stem) + r"(\$.*)?", name)]
    if len(found) != 1:
        sys.exit(f"{netlist.path}: {len(found)} registers named {stem}")
    return found[0]


def stimulus(start, new, spare_flop):
    """Shared random register and port values; the spare flop holds the new register's state."""
    registers = set()
    for netlist in (start, new):
        for name, (master, _) in netlist.instances.items():
            if netlist.kind(master) == "flop":
                registers.add(name)
    values = register_values(registers)
    freeze = register(new, NEW_REGISTER)
    if spare_flop is not None:
        values[spare_flop] = values[freeze]
    ports = {}
    macros = {}

    def inputs(port):
        if port.startswith(("scan_en", "scan_mode")):
            return 0
        if port not in ports:
            ports[port] = random.Random(f"{SEED} {port}").getrandbits(PATTERNS)
        return ports[port]

    def macro_outputs(name, pin):
        key = (name, pin)
        if key not in macros:
            macros[key] = random.Random(f"{SEED} {name} {pin}").getrandbits(PATTERNS)
        return macros[key]

    return values, inputs, macro_outputs


def definitions(start, values):
    """Each operand of the change as a function of the start netlist's registers."""
    def bit(stem):
        return values[register(start, PREFIX + stem)]

    def bus(stem, width):
        return [bit(f"{stem}[{index}]") for index in range(width)]

    def equals(bits, constant):
        result = MASK
        for index, value in enumerate(bits):
            result &= value if (constant >> index) & 1 else ~value & MASK
        return result

    reset = bit("u_reset.centre_reset_q")
    hold = bit("u_regs.hold_q")
    write = bit("u_cfg.bus_write_q") & equals(bus("u_cfg.bus_address_q", 8), 0x06)
    clear = write & bit("u_cfg.bus_data_q[1]")
    read_address = bus("u_regs.read_address_q", 8)
    result = {
        "hold": hold,
        "reset": reset,
        "reset_or_clear": reset | clear,
        "load": reset | write,
        "data2": bit("u_cfg.bus_data_q[2]"),
        "enable": reset | clear | (~hold & MASK),
    }
    result["read_q"] = bit("u_regs.read_q")
    for slot in range(4):
        result[f"address{slot}"] = equals(read_address, (0x06 - slot) & 0xFF)
    return result


def find(start, value, function, usable, depth):
    """Start nets equal to FUNCTION and to its complement, the best source first.

    A register's own output and a hold buffer come last, since a long wire
    there slows every path through it; then the driver with the most drive
    for each load it has, then the net nearest the registers.
    """
    def rank(net):
        name, _ = start.driver[net]
        master = start.instances[name][0]
        drive = re.search(r"x(\d+)", master.split("_")[0])
        strength = (int(drive.group(1)) if drive else 0.5) / (len(start.loads.get(net, [])) + 1)
        return (depth[net] == 0, master.startswith("HB"), -strength, depth[net], net)

    true = sorted((net for net in usable if value[net] == function), key=rank)
    false = sorted((net for net in usable if value[net] == ~function & MASK), key=rank)
    return true, false


def logic_depth(netlist):
    """Cells between each net and the registers, macros and ports behind it."""
    depth = {}
    for net in netlist.driver:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depth:
                stack.pop()
                continue
            name, pin = netlist.driver.get(current, (None, None))
            if name is None or netlist.kind(netlist.instances[name][0]) != "logic":
                depth[current] = 0
                stack.pop()
                continue
            master, pins = netlist.instances[name]
            sources = [source for input_pin, source in pins.items() if input_pin not in netlist.output_pins(master)]
            pending = [source for source in sources if source not in depth]
            if pending:
                stack.extend(pending)
                continue
            depth[current] = 1 + max((depth[source] for source in sources), default=0)
            stack.pop()
    return depth


def read_def_places(path):
    """Centre of every placed component, in DEF units, and the units per micron."""
    places = {}
    units = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if units is None or not places:
        sys.exit(f"{path}: no units or no placed components")
    return places, units


def read_settings(path):
    """The spare plan from the flow settings."""
    text = open(path).read()
    cells = re.search(r"set spare_cells \{([^}]*)\}", text).group(1).split()
    reach = float(re.search(r"set spare_reach ([0-9.]+)", text).group(1))
    vt = re.search(r"set spare_vt (\w+)", text).group(1)
    return cells, reach, vt


def main():
    start_path, def_path, new_path, lib_dir, settings_path, edit_path, report_path = sys.argv[1:]
    cells = read_liberty(lib_dir)
    start = Netlist(start_path, cells)
    new = Netlist(new_path, cells)
    spare_cells, reach_limit, spare_vt = read_settings(settings_path)
    places, units = read_def_places(def_path)
    masters_lef = {}

    # spare groups and their cells
    groups = defaultdict(dict)
    for name in start.instances:
        match = re.fullmatch(r"spare_(\d+_\d+)_([A-Za-z0-9]+)_(\d+)", name)
        if match:
            groups[match.group(1)][name] = match.group(2)
    if not groups:
        sys.exit(f"{start_path}: no spare cells")

    def centre(name):
        master, x, y = places[name]
        if master not in masters_lef:
            masters_lef[master] = cell_size(master)
        width, height = masters_lef[master]
        return x + width * units / 2, y + height * units / 2

    def group_centre(group):
        points = [centre(name) for name in groups[group]]
        return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)

    group_centres = {group: group_centre(group) for group in groups}
    report = []

    # the register file's group takes the state bit: the group nearest the
    # median of u_regs' registers
    regs = [centre(name) for name, (master, _) in start.instances.items()
            if start.kind(master) == "flop" and name.startswith(PREFIX + "u_regs.")]
    median = (sorted(p[0] for p in regs)[len(regs) // 2], sorted(p[1] for p in regs)[len(regs) // 2])
    home = min(groups, key=lambda g: abs(group_centres[g][0] - median[0]) + abs(group_centres[g][1] - median[1]))
    flops = sorted(name for name, kind in groups[home].items() if kind == "SDFHx1")
    spare_flop = flops[0]
    flop_output = start.instances[spare_flop][1]["QN"]
    report.append(f"state bit: {spare_flop} of group {home}, nearest the median of u_regs' {len(regs)} registers "
                  f"({median[0] / units:.1f}, {median[1] / units:.1f}); its QN net {flop_output} keeps the chain link")

    # functions of every start net
    values, inputs, macro_outputs = stimulus(start, new, spare_flop)
    value = simulate(start, values, inputs, macro_outputs)
    usable = [net for net, (name, _) in start.driver.items()
              if name is not None and start.kind(start.instances[name][0]) in ("logic", "flop")
              and not name.startswith("spare_")]
    wanted = definitions(start, values)
    depth = logic_depth(start)
    operand = {}
    for key, function in wanted.items():
        weight = bin(function).count("1")
        if weight < 8 or PATTERNS - weight < 8:
            sys.exit(f"operand {key} is near constant on the patterns ({weight} of {PATTERNS})")
        true, false = find(start, value, function, usable, depth)
        operand[key] = true[0] if true else None
        operand[key + "_n"] = false[0] if false else None
        report.append(f"operand {key}: {len(true)} nets, first {operand[key]}; complement {len(false)} nets, first {operand[key + '_n']}")
    operand["freeze_n"] = flop_output

    # The frequency enable: the net of function 'enable' that reaches the D
    # gate of every frequency register. Its driver's input that carries the
    # inverted hold takes the freeze. Every load of the enable and of its
    # complement is sorted by the register that its gate feeds.
    def register_fed(gate, levels=3):
        """Registers whose data input the gate reaches, through up to LEVELS gates."""
        fed = set()
        front = [gate]
        for _ in range(levels):
            following = []
            for name in front:
                master, pins = start.instances[name]
                for pin, net in pins.items():
                    if pin not in start.output_pins(master):
                        continue
                    for load, load_pin in start.loads.get(net, []):
                        if load is None:
                            continue
                        kind = start.kind(start.instances[load][0])
                        if kind == "flop" and load_pin == "D":
                            fed.add(load)
                        elif kind == "logic":
                            following.append(load)
            front = following
        return fed

    theta = re.compile(re.escape(PREFIX) + r"u_loop\.theta_q\[")
    freq = re.compile(re.escape(PREFIX) + r"u_loop\.freq_q\[")
    enable_nets, enable_n_nets = find(start, value, wanted["enable"], usable, depth)
    cluster = set(enable_nets) | set(enable_n_nets)
    roots = []
    for net in sorted(cluster):
        name, _ = start.driver[net]
        master, pins = start.instances[name]
        if not (master.startswith("INV") and pins.get("A") in cluster):
            roots.append(net)
    if len(roots) != 1 or roots[0] not in enable_nets:
        sys.exit(f"the enable's nets {' '.join(sorted(cluster))} have {len(roots)} roots ({' '.join(roots)}); "
                 f"one gate driving the enable, with inverters after it, is expected")
    enable = roots[0]
    driver, _ = start.driver[enable]
    driver_master, driver_pins = start.instances[driver]
    hold_pins = [pin for pin, net in driver_pins.items()
                 if pin not in start.output_pins(driver_master) and value.get(net) == ~wanted["hold"] & MASK]
    if len(hold_pins) != 1:
        sys.exit(f"the enable's driver {driver} {driver_master} has {len(hold_pins)} inputs that carry the inverted hold")
    report.append(f"frequency enable: {enable}, driven by {driver} {driver_master}, the inverted hold on its pin {hold_pins[0]} "
                  f"(net {driver_pins[hold_pins[0]]}); the same function on {' '.join(n for n in enable_nets if n != enable) or 'no other net'}, "
                  f"its complement on {' '.join(enable_n_nets) or 'no net'}, each behind an inverter of the enable")
    moved = {"theta": [], "theta_n": []}
    counts = defaultdict(int)
    for net in sorted(cluster):
        key = "theta" if net in enable_nets else "theta_n"
        for load, pin in start.loads[net]:
            master, pins = start.instances[load]
            if master.startswith("INV") and pins.get("Y") in cluster:
                counts[f"{net}: inverter within the enable's nets"] += 1
                continue
            fed = register_fed(load)
            if fed and all(theta.match(name) for name in fed):
                moved[key].append((load, pin))
                counts[f"{net}: loads feeding phase registers, moved"] += 1
            elif fed and all(freq.match(name) for name in fed):
                counts[f"{net}: loads feeding frequency registers, kept"] += 1
            else:
                sys.exit(f"{load}/{pin} on {net} feeds {sorted(fed) or 'no register D'}, neither phase nor frequency registers alone")
    for text, count in sorted(counts.items()):
        report.append(f"  {count} {text}")

    # The phase registers' pins move to an AND2 and an OR2 of one group
    # beside them, kinds that a group holds once, because their path from
    # the loop clear leaves little slack for a chain of the smallest gates
    # and the reach is checked with that group taken out.
    loads = defaultdict(list)
    if not operand["hold_n"] or not operand["reset_or_clear"]:
        sys.exit("no nets for the inverted hold and the reset or clear")
    gates = [
        ("freeze", "INV", ["freeze_n"], "freeze, the state bit"),
        ("go", "NOR2", ["hold", "freeze"], "frequency update allowed: neither hold nor freeze"),
        ("theta_enable", "OR2", ["hold_n", "reset_or_clear"], "phase enable: not hold, or reset or clear"),
        ("theta_enable_n", "AND2", ["hold", "reset_or_clear_n"], "complement of the phase enable"),
    ]
    loads["go"].append((driver, hold_pins[0]))
    loads["theta_enable"] += moved["theta"]
    loads["theta_enable_n"] += moved["theta_n"]

    # next state of the freeze bit: bit 2 of the bus on a write to 0x06, zero
    # in reset, else the bit itself
    if not operand["reset"] or not operand["data2_n"]:
        sys.exit("no operands for bit 2 of the bus data")
    gates += [
        ("value2", "NOR2", ["reset", "data2_n"], "bit 2 of the bus data, zero in reset"),
        ("write_n", "NAND2", ["load", "value2"], "complement of: load bit 2 (write to 0x06 or reset)"),
        ("keep", "NOR2", ["load", "freeze_n"], "keep the state bit, which is set"),
        ("keep_n", "INV", ["keep"], "complement of: keep the state bit"),
        ("freeze_next", "NAND2", ["write_n", "keep_n"], "next state of the freeze bit"),
    ]
    loads["freeze_next"].append((spare_flop, "D"))

    # Read-back: a read outside reset with freeze set, then in each slot the
    # address decode and an OR with the old data bit. The reset comes in at
    # the NAND2 that drives the four slots, since it arrives late.
    if not operand["reset_n"] or not operand["read_q_n"]:
        sys.exit("no nets for the reset and the read strobe")
    gates += [
        ("read_freeze", "NOR2", ["read_q_n", "freeze_n"], "a read with freeze set"),
        ("readable_n", "NAND2", ["read_freeze", "reset_n"], "complement of: a read outside reset with freeze set"),
    ]
    for slot in range(4):
        target = register(start, f"{PREFIX}u_regs.read_data_q[{16 * slot + 2}]")
        old = start.instances[target][1]["D"]
        old_driver, _ = start.driver[old]
        old_master, old_pins = start.instances[old_driver]
        if old_master.startswith("INV"):
            operand[f"old{slot}_n"] = old_pins["A"]
        else:
            operand[f"old{slot}"] = old
            gates.append((f"old{slot}_n", "INV", [f"old{slot}"], f"complement of the old read-back bit {16 * slot + 2}"))
        if not operand[f"address{slot}_n"]:
            sys.exit(f"no net carries the complement of slot {slot}'s address decode\n" + "\n".join(report))
        gates.append((f"term{slot}", "NOR2", ["readable_n", f"address{slot}_n"], f"slot {slot} reads 0x06 with freeze set"))
        gates.append((f"term{slot}_n", "INV", [f"term{slot}"], f"complement of slot {slot}'s term"))
        gates.append((f"readback{slot}", "NAND2", [f"old{slot}_n", f"term{slot}_n"],
                      f"read-back bit {16 * slot + 2}: the old data or the freeze"))
        loads[f"readback{slot}"].append((target, "D"))
        report.append(f"slot {slot}: {target}/D from {old} (driver {old_driver} {old_master})")

    gate_names = {gate[0] for gate in gates}
    for name, kind, sources, _ in gates:
        for source in sources:
            if source not in gate_names and not operand.get(source):
                sys.exit(f"gate {name} needs operand {source}, which no start net carries")

    # Places: the cost of a mapping is the wire from each driver to each of
    # its loads, weighted by how weakly the driver pulls (a NOR2xp33 or a
    # start cell of the smallest drive most), so that a weak driver sits
    # beside its loads.
    weights = {"NOR2": 3.0, "NAND2": 1.5, "INV": 1.0, "AND2": 0.75, "OR2": 0.75}
    gate_kind = {name: kind for name, kind, _, _ in gates}
    fixed = {}
    fixed_weight = {}
    for name, kind, sources, _ in gates:
        for source in sources:
            if source not in gate_names and source not in fixed:
                driver_name, _ = start.driver.get(operand[source], (None, None))
                fixed[source] = centre(driver_name)
                drive = re.search(r"x(\d+)", start.instances[driver_name][0].split("_")[0])
                fixed_weight[source] = min(4.5, 1.5 / (int(drive.group(1)) if drive else 0.33))

    # Wires on the paths with the least slack count more: the new flop's
    # output, which also drives its scan link and leads to the frequency
    # enable, the old data and the term into each read-back gate, and the
    # wires from the read-back gates and the enable's NOR2 to their loads.
    def critical(source, sink):
        if source == "freeze_n":
            return 3.0
        if re.fullmatch(r"readback\d", sink) and re.fullmatch(r"(old|term)\d_n", source):
            return 3.0
        if source in ("go",) or re.fullmatch(r"readback\d", source):
            return 2.0
        return 1.0

    def cost(place):
        total = 0.0
        for name, kind, sources, _ in gates:
            x, y = place[name]
            for source in sources:
                if source in gate_names:
                    sx, sy = place[source]
                    weight = weights[gate_kind[source]]
                else:
                    sx, sy = fixed[source]
                    weight = fixed_weight[source]
                total += critical(source, name) * weight * (abs(sx - x) + abs(sy - y))
            for load, _ in loads[name]:
                lx, ly = centre(load)
                total += critical(name, load) * weights[kind] * (abs(lx - x) + abs(ly - y))
        return total

    def partial_cost(place, name):
        kind = gate_kind[name]
        x, y = place[name]
        total = 0.0
        for gate, gate_type, sources, _ in gates:
            if gate == name:
                for source in sources:
                    if source in gate_names:
                        if source in place:
                            sx, sy = place[source]
                            total += critical(source, name) * weights[gate_kind[source]] * (abs(sx - x) + abs(sy - y))
                    else:
                        sx, sy = fixed[source]
                        total += critical(source, name) * fixed_weight[source] * (abs(sx - x) + abs(sy - y))
                for load, _ in loads[name]:
                    lx, ly = centre(load)
                    total += critical(name, load) * weights[kind] * (abs(lx - x) + abs(ly - y))
            elif name in sources and gate in place:
                gx, gy = place[gate]
                total += critical(name, gate) * weights[kind] * (abs(gx - x) + abs(gy - y))
        return total

    candidates = {kind: sorted(group for group, members in groups.items()
                               if sum(1 for cell_kind in members.values() if cell_kind == KINDS[kind]) >= (1 if kind in SINGLE else 2))
                  for kind in KINDS}
    # The gates take groups in order of how little slack their paths have:
    # the read-back bits first, whose old data already arrives late, then the
    # NOR2 that drives the frequency enable, each slot's term, the freeze
    # bit's next state, the phase enable, and last the read strobe's gates
    # and the state bit's inverter, whose paths start earliest.
    order = [r"readback\d", r"old\d_n", "go", r"term\d_n", r"term\d", "freeze_next", "keep", "keep_n", "write_n",
             "value2", "theta_enable", "theta_enable_n", "readable_n", "read_freeze", "freeze"]
    ranked = sorted(gates, key=lambda gate: (next(index for index, pattern in enumerate(order) if re.fullmatch(pattern, gate[0])),
                                             [g[0] for g in gates].index(gate[0])))
    group_of = {}
    place = {}
    occupied = set()
    # A NOR2xp33 drives only the inverter beside it: each such pair takes
    # one group, where both its kinds are free.
    partner = {}
    for name, kind, sources, _ in gates:
        if kind == "INV" and len(sources) == 1 and gate_kind.get(sources[0]) == "NOR2" \
                and sum(1 for _, _, other, _ in gates if sources[0] in other) == 1 and not loads[sources[0]]:
            partner[name] = sources[0]
            partner[sources[0]] = name
    for name, kind, sources, _ in ranked:
        if name in place:
            continue
        members = [name] + ([partner[name]] if name in partner and partner[name] not in place else [])
        best = None
        for group in candidates[kind]:
            if any((group, gate_kind[member]) in occupied or group not in candidates[gate_kind[member]] for member in members):
                continue
            trial = dict(place)
            for member in members:
                trial[member] = group_centres[group]
            distance = sum(partial_cost(trial, member) for member in members)
            if best is None or distance < best[0]:
                best = (distance, group)
        if best is None:
            sys.exit(f"no group has a free {' and '.join(gate_kind[member] for member in members)} for {' and '.join(members)}")
        for member in members:
            group_of[member] = best[1]
            place[member] = group_centres[best[1]]
            occupied.add((best[1], gate_kind[member]))
    current = cost(place)

    used = {}
    for name, kind, _, _ in gates:
        group = group_of[name]
        cell = sorted(cell for cell, cell_kind in groups[group].items() if cell_kind == KINDS[kind])[0]
        used[name] = (group, cell)
    report.append(f"places: weighted wire {current / units:.0f} um")

    # reach over the groups that keep a free cell of every kind
    kinds_per_group = defaultdict(lambda: defaultdict(int))
    for group, members in groups.items():
        for cell, kind in members.items():
            kinds_per_group[group][kind] += 1
    taken_cells = {cell for _, cell in used.values()} | {spare_flop}
    complete = []
    for group, members in groups.items():
        free = defaultdict(int)
        for cell, kind in members.items():
            if cell not in taken_cells:
                free[kind] += 1
        if all(free[kind] > 0 for kind in set(spare_cells)):
            complete.append(group)
    standard = [centre(name) for name, (master, _) in start.instances.items()
                if not name.startswith("spare_") and start.kind(master) != "macro"
                and not master.startswith(("TAPCELL", "FILLER", "DECAP")) and name in places]
    worst = (0.0, None)
    for x, y in standard:
        nearest = min(abs(group_centres[g][0] - x) + abs(group_centres[g][1] - y) for g in complete)
        if nearest > worst[0]:
            worst = (nearest, (x, y))
    reach = worst[0] / units
    report.append(f"reach: {reach:.1f} um over {len(complete)} of {len(groups)} groups that keep a free cell of every kind "
                  f"(at most {reach_limit:.1f}), worst at ({worst[1][0] / units:.1f}, {worst[1][1] / units:.1f})")
    if reach > reach_limit:
        sys.exit(f"the mapping leaves a standard cell {reach:.1f} um from the nearest complete group, beyond {reach_limit:.1f} um")

    # the edit
    edit = []
    net_of = {}
    for name, kind, sources, _ in gates:
        net_of[name] = f"eco2_{name}"
    for name, kind, sources, function in gates:
        group, cell = used[name]
        edit.append(f"spare {cell} {group} {function}")
        edit.append(f"net {net_of[name]}")
        for pin, source in zip(INPUTS[kind], sources):
            edit.append(f"connect {cell} {pin} {net_of[source] if source in net_of else operand[source]}")
        edit.append(f"connect {cell} {OUTPUT[kind]} {net_of[name]}")
    edit.append(f"spare {spare_flop} {home} register {register(new, NEW_REGISTER)} of the freeze bit, bit 2 of loop_control")
    for pin, net in sorted(start.instances[spare_flop][1].items()):
        edit.append(f"connect {spare_flop} {pin} {net_of['freeze_next'] if pin == 'D' else net}")
    for name, pin_list in loads.items():
        for load, pin in pin_list:
            if load == spare_flop:
                continue
            edit.append(f"load {load} {pin} {net_of[name]}")
    with open(edit_path, "w") as handle:
        handle.write("\n".join(edit) + "\n")

    for name, kind, sources, function in gates:
        group, cell = used[name]
        gx, gy = group_centres[group]
        report.append(f"gate {name}: {kind} {cell} of group {group} at ({gx / units:.1f}, {gy / units:.1f}), "
                      f"inputs {', '.join(net_of[s] if s in net_of else operand[s] for s in sources)}; {function}")
    report.append(f"edit: {len(gates)} gates and 1 flop from {len({g for g, _ in used.values()} | {home})} groups, "
                  f"{sum(len(v) for v in loads.values())} pins moved onto new nets")
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(f"edit: {line}" for line in report[-2:]))
    print(f"edit: reach {reach:.1f} um over {len(complete)} complete groups")


def cell_size(master):
    """Width and height of a standard cell in microns, from the platform's LEF."""
    global LEF_SIZES
    if "LEF_SIZES" not in globals():
        LEF_SIZES = {}
        platform = os.environ.get("PLATFORM_DIR", "")
        for path in [f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef", f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
                     f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef", f"{platform}/lef/fakeregfile_128x64.lef"]:
            if not os.path.exists(path):
                sys.exit(f"no LEF {path}")
            macro = None
            for line in open(path):
                match = re.match(r"MACRO (\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE ([0-9.]+) BY ([0-9.]+)", line)
                if match and macro:
                    LEF_SIZES[macro] = (float(match.group(1)), float(match.group(2)))
    if master not in LEF_SIZES:
        sys.exit(f"no size for {master}")
    return LEF_SIZES[master]


def check(start_path, new_path, lib_dir, edit_path):
    """The edit applied to the start netlist must give the resynthesized netlist's function."""
    cells = read_liberty(lib_dir)
    start = Netlist(start_path, cells)
    new = Netlist(new_path, cells)
    with open(edit_path) as handle:
        edit = [line.split() for line in handle.read().splitlines() if line.strip()]
    spare_flops = [words[1] for words in edit if words[0] == "spare" and words[1] in start.instances
                   and start.instances[words[1]][0].startswith("SDF")]
    if len(spare_flops) != 1:
        sys.exit(f"the edit takes {len(spare_flops)} spare flops, not one")
    spare_flop = spare_flops[0]
    freeze = register(new, NEW_REGISTER)
    patched = Netlist.__new__(Netlist)
    patched.path = f"{start_path} with the edit"
    patched.cells = cells
    patched.ports = dict(start.ports)
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in start.instances.items()}
    for words in edit:
        if words[0] in ("spare", "net"):
            continue
        if words[0] not in ("connect", "load") or len(words) != 4:
            sys.exit(f"unread edit line: {' '.join(words)}")
        if words[1] not in patched.instances:
            sys.exit(f"the edit connects {words[1]}, which is not in the netlist")
        if words[0] == "connect" and not words[1].startswith("spare_"):
            sys.exit(f"the edit connects {words[1]}, which is not a spare cell")
        patched.instances[words[1]][1][words[2]] = words[3]
    patched.driver = {}
    patched.loads = defaultdict(list)
    for name, (master, pins) in patched.instances.items():
        outputs = patched.output_pins(master)
        for pin, net in pins.items():
            if pin in outputs:
                if net in patched.driver:
                    sys.exit(f"patched netlist: net {net} has two drivers")
                patched.driver[net] = (name, pin)
            else:
                patched.loads[net].append((name, pin))
    for port, direction in patched.ports.items():
        if direction == "input":
            patched.driver[port] = (None, port)
    values, inputs, macro_outputs = stimulus(start, new, spare_flop)
    new_value = simulate(new, values, inputs, macro_outputs)
    patched_value = simulate(patched, values, inputs, macro_outputs)
    new_ends = endpoints(new)
    patched_ends = endpoints(patched)
    differing = []
    for key, net in new_ends.items():
        own = (spare_flop, key[1]) if key[0] == freeze else key
        if own not in patched_ends or patched_value.get(patched_ends[own], 0) != new_value.get(net, 0):
            differing.append(key)
    if differing:
        sys.exit(f"edit check: the edited netlist differs from the new one at {len(differing)} of {len(new_ends)} endpoints, "
                 f"such as {differing[:3]}")
    print(f"edit check: {len(new_ends)} of {len(new_ends)} endpoints of the new netlist equal after the edit, "
          f"{spare_flop} standing for {freeze}, on {PATTERNS} patterns")


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "--check":
        check(*sys.argv[2:])
    elif len(sys.argv) == 8:
        main()
    else:
        sys.exit(__doc__)
