#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

TOLERANCE_PS = 5.0
GROUPS = ["lane", "phase", "cfg", "scan"]
CORNERS = ["ss", "ff"]
MODES = ["func", "shift"]
SESSION_TIMEOUT_S = 1200

results = {"passed": 0, "failed": 0, "open": 0}
pending = {}
pending_used = set()


# A row of signoff/pending whose key (handoff_check.ITEM, * allowed) matches
# a failing item makes it open, and a row under which nothing fails is itself
# a failure, as for the other own checks.
def read_pending(path):
    if not os.path.isfile(path):
        return
    with open(path) as handle:
        for line in handle:
            words = line.strip().split(None, 1)
            if words and not words[0].startswith("#") and words[0].startswith("handoff_check."):
                pending[words[0]] = words[1] if len(words) > 1 else ""


def verdict(item, passed, text):
    row = next((key for key in pending if fnmatch.fnmatchcase(f"handoff_check.{item}", key)), None)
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
    if failed == 0 and opened == 0 and passed > 0:
        print(f"HANDOFF PASS: {passed} items passed")
        sys.exit(0)
    if failed == 0 and passed > 0:
        print(f"HANDOFF OPEN: {passed} items passed, {opened} open")
        sys.exit(0)
    print(f"HANDOFF FAIL: {failed} of {passed + failed + opened} items failed, {opened} open")
    sys.exit(1)


# the block's name, which names its views
TOP = "cpr"


# views present

def check_files(handoff):
    names = [f"{TOP}.{kind}" for kind in ("gds", "lef", "v", "spef")] + [f"{TOP}_{mode}.sdc" for mode in MODES]
    names += [f"{TOP}_{corner}.lib" for corner in CORNERS]
    missing = [name for name in names
               if not os.path.isfile(os.path.join(handoff, name)) or os.path.getsize(os.path.join(handoff, name)) == 0]
    verdict("files", not missing,
            f"{len(names) - len(missing)} of {len(names)} views in {handoff}"
            + (f", missing or empty: {' '.join(missing)}" if missing else ""))
    return not missing


# Every line must be an SDC command or a comment. The pin names inside braces
# may hold a '$', so braces are stripped before looking for variables.
SDC_COMMANDS = {
    "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
    "set_driving_cell", "set_load", "set_timing_derate", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_clock_latency",
    "set_input_transition", "set_disable_timing", "set_clock_groups", "create_generated_clock",
}


def check_sdc(handoff, mode):
    path = os.path.join(handoff, f"{TOP}_{mode}.sdc")
    problems = []
    commands = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            word = text.split()[0]
            bare = re.sub(r"\{[^{}]*\}", "{}", text)
            if word not in SDC_COMMANDS:
                problems.append(f"line {number} starts with '{word}'")
            elif "$" in bare:
                problems.append(f"line {number} holds a Tcl variable")
            elif re.search(r"\[\s*(?!get_ports|get_pins|get_clocks|all_inputs|all_outputs|all_clocks|get_lib_cells)\w+", bare):
                problems.append(f"line {number} calls a command that is no object query")
            else:
                commands += 1
    if commands == 0:
        problems.append("no SDC command")
    shown = "; ".join(problems[:3]) + (f" and {len(problems) - 3} more" if len(problems) > 3 else "")
    verdict(f"sdc_{mode}", not problems, f"{commands} commands, " + (shown or "no source, variable or proc"))


# LEF against DEF

