#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

Every net of both netlists is simulated on the same random register and port
values. A register, macro input or clock-gate enable whose data function
differs between the two is an endpoint of the patch. Its fan-in cone in the
new netlist is copied backwards until it reaches a net whose function exists
in the start netlist, which then feeds the copy. Start gates that are left
without a load are removed. The edit is written for the layout stage as
lines of plain words:

    cell NAME MASTER              new instance
    net NAME                      new net
    connect INSTANCE PIN NET      pin onto a net (start pins leave their net first)
    remove INSTANCE               start gate without a load
    flop NAME MASTER              new register, placed and stitched by the stage

The check applies an edit to the start netlist, simulates it again and
fails unless it equals the new netlist at every register input, clock-gate
enable, macro input and output port.

usage: patch_netlist.py START.v NEW.v LIB_DIR EDIT.txt REPORT.txt
       patch_netlist.py --check START.v NEW.v LIB_DIR EDIT.txt
"""

import gzip
import random
import re
import sys
from collections import defaultdict

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
SEED = 20261222

# registers whose output nets must not gain a load
UNTOUCHED = re.compile(r"u_loop\.(freq_q|theta_q)\[")


def read_liberty(lib_dir):
    """Output functions and pin directions of every standard cell."""
    cells = {}
    groups = ["AO", "INVBUF", "OA", "SIMPLE"]
    files = []
    for vt in ["LVT", "RVT", "SLVT"]:
        for group, date in zip(groups, ["211120", "220122", "211120", "211120"]):
            files.append(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_TT_nldm_{date}.lib.gz")
        files.append(f"{lib_dir}/asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": set(), "outputs": {}})
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell is not None and pin is not None:
                    if match.group(1) == "input":
                        cell["inputs"].add(pin)
                    else:
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell is not None and pin is not None and pin in cell["outputs"]:
                    cell["outputs"][pin] = match.group(1)
    if not cells:
        sys.exit(f"no cells read from {lib_dir}")
    return cells


def compile_function(text):
    """A Liberty function as a Python function of a pin dictionary."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    expression = re.sub(r"\b1\b", "MASK", expression)
    code = compile(f"({expression}) & MASK", text, "eval")

    def evaluate(pins):
        scope = {name: pins[name] for name in names}
        scope["MASK"] = MASK
        return eval(code, {"__builtins__": {}}, scope)

    return evaluate, names


