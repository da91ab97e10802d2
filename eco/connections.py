#!/usr/bin/env python3
"""Connection list of a change in the metal layers.

The start and final DEFs are compared net by net: pins, and the wires and
vias of each net as a set of shapes. The list names every spare cell used
and its connections (from the edit), every start pin moved, every net whose
wires changed with its kind, every layer with a changed shape, and the
edit's reach figure, in lines of plain words:

    spare CELL GROUP FUNCTION...
    connect CELL PIN NET
    load INSTANCE PIN NET
    net NET KIND REASON...          new, changed, tie, hold or moved
    layer LAYER                     a routing or cut layer with a changed shape
    reach UM

It fails when a cell was added, removed, moved or changed, or when a
special net (the supply grid) changed.

usage: connections.py START.def FINAL.def EDIT.txt EDIT_REPORT.txt LIST.txt
"""

import re
import sys
from collections import defaultdict


def read_def(path):
    """Components, special nets' text and each net's pins and shapes."""
    components = {}
    special = []
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if re.match(r"(COMPONENTS|NETS|SPECIALNETS) \d+ ;", line):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                current = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) (.*);$", line)
                if match:
                    components[match.group(1)] = (match.group(2), re.sub(r"\+ SOURCE \w+ ", "", match.group(3)).strip())
                elif line:
                    sys.exit(f"{path}: unread component line: {line[:100]}")
            elif section == "SPECIALNETS":
                special.append(line)
            elif section == "NETS":
                match = re.match(r"- (\S+)(.*)$", line)
                if match:
                    current = match.group(1)
                    nets[current] = {"pins": set(), "shapes": set()}
                    rest = match.group(2)
                    nets[current]["pins"].update(re.findall(r"\( (\S+) (\S+) \)", rest))
                    continue
                if current is None:
                    continue
                net = nets[current]
                if line.startswith("("):
                    net["pins"].update(re.findall(r"\( (\S+) (\S+) \)", line))
                    continue
                match = re.match(r"(?:\+ ROUTED|NEW) (.*?) ?;?$", line)
                if match:
                    net["shapes"].add(shape(match.group(1), path))
                elif not re.match(r"\+ (USE|SOURCE|WEIGHT|NONDEFAULTRULE)\b", line):
                    sys.exit(f"{path}: unread line of net {current}: {line[:100]}")
    if not components or not nets:
        sys.exit(f"{path}: no components or nets read")
    return components, special, nets


def shape(text, path):
    """One routing element with its '*' coordinates written out."""
    words = text.split()
    layer = words[0]
    points = []
    tail = []
    index = 1
    while index < len(words):
        if words[index] == "(":
            x, y = words[index + 1], words[index + 2]
            previous = points[-1] if points else (None, None)
            x = previous[0] if x == "*" else x
            y = previous[1] if y == "*" else y
            extension = ""
            if words[index + 3] != ")":
                extension = words[index + 3]
                index += 1
            points.append((x, y, extension) if extension else (x, y))
            index += 4
        else:
            tail = words[index:]
            break
    return (layer, tuple(points), " ".join(tail))


def cut_layer(via):
    """The cut layer of a via named for the two metals it joins."""
    match = re.match(r"VIA(\d)(\d)", via)
    if not match:
        sys.exit(f"a signal wire uses via {via}, whose layers are not known")
    return f"V{match.group(1)}"


def main():
    start_path, final_path, edit_path, report_path, list_path = sys.argv[1:]
    start_components, start_special, start_nets = read_def(start_path)
    final_components, final_special, final_nets = read_def(final_path)

    # cells and the supply grid stay as they are
    changed_cells = sorted(name for name in set(start_components) | set(final_components)
                           if start_components.get(name) != final_components.get(name))
    if changed_cells:
        sys.exit(f"{len(changed_cells)} cells added, removed, moved or changed, such as {changed_cells[:3]}")
    if start_special != final_special:
        sys.exit("the special nets (the supply grid) changed")

    edit = [line.split() for line in open(edit_path).read().splitlines() if line.strip()]
    new_nets = {words[1] for words in edit if words[0] == "net"}
    reach = None
    for line in open(report_path):
        match = re.match(r"reach: ([0-9.]+) um over (\d+) of (\d+) groups", line)
        if match:
            reach = match.groups()
    if reach is None:
        sys.exit(f"{report_path} gives no reach figure")

    # nets whose pins or shapes changed, and the layers of the changed shapes
    kinds = {}
    layers = set()
    for name in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(name, {"pins": set(), "shapes": set()})
        after = final_nets.get(name, {"pins": set(), "shapes": set()})
        if before == after:
            continue
        if name not in final_nets:
            sys.exit(f"net {name} of the start is gone")
        if name in new_nets:
            kinds[name] = ("new", "a net of the change")
        elif re.match(r"spare_\d+_\d+_tie_(low|high)$", name):
            kinds[name] = ("tie", "a used spare's input left its group's tie net")
        elif before["pins"] != after["pins"]:
            kinds[name] = ("changed", "its pins changed: a load moved to a new net, or a used spare joined it")
        elif name.startswith("eco2_hold"):
            kinds[name] = ("hold", "lengthened or split for hold at FF")
        else:
            kinds[name] = ("moved", "its pins are unchanged; the router moved its wires beside a changed net")
        for element in before["shapes"] ^ after["shapes"]:
            layer, points, tail = element
            layers.add(layer)
            if tail and not tail.startswith("RECT"):
                layers.add(cut_layer(tail.split()[0]))

    lines = [words for words in edit if words[0] in ("spare", "connect", "load")]
    with open(list_path, "w") as handle:
        handle.write("# spare cells used, their connections and the start pins moved, from the edit\n")
        for words in lines:
            handle.write(" ".join(words) + "\n")
        handle.write("# nets whose wires changed, by kind, from the start and final DEFs\n")
        for name, (kind, reason) in sorted(kinds.items(), key=lambda item: (item[1][0], item[0])):
            handle.write(f"net {name} {kind} {reason}\n")
        handle.write("# layers with a changed shape\n")
        for layer in sorted(layers, key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0)):
            handle.write(f"layer {layer}\n")
        handle.write(f"reach {reach[0]}\n")

    count = defaultdict(int)
    for kind, _ in kinds.values():
        count[kind] += 1
    spares = sum(1 for words in lines if words[0] == "spare")
    print(f"connections: {spares} spares used, {len(kinds)} nets rerouted "
          f"({', '.join(f'{count[k]} {k}' for k in sorted(count))}), layers {' '.join(sorted(layers))}, "
          f"reach {reach[0]} um over {reach[1]} complete groups")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    main()
