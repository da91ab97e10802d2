#!/usr/bin/env python3
"""usage: reset_assertion.py NETLIST TOP RESET HELD LIBERTY...

HELD lists the ports that the mode holds, as scan_mode=0,scan_en=0."""
import gzip
import re
import sys
import time

CHECK = "reset_assertion"
NAMES_LISTED = 3
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}
KEPT_GROUPS = {"cell", "pin", "bus"} | SEQUENTIAL_GROUPS


class Unreadable(Exception):
    pass


# liberty

PIECE = re.compile(r'''\s*(?:
    (?P<group>\w+)\s*\((?P<names>[^)]*)\)\s*\{
  | (?P<close>\})\s*;?
  | (?P<name>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}"]*?)\s*;
  | \w+\s*\([^)]*\)\s*;
)''', re.X)
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"Liberty {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    stack = []
    cell = None
    record = None
    read = 0
    for number, line in enumerate(text.splitlines(), 1):
        # lines without braces are attributes or table rows
        if "{" not in line and "}" not in line:
            if record is not None and ":" in line:
                match = ATTRIBUTE.match(line)
                if match:
                    record.setdefault(match.group(1), match.group(2).strip())
            continue
        position = 0
        while position < len(line.rstrip()):
            match = PIECE.match(line, position)
            if not match:
                raise Unreadable(f"Liberty {path} logical line {number}: unparsed text '{line[position:position + 60]}'")
            position = match.end()
            if match.group("group"):
                kind = match.group("group")
                names = [name.strip().strip('"') for name in match.group("names").split(",")]
                path_kinds = [entry[0] for entry in stack]
                record = None
                if kind == "cell" and path_kinds == ["library"]:
                    cell = {"pins": {}, "groups": [], "attributes": {}}
                    if names[0] not in cells:
                        cells[names[0]] = cell
                        read += 1
                    record = cell["attributes"]
                elif cell is not None and path_kinds[-1:] == ["cell"]:
                    if kind in ("pin", "bus"):
                        record = {}
                        for name in names:
                            cell["pins"][name] = record
                    elif kind in SEQUENTIAL_GROUPS:
                        record = {"kind": kind}
                        cell["groups"].append(record)
                stack.append((kind, record))
            elif match.group("close"):
                if not stack:
                    raise Unreadable(f"Liberty {path} logical line {number}: unbalanced braces")
                if stack.pop()[0] == "cell":
                    cell = None
                record = stack[-1][1] if stack and stack[-1][0] in KEPT_GROUPS else None
            elif match.group("name") and record is not None:
                record.setdefault(match.group("name"), match.group("value").strip('"').strip())
    if stack:
        raise Unreadable(f"Liberty {path}: ends inside a group")
    return read


# liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def compile_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"function '{text}' has an unknown operator")
        tokens.append(match.group(1))
        position = match.end()
    names = []
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            return f"(1 - {primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise Unreadable(f"function '{text}' has unbalanced parentheses")
            code = inner
        elif token in ("0", "1"):
            code = token
        elif token and (token[0].isalpha() or token[0] == "_"):
            if token not in names:
                names.append(token)
            code = f"v[{names.index(token)}]"
        else:
            raise Unreadable(f"function '{text}' is not understood")
        while peek() == "'":
            take()
            code = f"(1 - {code})"
        return code

    def both():
        code = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            code = f"({code} & {primary()})"
        return code

    def exclusive():
        code = both()
        while peek() == "^":
            take()
            code = f"({code} ^ {both()})"
        return code

    def either():
        code = exclusive()
        while peek() in ("+", "|"):
            take()
            code = f"({code} | {exclusive()})"
        return code

    code = either()
    if peek() is not None:
        raise Unreadable(f"function '{text}' has trailing text")
    return names, eval(f"lambda v: {code}")


def variables(text):
    return compile_function(text)[0] if text else []


# cell masters