def read_netlist(path):
    """Instances, port directions and the driver and loads of every net."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if match:
            for name in re.split(r"\s*,\s*", match.group(5).strip()):
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if re.match(r"(wire|module|endmodule|assign)\b", statement):
            if statement.startswith("assign"):
                sys.exit(f"{path}: assign statements are not read: {statement[:80]}")
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            sys.exit(f"{path}: unread statement: {statement[:120]}")
        master, name, body = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^\s()]*)\s*\)", body):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit[1:] if bit.startswith("\\") else bit
                continue
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            if net:
                pins[pin] = net
        instances[name] = (master, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            outputs = self.output_pins(master)
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        sys.exit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))

    def output_pins(self, master):
        if master in self.cells:
            return set(self.cells[master]["outputs"])
        if master.startswith("fakeregfile"):
            return {f"rdata_out[{bit}]" for bit in range(64)}
        sys.exit(f"{self.path}: no cell {master}")

    def kind(self, master):
        if master.startswith(("DFF", "SDF")):
            return "flop"
        if master.startswith("ICG"):
            return "gate_clock"
        if master.startswith("fakeregfile"):
            return "macro"
        return "logic"


def register_values(names):
    """Random register values, biased by group towards limits and small values."""
    generator = random.Random(SEED)
    groups = defaultdict(dict)
    for name in sorted(names):
        match = re.match(r"(.*)\[(\d+)\](\$.*)?$", name)
        if match:
            groups[match.group(1)][int(match.group(2))] = name
        else:
            groups[re.sub(r"\$.*$", "", name)][0] = name
    values = {}
    for group in sorted(groups):
        bits = groups[group]
        top = max(bits)
        draw = generator.getrandbits
        # each pattern takes one mode for the whole register: zero, ones,
        # the top bit alone, all but the top bit, a small value, or random
        select = [0] * 5
        random_select = 0
        for pattern in range(PATTERNS):
            mode = generator.randrange(10)
            if mode < 5:
                select[mode] |= 1 << pattern
            else:
                random_select |= 1 << pattern
        for bit, name in bits.items():
            value = draw(PATTERNS) & random_select
            value |= select[1]
            if bit == top:
                value |= select[2]
            else:
                value |= select[3]
            if bit < 3:
                value |= draw(PATTERNS) & select[4]
            values[name] = value & MASK
    return values


def simulate(netlist, registers, inputs, macro_outputs):
    """Function of every net, from registers, macros and input ports."""
    functions = {}
    compiled = {}
    value = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            value[port] = inputs(port)
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(master)
        if kind == "flop":
            state = registers[name]
            for pin, net in pins.items():
                if pin == "QN":
                    value[net] = ~state & MASK
                elif pin == "Q":
                    value[net] = state
        elif kind in ("gate_clock", "macro"):
            for pin, net in pins.items():
                if pin in netlist.output_pins(master):
                    value[net] = macro_outputs(name, pin)

    def function_of(master, pin):
        key = (master, pin)
        if key not in compiled:
            text = netlist.cells[master]["outputs"][pin]
            if text is None:
                sys.exit(f"{netlist.path}: {master}/{pin} has no function")
            compiled[key] = compile_function(text)
        return compiled[key]

    order = []
    for net in netlist.driver:
        if net in value:
            continue
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in value:
                continue
            name, pin = netlist.driver.get(current, (None, None))
            if name is None:
                if current not in netlist.driver:
                    # an undriven net reads 0, as the equivalence check takes it
                    value[current] = 0
                    continue
                sys.exit(f"{netlist.path}: input {current} has no value")
            master, pins = netlist.instances[name]
            evaluate, names = function_of(master, pin)
            if expanded:
                arguments = {}
                for input_pin in names:
                    source = pins.get(input_pin)
                    arguments[input_pin] = value.get(source, 0) if source else 0
                value[current] = evaluate(arguments)
                continue
            stack.append((current, True))
            for input_pin in names:
                source = pins.get(input_pin)
                if source and source not in value:
                    stack.append((source, False))
    return value


def endpoints(netlist):
    """Data inputs of registers, clock gates and macros, and output ports."""
    result = {}
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(master)
        if kind == "flop":
            if "D" in pins:
                result[(name, "D")] = pins["D"]
        elif kind == "gate_clock":
            if "ENA" in pins:
                result[(name, "ENA")] = pins["ENA"]
        elif kind == "macro":
            for pin, net in pins.items():
                if pin not in netlist.output_pins(master) and "clk" not in pin:
                    result[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            result[(None, port)] = port
    return result


def simulate_both(start, new):
    """Both netlists on shared random stimulus, keyed by register, macro pin and port names."""
    registers = set()
    for netlist in (start, new):
        for name, (master, _) in netlist.instances.items():
            if netlist.kind(master) == "flop":
                registers.add(name)
    register_value = register_values(registers)
    port_values = {}
    macro_values = {}

    def inputs(port):
        if port.startswith(("scan_en", "scan_mode")):
            return 0
        if port not in port_values:
            port_values[port] = random.Random(f"{SEED} {port}").getrandbits(PATTERNS)
        return port_values[port]

    def macro_outputs(name, pin):
        key = (name, pin)
        if key not in macro_values:
            macro_values[key] = random.Random(f"{SEED} {name} {pin}").getrandbits(PATTERNS)
        return macro_values[key]

    start_value = simulate(start, register_value, inputs, macro_outputs)
    new_value = simulate(new, register_value, inputs, macro_outputs)
    return start_value, new_value, (register_value, inputs, macro_outputs)


def check(start_path, new_path, lib_dir, edit_path):
    """The edit applied to the start netlist must give the new netlist's function."""
    cells = read_liberty(lib_dir)
    start = Netlist(start_path, cells)
    new = Netlist(new_path, cells)
    start_value, new_value, stimulus = simulate_both(start, new)
    register_value, inputs, macro_outputs = stimulus
    with open(edit_path) as handle:
        edit = [line for line in handle.read().splitlines() if line.strip()]
    new_ends = endpoints(new)
    patched = Netlist.__new__(Netlist)
    patched.path = f"{start_path} with the patch"
    patched.cells = cells
    patched.ports = dict(start.ports)
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in start.instances.items()}
    for line in edit:
        words = line.split()
        if words[0] not in ("cell", "flop", "net", "connect", "remove"):
            sys.exit(f"unread edit line: {line}")
        if words[0] in ("cell", "flop"):
            patched.instances[words[1]] = (words[2], {})
        elif words[0] == "connect":
            if words[1] not in patched.instances:
                sys.exit(f"the edit connects {words[1]}, which is not in the netlist")
            patched.instances[words[1]][1][words[2]] = words[3]
        elif words[0] == "remove":
            if words[1] not in patched.instances:
                sys.exit(f"the edit removes {words[1]}, which is not in the netlist")
            del patched.instances[words[1]]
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
    patched_value = simulate(patched, register_value, inputs, macro_outputs)
    patched_ends = endpoints(patched)
    differing = [key for key, net in new_ends.items()
                 if key not in patched_ends or patched_value.get(patched_ends[key], 0) != new_value.get(net, 0)]
    if differing:
        sys.exit(f"patch check: the patched netlist differs from the new one at {len(differing)} of {len(new_ends)} endpoints, such as {differing[:3]}")
    print(f"patch check: {len(new_ends)} of {len(new_ends)} endpoints of the new netlist equal after the edit, on {PATTERNS} patterns")


