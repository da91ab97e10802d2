#!/usr/bin/env python3
"""usage: scan_shift.py NETLIST FOLDER"""
import os
import re
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINVx|CKINVDCx)")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    loads = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            name = f"assign {net_name(left)}"
            cells[name] = ("assign", {"A": net_name(right), "Y": net_name(left)})
            loads.setdefault(net_name(right), []).append((name, "A"))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name, body = match.groups()
        name = net_name(name)
        pins = {}
        for pin, net in PIN.findall(body):
            if net and not net.startswith("{"):
                pins[pin] = net_name(net)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return cells, loads


def endpoints(net, cells, loads):
    """Scan inputs and ports reached from net through buffers and inverters."""
    found = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        current, inverters, buffers = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            found.append(("port", current, inverters, buffers))
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inverters, buffers))
            elif master == "assign" or (BUFFER.match(master) and pin == "A"):
                pending.append((pins.get("Y", ""), inverters, buffers + 1))
            elif INVERTER.match(master) and pin == "A":
                pending.append((pins.get("Y", ""), inverters + 1, buffers))
    return found


def trace(cells, loads):
    lengths = []
    inversions = []
    on_chain = set()
    faults = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        inverters = 0
        buffers = 0
        problem = ""
        while True:
            reached = endpoints(net, cells, loads)
            where = f"after {flops[-1]}" if flops else "at its input"
            if not reached:
                problem = f"broken {where}: net {net} reaches no scan input or port"
                break
            if len(reached) > 1:
                names = ", ".join(item[1] for item in reached[:3])
                problem = f"forks {where}: net {net} reaches {names}"
                break
            kind, name, path_inverters, path_buffers = reached[0]
            inverters += path_inverters
            buffers += path_buffers
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problem = f"ends on {name}"
                break
            if name in on_chain:
                problem = f"meets {name} a second time"
                break
            on_chain.add(name)
            flops.append(name)
            net = cells[name][1].get("QN", "")
        parity = (len(flops) + inverters) % 2
        if problem:
            faults.append(f"chain {chain} {problem}")
            lengths.append(-1)
            inversions.append(0)
            print(f"trace chain {chain}: {len(flops)} flops before the fault, FAIL ({problem})")
        else:
            lengths.append(len(flops))
            inversions.append(parity)
            state = "inverted" if parity else "not inverted"
            print(f"trace chain {chain}: {len(flops)} flops, {inverters} inverters, {buffers} buffers, {state}")

    plain = sorted(name for name, (master, _) in cells.items() if PLAIN_FLOP.match(master))
    outside = [name for name in plain if ".u_reset.u_sync." not in "." + name]
    print(f"trace: {len(plain)} plain flops, {len(plain) - len(outside)} of them in u_reset.u_sync")
    if outside:
        faults.append(f"{len(outside)} plain flops outside the reset synchroniser, first {outside[0]}")

    left_out = sorted(name for name, (master, _) in cells.items() if SCAN_FLOP.match(master) and name not in on_chain)
    if left_out and not faults:
        faults.append(f"{len(left_out)} scan flops on no chain, first {left_out[0]}")
    elif left_out:
        print(f"trace: {len(left_out)} scan flops not reached, behind the faults above")
    return lengths, inversions, faults


def write_cell_models(netlist_masters, folder):
    """The kit has cell models for RVT alone, so the other flavours get renamed copies in FOLDER."""
    kit = os.path.join(os.environ["PLATFORM_DIR"], "verilog", "stdcell")
    sources = sorted(name for name in os.listdir(kit) if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    sources.append("empty.v")
    if len(sources) < 6:
        sys.exit(f"scan_shift: cell models missing in {kit}")
    flavours = sorted({master.rsplit("_", 1)[1] for master in netlist_masters if "_ASAP7_75t_" in master})
    cell_folder = os.path.join(folder, "cells")
    os.makedirs(cell_folder, exist_ok=True)
    files = []
    for flavour in flavours:
        for source in sources:
            path = os.path.join(kit, source)
            if flavour != "R":
                with open(path) as handle:
                    text = handle.read()
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                path = os.path.join(cell_folder, f"{flavour}_{source}")
                with open(path, "w") as handle:
                    handle.write(text)
            files.append(os.path.abspath(path))
    with open(os.path.join(folder, "cells.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    return flavours


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    netlist, folder = sys.argv[1:]
    if not os.path.isfile(netlist):
        sys.exit(f"trace: FAIL, no netlist {netlist}")
    os.makedirs(folder, exist_ok=True)
    cells, loads = read_netlist(netlist)
    scan_flops = sum(1 for master, _ in cells.values() if SCAN_FLOP.match(master))
    print(f"trace: {len(cells)} cells, {scan_flops} scan flops in {netlist}")
    if scan_flops == 0:
        sys.exit("trace: FAIL, no scan flops")

    lengths, inversions, faults = trace(cells, loads)
    traced = [length for length in lengths if length >= 0]
    if traced:
        print(f"trace: chains of {min(traced)} to {max(traced)} flops")
    with open(os.path.join(folder, "chains.args"), "w") as handle:
        for chain in range(CHAINS):
            handle.write(f"+length{chain}={lengths[chain]} +invert{chain}={inversions[chain]}\n")

    flavours = write_cell_models({master for master, _ in cells.values()}, folder)
    print(f"trace: cell models for {', '.join(flavours)}")

    for fault in faults:
        print(f"trace: FAIL, {fault}")
    if faults:
        sys.exit(1)
    print("trace: PASS")


if __name__ == "__main__":
    main()