class Master:
    def __init__(self, name, liberty):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.tables = {}
        self.asynchronous = set()
        self.clocks = set()
        for pin, record in liberty["pins"].items():
            direction = record.get("direction")
            if direction == "input":
                self.inputs.add(pin)
                if record.get("clock") == "true":
                    self.clocks.add(pin)
            elif direction == "output":
                self.outputs.add(pin)
            elif direction != "internal":
                raise Unreadable(f"cell {name} pin {pin} has direction {direction}")
        # a clock pin alone leaves a cell combinational
        self.sequential = bool(liberty["groups"]) or "clock_gating_integrated_cell" in liberty["attributes"]
        if self.sequential:
            for group in liberty["groups"]:
                for key in ("clear", "preset"):
                    self.asynchronous.update(variables(group.get(key, "")))
                for key in ("clocked_on", "enable"):
                    self.clocks.update(variables(group.get(key, "")))
            unknown = (self.asynchronous | self.clocks) - self.inputs
            if unknown:
                raise Unreadable(f"cell {name}: its sequential groups name {sorted(unknown)}, which are not inputs")
            return
        for pin in self.outputs:
            function = liberty["pins"][pin].get("function")
            if not function:
                raise Unreadable(f"cell {name} output {pin} has no function and the cell no sequential group")
            names, evaluate = compile_function(function)
            if set(names) - self.inputs:
                raise Unreadable(f"cell {name} output {pin} depends on {sorted(set(names) - self.inputs)}")
            rows = [evaluate(tuple((row >> bit) & 1 for bit in range(len(names)))) for row in range(1 << len(names))]
            self.tables[pin] = (names, rows)
        self.cache = {}

    def respond(self, constants, shared):
        """Constant outputs, and the outputs that each free input can move.

        constants holds inputs at 0 or 1, and shared maps an input to the first
        input on the same net, so that the inputs of one net move together."""
        key = (tuple(sorted(constants.items())), tuple(sorted(shared.items())))
        if key in self.cache:
            return self.cache[key]
        fixed = {}
        moves = {}
        for pin, (names, rows) in self.tables.items():
            base = sum(constants[name] << bit for bit, name in enumerate(names) if name in constants)
            masks = {}
            for bit, name in enumerate(names):
                if name not in constants:
                    leader = shared.get(name, name)
                    masks[leader] = masks.get(leader, 0) | 1 << bit
            seen = set()
            sensitive = set()
            for pattern in range(1 << len(masks)):
                row = base
                for place, mask in enumerate(masks.values()):
                    if (pattern >> place) & 1:
                        row |= mask
                seen.add(rows[row])
                for leader, mask in masks.items():
                    if rows[row] != rows[row ^ mask]:
                        sensitive.add(leader)
            if len(seen) == 1:
                fixed[pin] = seen.pop()
            for leader in sensitive:
                moves.setdefault(leader, []).append(pin)
        self.cache[key] = (fixed, moves)
        return fixed, moves


# netlist

NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Netlist:
    def __init__(self, path, top):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"netlist {path}: {error}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = list(self.tokenize(text))
        self.position = 0
        self.top = top
        self.ranges = {}
        self.inputs = []
        self.instances = []
        self.aliases = []
        self.found = False
        while self.position < len(self.tokens):
            self.statement()
        if not self.found:
            raise Unreadable(f"netlist {path} has no module {top}")

    @staticmethod
    def tokenize(text):
        for escaped, name, sized, number, other in NETLIST_TOKEN.findall(text):
            if escaped:
                yield "name", escaped
            elif name:
                yield "name", name
            elif sized:
                yield "constant", sized
            elif number:
                yield "number", number
            else:
                yield "mark", other

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise Unreadable("netlist ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token[1] != expected:
            raise Unreadable(f"netlist: '{expected}' expected, '{token[1]}' found near token {self.position}")
        return token

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def statement(self):
        kind, word = self.take()
        if word == "module":
            name = self.take()[1]
            self.inside = name == self.top
            self.found |= self.inside
            self.skip_statement()
        elif word == "endmodule":
            self.inside = False
        elif not getattr(self, "inside", False):
            if word != ";":
                self.skip_statement()
        elif word in DECLARATIONS:
            self.declaration(word)
        elif word == "assign":
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            if len(left) != len(right):
                raise Unreadable("netlist: an assign joins nets of different widths")
            self.aliases.extend(zip(left, right))
        elif kind == "name":
            self.instance(word)
        else:
            raise Unreadable(f"netlist: unparsed statement at '{word}'")

    def declaration(self, word):
        bounds = None
        if self.peek() == "[":
            self.take()
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()[1]
            if bounds:
                self.ranges[name] = bounds
            if word == "input":
                self.inputs.extend(self.bits(name))
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise Unreadable(f"netlist: unparsed declaration of {name}")

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        kind, word = self.take()
        if word == "{":
            nets = []
            while True:
                nets.extend(self.expression())
                separator = self.take()[1]
                if separator == "}":
                    return nets
                if separator != ",":
                    raise Unreadable("netlist: unparsed concatenation")
        if kind == "constant":
            width, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value.lstrip("sS")[0].lower()]
            digits = value.lstrip("sS")[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return [f"'x{self.position}_{bit}" for bit in range(int(width))]
            number = int(digits, base)
            return [f"'{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        if kind != "name":
            raise Unreadable(f"netlist: unparsed net '{word}'")
        if self.peek() == "[":
            self.take()
            bit = self.take()[1]
            if self.take()[1] != "]":
                raise Unreadable(f"netlist: part select of {word} not read")
            return [f"{word}[{bit}]"]
        return self.bits(word)

    def instance(self, master):
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append((master, name, pins))


# nets, drivers and loads

class Design:
    def __init__(self, netlist, masters, constants):
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in netlist.aliases:
            left, right = find(left), find(right)
            if left != right:
                if left.startswith("'"):
                    left, right = right, left
                parent[left] = right
        self.names = []
        self.masters = []
        self.pins = []
        self.drivers = {}
        self.loads = {}
        for net in netlist.inputs:
            self.drive(find(net), ("port", net))
        for master_name, name, connections in netlist.instances:
            master = masters.get(master_name)
            if master is None:
                raise Unreadable(f"instance {name}: no Liberty cell {master_name}")
            index = len(self.names)
            self.names.append(name)
            self.masters.append(master)
            pins = {}
            for pin, nets in connections.items():
                if pin not in master.inputs and pin not in master.outputs:
                    raise Unreadable(f"instance {name}: cell {master_name} has no input or output {pin}")
                nets = [find(net) for net in nets]
                if len(nets) > 1 and master.tables:
                    raise Unreadable(f"instance {name}: {len(nets)} nets on pin {pin}")
                pins[pin] = nets
                for net in nets:
                    if pin in master.outputs:
                        self.drive(net, (index, pin))
                    else:
                        self.loads.setdefault(net, []).append((index, pin))
            self.pins.append(pins)
        self.find = find
        self.constants = {}
        for port, value in constants.items():
            if port not in netlist.inputs:
                raise Unreadable(f"no input port {port} to hold at {value}")
            self.constants[find(port)] = value
        self.propagate()

    def drive(self, net, driver):
        if net.startswith("'"):
            raise Unreadable(f"a constant drives or is driven by {driver}")
        if net in self.drivers:
            raise Unreadable(f"net {net} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def value(self, net):
        if net in self.constants:
            return self.constants[net]
        if net in ("'0", "'1"):
            return int(net[1])
        return None

    def known(self, index):
        held = {}
        shared = {}
        first = {}
        for pin, nets in sorted(self.pins[index].items()):
            if nets and pin in self.masters[index].inputs:
                value = self.value(nets[0])
                if value is not None:
                    held[pin] = value
                elif nets[0] in first:
                    shared[pin] = first[nets[0]]
                else:
                    first[nets[0]] = pin
        return held, shared

    def propagate(self):
        pending = [index for index, master in enumerate(self.masters) if master.tables]
        while pending:
            index = pending.pop()
            fixed, _ = self.masters[index].respond(*self.known(index))
            for pin, value in fixed.items():
                for net in self.pins[index].get(pin, []):
                    if net not in self.constants:
                        self.constants[net] = value
                        pending.extend(load for load, _ in self.loads.get(net, []) if self.masters[load].tables)

    def reach(self, starts):
        """Sequential inputs reached from the start nets through logic that the constants leave open."""
        reached = []
        seen = set()
        pending = [net for net in starts if self.value(net) is None]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in self.loads.get(net, []):
                master = self.masters[index]
                if master.sequential:
                    reached.append((index, pin))
                    continue
                held, shared = self.known(index)
                _, moves = master.respond(held, shared)
                for output in moves.get(shared.get(pin, pin), []):
                    pending.extend(out for out in self.pins[index].get(output, []) if self.value(out) is None)
        return reached


def kind_of(master, pin):
    if pin in master.asynchronous:
        return "asynchronous"
    return "clock" if pin in master.clocks else "data"


def counted(number, word):
    return f"{number} {word}" + ("" if number == 1 else "s")


def listed(names):
    names = list(names)
    shown = ", ".join(sorted(names)[:NAMES_LISTED])
    return f"{shown}, ..." if len(names) > NAMES_LISTED else shown


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    netlist_path, top, reset, held = sys.argv[1:5]
    libraries = sys.argv[5:]
    start = time.time()
    failed = 0

    def verdict(item, passed, text):
        nonlocal failed
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {item}: {text}", flush=True)

    try:
        constants = {}
        for pair in filter(None, held.split(",")):
            port, value = pair.split("=")
            constants[port] = int(value)
        liberty = {}
        for path in libraries:
            if read_liberty(path, liberty) == 0:
                raise Unreadable(f"Liberty {path} has no new cell")
        netlist = Netlist(netlist_path, top)
        used = {master for master, _, _ in netlist.instances}
        missing = sorted(used - set(liberty))
        if missing:
            raise Unreadable(f"no Liberty cell for {counted(len(missing), 'master')} ({listed(missing)})")
        masters = {name: Master(name, liberty[name]) for name in used}
        design = Design(netlist, masters, constants)
        if reset not in netlist.inputs:
            raise Unreadable(f"no input port {reset}")
    except (Unreadable, ValueError, KeyError) as error:
        print(f"FAIL  read: {error}")
        print(f"{CHECK}: FAIL, the netlist was not read")
        sys.exit(2)

    held_text = ", ".join(f"{port}={value}" for port, value in constants.items()) or "nothing"
    print(f"{CHECK}: {netlist_path}, top {top}, {len(design.names)} instances of {len(used)} cells "
          f"from {len(libraries)} Liberty files; {held_text} held, {counted(len(design.constants), 'net')} constant")

    # what the reset reaches
    cleared = {}
    sampled = {}
    for index, pin in design.reach([design.find(reset)]):
        kind = kind_of(design.masters[index], pin)
        if kind == "asynchronous":
            cleared.setdefault(index, set()).add(pin)
        else:
            sampled.setdefault(index, set()).add(f"{pin} ({kind})")
    if sampled:
        ends = listed(f"{design.names[index]}/{sorted(pins)[0]}" for index, pins in sampled.items())
        verdict("data_pins", False, f"{reset} reaches {counted(len(sampled), 'register')} on a data, scan, enable or clock pin: {ends}")
    else:
        verdict("data_pins", True, f"{reset} reaches no data, scan, enable or clock pin of a register")
    verdict("cleared", bool(cleared), f"{reset} clears {counted(len(cleared), 'register')}")

    # what samples each cleared register
    for index in sorted(cleared, key=lambda index: design.names[index]):
        master = design.masters[index]
        outputs = [net for pin in sorted(master.outputs) for net in design.pins[index].get(pin, [])]
        samplers = set()
        inside = set()
        clearing = set()
        for load, pin in design.reach(outputs):
            if kind_of(design.masters[load], pin) == "asynchronous":
                clearing.add(design.names[load])
            else:
                (inside if load in cleared else samplers).add(design.names[load])
        pins = "/".join(sorted(cleared[index]))
        text = f"{master.name} on {pins}, sampled by {counted(len(samplers), 'register')} that {reset} does not clear"
        if samplers:
            text += f" ({listed(samplers)})"
        if inside:
            text += f" and {len(inside)} that it clears"
        if clearing:
            text += f"; it drives the clear or set of {counted(len(clearing), 'register')} ({listed(clearing)})"
        verdict(f"cleared {design.names[index]}", len(samplers) <= 1, text)

    seconds = time.time() - start
    print(f"{CHECK}: {'FAIL' if failed else 'PASS'}, {counted(len(cleared), 'register')} cleared by {reset}, "
          f"{counted(failed, 'item')} failed, {seconds:.1f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