def popcount(value):
    return bin(value).count("1")


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "--check":
        check(*sys.argv[2:])
        return
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    start_path, new_path, lib_dir, edit_path, report_path = sys.argv[1:]
    cells = read_liberty(lib_dir)
    start = Netlist(start_path, cells)
    new = Netlist(new_path, cells)

    start_value, new_value, stimulus = simulate_both(start, new)
    register_value, inputs, macro_outputs = stimulus

    # endpoints whose function changed, and registers that are new
    start_ends = endpoints(start)
    new_ends = endpoints(new)
    for key in start_ends:
        if key[0] is not None and key[0] not in new.instances:
            sys.exit(f"{key[0]} of the start netlist is not in the new one")
    new_registers = sorted(name for name, (master, _) in new.instances.items()
                           if new.kind(master) == "flop" and name not in start.instances)
    changed = []
    for key, net in sorted(new_ends.items(), key=lambda item: str(item[0])):
        if key[0] in new_registers:
            continue
        if key not in start_ends:
            sys.exit(f"{key[0]}/{key[1]} is not in the start netlist")
        if new_value.get(net, 0) != start_value.get(start_ends[key], 0):
            if key[0] is None:
                sys.exit(f"output port {key[1]} changed function")
            if new.kind(new.instances[key[0]][0]) != "flop":
                sys.exit(f"{key[0]}/{key[1]} changed function; only registers are patched")
            changed.append(key)

    # Start nets by function. A net that no loop register drives and no clock
    # gate drives may feed the patch; a logic gate's output is preferred to a
    # buffer's, and a lightly loaded net to a heavily loaded one.
    def rank(net):
        name, _ = start.driver.get(net, (None, None))
        master = start.instances[name][0] if name else ""
        return (name is None, master.startswith(("BUF", "HB")), len(start.loads.get(net, [])), net)

    def usable(net):
        name, _ = start.driver.get(net, (None, None))
        if name is None:
            return False
        if UNTOUCHED.search(name):
            return False
        return start.kind(start.instances[name][0]) in ("logic", "flop")

    # nets that carry a loop register's bit, through buffers or inverters, are left out too
    loop_bits = set()
    for name, (master, _) in start.instances.items():
        if start.kind(master) == "flop" and UNTOUCHED.search(name):
            loop_bits.update((register_value[name], ~register_value[name] & MASK))
    by_function = {}
    for net in sorted((net for net in start.driver if usable(net)), key=rank):
        if start_value[net] not in loop_bits:
            by_function.setdefault(start_value[net], net)

    edit = []
    report = []
    copied = {}
    used_start_nets = set()
    count = [0]

    def weight_check(net, function, master):
        weight = popcount(function)
        if (weight < 8 or PATTERNS - weight < 8) and not master.startswith("TIE"):
            sys.exit(f"{net} matches start net {by_function[function]} on a near-constant function ({weight} of {PATTERNS})")

    def cost(net, seen):
        """Cells that copying the new netlist's net would add."""
        if net in copied or net in seen:
            return 0
        seen.add(net)
        function = new_value.get(net)
        name, pin = new.driver.get(net, (None, None))
        if name in new_registers or function in by_function:
            return 0
        if name is None or new.kind(new.instances[name][0]) != "logic":
            return 1 << 20
        master, pins = new.instances[name]
        return 1 + sum(cost(pins[p], seen) for p in pins if p not in new.output_pins(master))

    def add_cell(master, inputs_by_pin, output_pin, why):
        count[0] += 1
        cell = f"eco1_cell_{count[0]}"
        output = f"eco1_net_{count[0]}"
        edit.append(f"cell {cell} {master}")
        edit.append(f"net {output}")
        for pin, net in sorted(inputs_by_pin.items()):
            edit.append(f"connect {cell} {pin} {net}")
        edit.append(f"connect {cell} {output_pin} {output}")
        report.append(f"added {cell} {master} ({why})")
        return output

    def resolve(net):
        """The start net or new copy that carries the new netlist's net."""
        if net in copied:
            return copied[net]
        function = new_value.get(net)
        name, pin = new.driver.get(net, (None, None))
        if name in new_registers:
            copied[net] = f"{name}_{pin}"
            return copied[net]
        if function in by_function:
            weight_check(net, function, new.instances[name][0] if name else "")
            copied[net] = by_function[function]
            used_start_nets.add(copied[net])
            return copied[net]
        if name is None:
            sys.exit(f"input {net} of the new netlist has no start net")
        if UNTOUCHED.search(name):
            sys.exit(f"the patch would load {net}, an output of the loop register {name}")
        master, pins = new.instances[name]
        if new.kind(master) != "logic":
            sys.exit(f"{net} comes from {master} {name}, which the patch cannot copy")
        operands = {p: resolve(pins[p]) for p in sorted(pins) if p not in new.output_pins(master)}
        copied[net] = add_cell(master, operands, pin, f"copy of {name}")
        return copied[net]

    # new registers: the cone of each data input is copied
    for name in new_registers:
        master, pins = new.instances[name]
        edit.append(f"flop {name} {master}")
        edit.append(f"net {name}_QN")
        edit.append(f"connect {name} QN {name}_QN")
        report.append(f"new register {name} {master}")
    for name in new_registers:
        source = resolve(new.instances[name][1]["D"])
        edit.append(f"connect {name} D {source}")
        report.append(f"new register {name} D from {source}")

    # Changed registers whose new function only adds terms keep their data
    # net and take an OR with the new terms. The term is the AND of up to
    # four operands, each true wherever a term is needed: start nets first,
    # chosen to leave the fewest extra minterms, then the cheapest net of the
    # new netlist that closes the rest.
    def fan_in(netlist, net):
        """Nets of the combinational cone behind a net, registers and ports at its edge."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            name, _ = netlist.driver.get(current, (None, None))
            if name is None:
                continue
            master, pins = netlist.instances[name]
            if netlist.kind(master) != "logic":
                continue
            outputs = netlist.output_pins(master)
            stack.extend(source for pin, source in pins.items() if pin not in outputs)
        return seen

    # Changed registers whose new function only adds terms keep their data
    # net and take an OR with the new terms. The term is the AND of up to
    # four operands, each true wherever a term is needed, taken from the cone
    # of the new netlist: its nets that exist in the start netlist first,
    # chosen to leave the fewest extra minterms, then the cheapest new net
    # that closes the rest.
    shared = {}
    rewired = []
    for name, pin in changed:
        old_net = start_ends[(name, pin)]
        old = start_value[old_net]
        target = new_value[new_ends[(name, pin)]]
        if old & ~target:
            sys.exit(f"{name}/{pin} loses minterms, which an OR cannot patch")
        needed = target & ~old
        cone = fan_in(new, new_ends[(name, pin)])
        candidates_start = sorted({by_function[new_value[net]] for net in cone
                                   if new_value.get(net) in by_function and new_value[net] & needed == needed}, key=rank)
        # a new net may close the term in either polarity, the inverted one through an inverter
        candidates_new = []
        for net in sorted(cone):
            for inverted in (False, True):
                function = new_value.get(net, 0) ^ (MASK if inverted else 0)
                if function & needed == needed:
                    candidates_new.append((net, inverted, function))
        sequence = []
        current = MASK
        while len(sequence) < 3:
            best = None
            for net in candidates_start:
                if net in sequence:
                    continue
                extra = popcount(current & start_value[net] & ~target & ~old)
                if best is None or extra < best[0]:
                    best = (extra, net)
            if best is None or best[0] == popcount(current & ~target & ~old):
                break
            sequence.append(best[1])
            current &= start_value[best[1]]
        chosen = None
        for taken in range(len(sequence), -1, -1):
            current = MASK
            for net in sequence[:taken]:
                current &= start_value[net]
            if not current & ~target & ~old:
                chosen = sequence[:taken]
                break
            closing = None
            for net, inverted, function in candidates_new:
                if current & function & ~target & ~old:
                    continue
                price = cost(net, set()) + inverted
                if closing is None or price < closing[0]:
                    closing = (price, net, inverted)
            if closing is not None and closing[0] < 1 << 20:
                _, net, inverted = closing
                operand = resolve(net)
                if inverted:
                    key = ("inverted", operand)
                    if key not in shared:
                        shared[key] = add_cell("INVx1_ASAP7_75t_R", {"A": operand}, "Y", f"inverse of {operand}")
                    operand = shared[key]
                chosen = sequence[:taken] + [operand]
                break
        if chosen is None:
            sys.exit(f"no operands found for the new terms of {name}/{pin}: {popcount(needed)} needed minterms, "
                     f"start nets tried {' '.join(sequence)}")
        for net in chosen:
            if net in by_function.values():
                used_start_nets.add(net)
        # up to three operands go into one AO cell, a fourth pair shares an AND2
        if len(chosen) == 4:
            pair = tuple(sorted(chosen[1:3]))
            if pair not in shared:
                shared[pair] = add_cell("AND2x2_ASAP7_75t_R", {"A": pair[0], "B": pair[1]}, "Y", "shared operands")
            chosen = [chosen[0], shared[pair], chosen[3]]
        if len(chosen) == 1:
            source = add_cell("OR2x2_ASAP7_75t_R", {"A": chosen[0], "B": old_net}, "Y", f"new terms of {name}")
        elif len(chosen) == 2:
            source = add_cell("AO21x1_ASAP7_75t_R", {"A1": chosen[0], "A2": chosen[1], "B": old_net}, "Y", f"new terms of {name}")
        else:
            source = add_cell("AO31x2_ASAP7_75t_R", {"A1": chosen[0], "A2": chosen[1], "A3": chosen[2], "B": old_net}, "Y", f"new terms of {name}")
        used_start_nets.add(old_net)
        edit.append(f"connect {name} {pin} {source}")
        rewired.append((name, pin, source))
        report.append(f"changed {name}/{pin} now from {source}: its old data net {old_net} OR the AND of {' '.join(chosen)}")

    for net in sorted(used_start_nets):
        driver, pin = start.driver.get(net, (None, None))
        report.append(f"feeds from start net {net} ({driver}/{pin})")

    # start gates left without a load
    loads = {net: set(entries) for net, entries in start.loads.items()}
    for name, pin, _ in rewired:
        loads[start_ends[(name, pin)]].discard((name, pin))
    for net in used_start_nets:
        loads.setdefault(net, set()).add(("eco1", net))
    removed = []
    pending = [start_ends[(name, pin)] for name, pin, _ in rewired]
    while pending:
        net = pending.pop()
        if loads.get(net):
            continue
        name, _ = start.driver.get(net, (None, None))
        if name is None or name in removed:
            continue
        master, pins = start.instances[name]
        if start.kind(master) != "logic":
            continue
        if any(loads.get(out) for out_pin, out in pins.items() if out_pin in start.output_pins(master)):
            continue
        removed.append(name)
        edit.append(f"remove {name}")
        report.append(f"removed {name} {master}")
        for input_pin, source in pins.items():
            if input_pin in start.output_pins(master):
                continue
            loads.get(source, set()).discard((name, input_pin))
            pending.append(source)

    cells_added = sum(1 for line in edit if line.startswith(("cell ", "flop ")))
    summary = [
        f"changed endpoints {len(changed)}",
        f"new registers {len(new_registers)}",
        f"cells added {cells_added}",
        f"cells removed {len(removed)}",
        f"start nets feeding the patch {len(used_start_nets)}",
    ]
    with open(edit_path, "w") as handle:
        handle.write("\n".join(edit) + "\n")
    with open(report_path, "w") as handle:
        handle.write("\n".join(report + summary) + "\n")
    for line in summary:
        print(f"patch: {line}")


if __name__ == "__main__":
    main()