def parse_lef(path):
    macro = {"pins": {}}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = set()
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                x0, y0, x1, y1 = (round(float(value) * 1000) for value in words[1:5])
                macro["pins"][pin].add((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return macro


def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def parse_def(path):
    design = {"pins": {}}
    units = None
    in_pins = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                design["die"] = numbers[:4]
            elif text.startswith("PINS "):
                in_pins = True
            elif text.startswith("END PINS"):
                break
            elif in_pins:
                statement += " " + text
                if text.endswith(";"):
                    parse_def_pin(statement, design["pins"])
                    statement = ""
    if units is None or "die" not in design:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = 1000 / units
    design["die"] = [round(value * scale) for value in design["die"]]
    for name, shapes in design["pins"].items():
        design["pins"][name] = {(layer, *(round(value * scale) for value in box)) for layer, *box in shapes}
    return design


def parse_def_pin(statement, pins):
    name = re.match(r"\s*-\s+(\S+)", statement)
    if not name:
        raise ValueError(f"unparsed DEF pin: {statement[:80]}")
    shapes = set()
    for port in re.split(r"\+\s+PORT", statement):
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        rects = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        if rects and not place:
            raise ValueError(f"DEF pin {name.group(1)} has a shape but no placement")
        for layer, *corners in rects:
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            a = transform(orient, int(corners[0]), int(corners[1]))
            b = transform(orient, int(corners[2]), int(corners[3]))
            shapes.add((layer, x + min(a[0], b[0]), y + min(a[1], b[1]), x + max(a[0], b[0]), y + max(a[1], b[1])))
    pins[name.group(1)] = shapes


def edge(shapes, width, height):
    sides = set()
    for _, x0, y0, x1, y1 in shapes:
        if x0 <= 0:
            sides.add("west")
        if x1 >= width:
            sides.add("east")
        if y0 <= 0:
            sides.add("south")
        if y1 >= height:
            sides.add("north")
    return "/".join(sorted(sides)) or "inside"


def check_lef(lef_path, def_path):
    try:
        lef = parse_lef(lef_path)
        layout = parse_def(def_path)
    except (OSError, ValueError, IndexError) as error:
        verdict("lef", False, f"could not read the abstract or the layout: {error}")
        return
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    size = lef.get("size")
    lef_size = (round(size[0] * 1000), round(size[1] * 1000)) if size else None
    verdict("lef_die", lef.get("name") == TOP and lef_size == (width, height),
            f"LEF {lef.get('name')} {size[0] if size else '?'} x {size[1] if size else '?'} um, "
            f"DEF die {width / 1000:.3f} x {height / 1000:.3f} um")
    figure("lef_die_um", f"{width / 1000:.3f}x{height / 1000:.3f}")

    matched = 0
    layers = {}
    sides = {}
    failed = []
    for name in sorted(set(layout["pins"]) | set(lef["pins"])):
        if name not in lef["pins"]:
            failed.append((name, "in the DEF, missing from the LEF"))
            continue
        if name not in layout["pins"]:
            failed.append((name, "in the LEF, missing from the DEF"))
            continue
        in_def = {(layer, a - x0, b - y0, c - x0, d - y0) for layer, a, b, c, d in layout["pins"][name]}
        in_lef = lef["pins"][name]
        def_side, lef_side = edge(in_def, width, height), edge(in_lef, width, height)
        if not in_def or not in_lef:
            failed.append((name, f"no shape ({len(in_def)} in the DEF, {len(in_lef)} in the LEF)"))
        elif {shape[0] for shape in in_def} != {shape[0] for shape in in_lef}:
            failed.append((name, f"layer {sorted({s[0] for s in in_lef})} in the LEF, {sorted({s[0] for s in in_def})} in the DEF"))
        elif def_side != lef_side:
            failed.append((name, f"{lef_side} edge in the LEF, {def_side} in the DEF"))
        elif in_def != in_lef:
            moved = sorted(in_lef - in_def)[:1] + sorted(in_def - in_lef)[:1]
            failed.append((name, "shapes differ: " + " against ".join(
                f"{s[0]} ({s[1] / 1000:.3f} {s[2] / 1000:.3f}) ({s[3] / 1000:.3f} {s[4] / 1000:.3f})" for s in moved)
                + " (LEF against DEF)"))
        else:
            matched += 1
            for layer in {shape[0] for shape in in_def}:
                layers[layer] = layers.get(layer, 0) + 1
            sides[def_side] = sides.get(def_side, 0) + 1
    for name, text in failed:
        verdict("lef_pin", False, f"{name} {text}")
    verdict("lef_pins", not failed and matched > 0,
            f"{len(layout['pins'])} pins in the DEF, {len(lef['pins'])} in the LEF, {matched} alike in layer, "
            f"shapes and edge, {len(failed)} differ")
    figure("lef_pins_matched", matched)
    figure("lef_pins_by_layer", " ".join(f"{layer}:{count}" for layer, count in sorted(layers.items())))
    figure("lef_pins_by_edge", " ".join(f"{side}:{count}" for side, count in sorted(sides.items())))


# timing sessions

def write_wrapper(netlist, path):
    ports = []
    with open(netlist) as handle:
        for line in handle:
            if ports and not line.strip().startswith(("input", "output")):
                break
            match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not ports:
        raise ValueError(f"no port declarations in {netlist}")
    lines = [f"module cpr_wrapper ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {TOP} block ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return [(direction, name) for direction, _, name in ports]


def budget(limits, port, mode, direction):
    for entry in limits["timing"]["port"]:
        if mode in entry.get("modes", [mode]) and fnmatch.fnmatchcase(port, entry["name"]):
            key = "input_ns" if direction == "input" else "output_ns"
            if key in entry:
                return entry, [1000 * value for value in entry[key]]
    return None, None


# The model is timed from its own clock pin, so each budget is moved by the
# arrival of the flat block's reference register, late for the maximum delays
# and early for the minimum ones, as OpenSTA takes a reference pin. The
# model's clock-to-output arcs are nominal, while its setup and hold arcs
# already hold the block's derates, so the global derates of the model's SDC
# are set here as at the top, and its case analysis and reset bound too. That
# SDC, not the flat block's, bounds rst_n from its port alone.
def write_model_sdc(limits, ports, handoff, reference, path):
    clock = next(entry for entry in limits["timing"]["clock"] if "func" in entry.get("modes", ["func"]))
    hold_ps, setup_ps = (1000 * value for value in clock["uncertainty_ns"])
    early, late = reference
    lines = [
        f"create_clock -name core_clk -period {1000 * clock['period_ns']:g} [get_ports clk]",
        f"set_clock_uncertainty -setup {setup_ps:g} [get_clocks core_clk]",
        f"set_clock_uncertainty -hold {hold_ps:g} [get_clocks core_clk]",
        "set_propagated_clock [all_clocks]",
    ]
    kept = 0
    with open(os.path.join(handoff, f"{TOP}_func_model.sdc")) as handle:
        for line in handle:
            text = line.strip()
            if (text.startswith("set_case_analysis") or "[get_ports rst_n]" in text
                    or (text.startswith("set_timing_derate") and "[" not in text)):
                lines.append(text)
                kept += 1
    if kept == 0:
        raise ValueError(f"no case analysis, derate or reset bound in {TOP}_func_model.sdc")
    for direction, name in ports:
        entry, delays = budget(limits, name, "func", direction)
        if entry is None:
            raise ValueError(f"no specified budget for {direction} {name}")
        if direction == "input":
            lines.append(f"set_driving_cell -lib_cell {entry['driver']} -pin Y [get_ports {{{name}}}]")
        lines.append(f"set_load {entry['load_ff']:g} [get_ports {{{name}}}]")
        if name in ("clk", "rst_n"):
            continue
        if direction == "input":
            lines.append(f"set_input_delay -clock core_clk -max {delays[1] + late:.2f} [get_ports {{{name}}}]")
            lines.append(f"set_input_delay -clock core_clk -min {delays[0] + early:.2f} [get_ports {{{name}}}]")
        else:
            lines.append(f"set_output_delay -clock core_clk -max {delays[1] - late:.2f} [get_ports {{{name}}}]")
            lines.append(f"set_output_delay -clock core_clk -min {delays[0] - early:.2f} [get_ports {{{name}}}]")
    with open(path, "w") as handle:
        handle.write("# written by scripts/handoff_check.py from the specified budgets\n")
        handle.write("\n".join(lines) + "\n")


def run_session(sta, work, name, environment):
    log = os.path.join(work, f"{name}.log")
    env = dict(os.environ, **environment)
    try:
        with open(log, "w") as handle:
            status = subprocess.run([sta, "-no_init", "-no_splash", "-exit", "scripts/handoff_timing.tcl"],
                                    stdout=handle, stderr=subprocess.STDOUT, env=env,
                                    timeout=SESSION_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return {"error": f"no end after {SESSION_TIMEOUT_S} s (log {log})"}
    except OSError as error:
        return {"error": f"{sta} did not start: {error}"}
    return parse_session(log, status)


def parse_session(log, status):
    found = {"slack": {}, "reference": {}, "missing_delay": [], "unconstrained": {}, "setup_other": [],
             "gates": 0, "standin": {}, "log": log}
    ended = False
    section = None
    errors = []
    patterns = {
        "slack": r"slack (\w+) (setup|hold) (none|(-?[\d.]+) (\S+) (\S+))",
        "reference count": r"reference count (\d+)",
        "reference": r"reference (\S+) (-?[\d.]+) (-?[\d.]+)",
        "reset bound": r"reset bound (none|(-?[\d.]+) (\S+))",
        "internal latency": r"internal latency (-?[\d.]+) (-?[\d.]+)",
        "unconstrained": r"unconstrained (\S+) (capture|launch|unexplained)(?: (\S+))?",
        "gate": r"gate (\S+) SE=(\S+) passes no rising edge to (\d+) registers",
        "standin": r"standin (\S+) (missing|setup (none|-?[\d.]+) hold (none|-?[\d.]+))",
        "session": r"session (end|flat|model|standin) ?.*",
    }
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("Error") or "[ERROR" in line:
                errors.append(line)
                continue
            if line.startswith("check_setup "):
                text = line[len("check_setup "):]
                if text == "end":
                    section = None
                elif re.fullmatch(r"Warning: There (?:is|are) \d+ unconstrained endpoints?\.", text):
                    section = "endpoints"
                elif re.fullmatch(r"Warning: There (?:is|are) \d+ input ports? missing set_input_delay\.", text):
                    section = "missing_delay"
                elif text.startswith("  ") and section:
                    if section == "missing_delay":
                        found["missing_delay"].append(text.strip())
                else:
                    section = None
                    found["setup_other"].append(text)
                continue
            key = next((key for key in patterns if line.startswith(key + " ")), None)
            if key is None:
                continue
            match = re.fullmatch(patterns[key], line)
            if not match:
                errors.append(f"unparsed: {line}")
            elif key == "slack":
                value = None if match.group(3) == "none" else float(match.group(4))
                found["slack"][(match.group(1), match.group(2))] = value
            elif key == "reference count":
                found["reference_count"] = int(match.group(1))
            elif key == "reference":
                found["reference"][match.group(1)] = (float(match.group(2)), float(match.group(3)))
            elif key == "reset bound":
                if match.group(1) != "none":
                    found["reset_bound"] = float(match.group(2))
                    found["reset_end"] = match.group(3)
            elif key == "internal latency":
                found["latency"] = (float(match.group(1)), float(match.group(2)))
            elif key == "unconstrained":
                found["unconstrained"][match.group(1)] = (match.group(2), match.group(3))
            elif key == "gate":
                found["gates"] += 1
                found.setdefault("gate_enables", set()).add(match.group(2))
            elif key == "standin":
                found["standin"][match.group(1)] = None if match.group(2) == "missing" else tuple(
                    None if value == "none" else float(value) for value in match.group(3, 4))
            elif key == "session" and match.group(1) == "end":
                ended = True
    if status != 0 or not ended or errors:
        found["error"] = f"exit {status}, {'ended' if ended else 'no end'}" + \
            (f", {errors[0]}" if errors else "") + f" (log {log})"
    return found


def split_endpoints(session):
    unconstrained = session["unconstrained"]
    gated = [endpoint for endpoint, (cause, _) in unconstrained.items() if cause != "unexplained"]
    other = [endpoint for endpoint, (cause, _) in unconstrained.items() if cause == "unexplained"]
    # OpenSTA lists an endpoint that only a set_max_delay reaches, such as the
    # model's reset pin, so the reset bound's own endpoint is taken as bounded.
    bounded = [endpoint for endpoint in other if endpoint == session.get("reset_end")]
    other = [endpoint for endpoint in other if endpoint not in bounded]
    return gated, other, bounded


def port_problems(session):
    problems = []
    # rst_n has a bound instead of an input delay
    others = [port for port in session["missing_delay"] if port != "rst_n"]
    if others:
        problems.append(f"no input delay on {', '.join(others[:5])}")
    if "rst_n" in session["missing_delay"] and session.get("reset_bound") is None:
        problems.append("rst_n has neither an input delay nor a bound")
    if session["setup_other"]:
        problems.append("; ".join(session["setup_other"][:3]))
    return problems


def check_endpoints(item, session):
    gated, other, bounded = split_endpoints(session)
    problems = port_problems(session)
    if other:
        problems.insert(0, f"{len(other)} unconstrained endpoints ({', '.join(other[:3])})")
    text = "every endpoint" + (" but those behind the gates" if gated else "") + \
        " constrained, every port with its delay (rst_n by its bound"
    text += f", which alone reaches {bounded[0]})" if bounded else ")"
    verdict(item, not problems, text if not problems else "; ".join(problems))
    return gated


def gated_text(gated, session):
    return (f"{len(gated)} unconstrained endpoints on registers behind {session['gates']} clock gates, or "
            f"launched from them, whose SE is held at {'/'.join(sorted(session.get('gate_enables', {'?'})))} "
            "and through which OpenSTA passes no rising edge")


# The shift SDC holds scan_en at 1 and with it the SE pin of every clock gate,
# and OpenSTA then times nothing behind the gates. The stand-in SDC drops that
# one case analysis, so scan_en keeps only its port budget and the clock passes
# the gates, while scan_mode stays at 1.
def write_standin_sdc(handoff, path):
    with open(os.path.join(handoff, f"{TOP}_shift.sdc")) as handle:
        lines = handle.read().splitlines()
    held = [line for line in lines if re.fullmatch(r"set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\s*\]", line.strip())]
    if len(held) != 1:
        raise ValueError(f"{TOP}_shift.sdc holds scan_en at 1 on {len(held)} lines, not on one")
    kept = [line for line in lines if line not in held]
    if not any(re.fullmatch(r"set_case_analysis\s+1\s+\[get_ports\s+\{?scan_mode\}?\s*\]", line.strip())
               for line in kept):
        raise ValueError(f"{TOP}_shift.sdc does not hold scan_mode at 1")
    with open(path, "w") as handle:
        handle.write(f"# written by scripts/handoff_check.py from {TOP}_shift.sdc without the case analysis on scan_en\n")
        handle.write("\n".join(kept) + "\n")


# Every gated endpoint of the shift session must be constrained in the stand-in
# session with no negative setup or hold slack, and no other endpoint may be
# left unconstrained there.
def check_standin(item, gated, session, standin):
    text = f"stand-in session with scan_en free and scan_mode at 1 for the {len(gated)} endpoints that OpenSTA " \
        f"left unconstrained behind {session['gates']} clock gates with SE held at 1"
    if "error" in standin:
        verdict(item, False, f"{text}: stand-in session failed: {standin['error']}")
        return
    slacks = standin["standin"]
    problems = []
    unreported = [endpoint for endpoint in gated if endpoint not in slacks]
    if unreported:
        problems.append(f"{len(unreported)} not reported ({', '.join(unreported[:3])})")
    absent = [endpoint for endpoint in gated if endpoint in slacks and slacks[endpoint] is None]
    if absent:
        problems.append(f"{len(absent)} not in the netlist ({', '.join(absent[:3])})")
    timed = {endpoint: slacks[endpoint] for endpoint in gated if slacks.get(endpoint)}
    worst = {}
    for index, check in enumerate(("setup", "hold")):
        untimed = [endpoint for endpoint, values in timed.items() if values[index] is None]
        if untimed:
            problems.append(f"{len(untimed)} not constrained for {check} ({', '.join(untimed[:3])})")
        values = sorted((values[index], endpoint) for endpoint, values in timed.items() if values[index] is not None)
        if values:
            worst[check] = values[0]
        negative = [endpoint for value, endpoint in values if value < 0]
        if negative:
            problems.append(f"{len(negative)} with negative {check} slack, worst {values[0][0]:.2f} ps at {values[0][1]}")
    if not timed:
        problems.append("no endpoint timed")
    _, other, _ = split_endpoints(standin)
    other += [endpoint for endpoint, (cause, _) in standin["unconstrained"].items() if cause != "unexplained"]
    other = [endpoint for endpoint in other if endpoint not in gated]
    if other:
        problems.append(f"{len(other)} other endpoints unconstrained ({', '.join(other[:3])})")
    if standin["gates"]:
        problems.append(f"{standin['gates']} clock gates still pass no rising edge")
    problems += port_problems(standin)
    if problems:
        verdict(item, False, f"{text}: " + ", ".join(problems))
        return
    verdict(item, True, f"{text}: all {len(timed)} constrained, worst setup slack {worst['setup'][0]:.2f} ps, "
            f"worst hold slack {worst['hold'][0]:.2f} ps ({worst['hold'][1]}), no other endpoint unconstrained")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--def", dest="def_path", default="build/flow/final.def")
    parser.add_argument("--limits", default="signoff/cpr.limits.toml")
    parser.add_argument("--top", default="cpr")
    parser.add_argument("--work", default="build/handoff_check")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    global TOP
    TOP = arguments.top
    handoff = arguments.handoff
    os.makedirs(arguments.work, exist_ok=True)
    read_pending(arguments.pending)
    if not os.path.isdir(os.path.join(os.environ.get("PLATFORM_DIR", ""), "lib", "NLDM")):
        verdict("setup", False, "PLATFORM_DIR names no ASAP7 platform, so the kit's libraries can't be found")
        finish()

    if not check_files(handoff):
        finish()
    for mode in MODES:
        check_sdc(handoff, mode)
    check_lef(os.path.join(handoff, f"{TOP}.lef"), arguments.def_path)
    try:
        with open(arguments.limits, "rb") as handle:
            limits = tomllib.load(handle)
        ports = write_wrapper(os.path.join(handoff, f"{TOP}.v"), os.path.join(arguments.work, "wrapper.v"))
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        verdict("inputs", False, str(error))
        finish()

    common = {"HANDOFF_DIR": os.path.abspath(handoff), "TOP": TOP}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {(corner, mode): pool.submit(run_session, arguments.sta, arguments.work, f"flat_{mode}_{corner}",
                                               dict(common, SESSION="flat", CORNER=corner,
                                                    SDC=os.path.abspath(os.path.join(handoff, f"{TOP}_{mode}.sdc"))))
                   for corner in CORNERS for mode in MODES}
        flat = {key: future.result() for key, future in futures.items()}

    model = {}
    standin = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for corner in CORNERS:
            session = flat[(corner, "func")]
            references = session.get("reference", {})
            if "error" in session or session.get("reference_count") != 1 or len(references) != 1:
                model[corner] = {"error": f"no single reference register from the flat session ({session.get('log')})"}
                continue
            path = os.path.join(arguments.work, f"model_{corner}.sdc")
            try:
                write_model_sdc(limits, ports, handoff, next(iter(references.values())), path)
            except (OSError, ValueError, KeyError, StopIteration) as error:
                model[corner] = {"error": f"budgets: {error}"}
                continue
            model[corner] = pool.submit(run_session, arguments.sta, arguments.work, f"model_{corner}",
                                        dict(common, SESSION="model", CORNER=corner, SDC=os.path.abspath(path),
                                             WRAPPER=os.path.abspath(os.path.join(arguments.work, "wrapper.v"))))

        for corner in CORNERS:
            session = flat[(corner, "shift")]
            gated, _, _ = split_endpoints(session)
            if "error" in session or not gated:
                continue
            sdc = os.path.join(arguments.work, "standin_shift.sdc")
            endpoints = os.path.join(arguments.work, f"standin_shift_{corner}.endpoints")
            try:
                write_standin_sdc(handoff, sdc)
                with open(endpoints, "w") as handle:
                    handle.write("\n".join(gated) + "\n")
            except (OSError, ValueError) as error:
                standin[corner] = {"error": str(error)}
                continue
            standin[corner] = pool.submit(run_session, arguments.sta, arguments.work, f"standin_shift_{corner}",
                                          dict(common, SESSION="standin", CORNER=corner, SDC=os.path.abspath(sdc),
                                               ENDPOINTS=os.path.abspath(endpoints)))

        model = {key: value if isinstance(value, dict) else value.result() for key, value in model.items()}
        standin = {key: value if isinstance(value, dict) else value.result() for key, value in standin.items()}

    for corner in CORNERS:
        for mode in MODES:
            session = flat[(corner, mode)]
            if "error" in session:
                verdict(f"load_{mode}_{corner}", False, f"flat session failed: {session['error']}")
                continue
            verdict(f"load_{mode}_{corner}", True, f"netlist, SPEF and {TOP}_{mode}.sdc read alone in a fresh session")
            gated = check_endpoints(f"endpoints_{mode}_{corner}", session)
            # kept apart, so that a pending row can name this tool limit alone
            if gated and mode == "shift":
                check_standin(f"gated_{mode}_{corner}", gated, session, standin[corner])
            elif gated:
                verdict(f"gated_{mode}_{corner}", False, gated_text(gated, session))
            for group in GROUPS:
                for check in ("setup", "hold"):
                    value = session["slack"].get((group, check))
                    figure(f"flat_{check}_{group}_{mode}_{corner}_ps", "none" if value is None else f"{value:.2f}")

        session = model[corner]
        if "error" in session:
            verdict(f"model_{corner}", False, session["error"])
            continue
        verdict(f"model_{corner}", True, f"{TOP}_{corner}.lib read alone under one instance")
        gated = check_endpoints(f"endpoints_model_{corner}", session)
        if gated:
            verdict(f"gated_model_{corner}", False, gated_text(gated, session))
        reference_name, (early, late) = next(iter(flat[(corner, "func")]["reference"].items()))
        figure(f"reference_arrival_{corner}_ps", f"{early:.2f} {late:.2f} ({reference_name}, early and late)")
        if "latency" in session:
            figure(f"model_clock_latency_{corner}_ps",
                   f"{session['latency'][0]:.2f} {session['latency'][1]:.2f} (least and most, from the clk pin)")
        else:
            verdict(f"latency_{corner}", False, "the model presents no clock latency")
        for group in GROUPS:
            for check in ("setup", "hold"):
                flat_slack = flat[(corner, "func")]["slack"].get((group, check))
                model_slack = session["slack"].get((group, check))
                item = f"{group}_{check}_{corner}"
                if flat_slack is None or model_slack is None:
                    verdict(item, False, f"empty group (model {model_slack}, flat {flat_slack})")
                    continue
                difference = model_slack - flat_slack
                verdict(item, abs(difference) <= TOLERANCE_PS,
                        f"model {model_slack:.2f} ps, flat {flat_slack:.2f} ps, difference {difference:+.2f} ps")
    finish()


if __name__ == "__main__":
    main()
