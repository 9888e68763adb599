#!/usr/bin/env python3
"""Consistency of the hand-off views."""
import argparse
import bisect
import hashlib
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "scripts" / "views"
sys.path.insert(0, str(SCRIPTS))
from corners import CORNERS, MODES, SUPPLIES, TOP, WORKLOADS, names, tcl_corners

sys.path.insert(0, str(ROOT / "scripts"))
from power_ratios import BARS, GATED_BAR  # noqa: E402

EDGE_SLACK_UM = 0.005
SUPPLY_LAYER = "TopMetal1"
FREE_LAYERS = {"TopMetal2", "TopVia2"}
ANTENNA_AREAS = ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA")
ANTENNA_SLACK_UM2 = 0.001
CELL_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_timing_derate",
    "set_load", "set_driving_cell", "set_input_transition", "set_input_delay", "set_output_delay",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "group_path",
}
SESSION_SECONDS = 3600
# sign-off's least share of pins with simulated activity
ANNOTATED_PCT = 95.0


class Verdicts:
    """Outcome of each check, printed as it is found."""

    def __init__(self):
        self.failed = []
        self.passed = 0
        self.unchecked = []

    def judge(self, name, ok, text):
        print(f"check_views: {'pass' if ok else 'FAIL'} {name}: {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed.append(name)
        return ok

    def skip(self, name, text):
        print(f"check_views: NOT CHECKED {name}: {text}", flush=True)
        self.unchecked.append(name)


class CannotRun(Exception):
    pass


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hashed.update(block)
    return hashed.hexdigest()


# Verilog

def netlist_ports(path):
    """{bit: direction} of the top module's ports, in declaration order."""
    text = path.read_text(errors="replace")
    start = re.search(rf"^\s*module\s+{TOP}\s*\(", text, re.M)
    if not start:
        raise CannotRun(f"{path} has no module {TOP}")
    body = text[start.end():]
    body = body[:body.find("endmodule")]
    ports = {}
    for direction, high, low, listed in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in (part.strip() for part in listed.split(",")):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise CannotRun(f"unparsed port declaration {name!r} in {path}")
            if high:
                step = 1 if int(low) >= int(high) else -1
                bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            else:
                bits = [name]
            for bit in bits:
                if bit in ports:
                    raise CannotRun(f"{path} declares {bit} twice")
                ports[bit] = direction
    if not ports:
        raise CannotRun(f"{path} declares no port on {TOP}")
    return ports


# LEF

def cell_antenna(path):
    """Gate and diffusion area of each pin of the kit's cell views, by (cell, pin)."""
    areas = {}
    cell = pin = None
    for line in path.read_text(errors="replace").splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            cell, pin = words[1], None
        elif words[0] == "PIN" and cell:
            pin = words[1]
            areas.setdefault((cell, pin), [0.0, 0.0])
        elif words[0] == "END" and words[1:2] == [pin]:
            pin = None
        elif words[0] == "ANTENNAGATEAREA" and pin:
            areas[(cell, pin)][0] += float(words[1])
        elif words[0] == "ANTENNADIFFAREA" and pin:
            areas[(cell, pin)][1] += float(words[1])
    if not any(gate for gate, _ in areas.values()):
        raise CannotRun(f"{path} gives no gate area")
    return areas


def read_lef(path):
    """Size, pins and obstructions of the block's abstract."""
    macro = {"size": None, "pins": {}, "pin_count": {}, "obs": []}
    inside = pin = None
    layer = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            inside = words[1]
        elif inside != TOP:
            continue
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            macro["pin_count"][pin] = macro["pin_count"].get(pin, 0) + 1
            macro["pins"].setdefault(pin, {"direction": None, "use": None, "shapes": [], "antenna": {}})
        elif key == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif key == "OBS":
            pin = "OBS"
        elif key == "END" and pin == "OBS":
            pin = None
        elif key == "DIRECTION" and pin:
            macro["pins"][pin]["direction"] = words[1].lower()
        elif key == "USE" and pin:
            macro["pins"][pin]["use"] = words[1].upper()
        elif key in ANTENNA_AREAS and pin and pin != "OBS":
            areas = macro["pins"][pin]["antenna"]
            areas[key] = areas.get(key, 0.0) + float(words[1])
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            numbers = [float(word) for word in words[1:] if word not in (";", "MASK") and not word.isalpha()]
            if len(numbers) != 4:
                raise CannotRun(f"{path}:{number}: unparsed RECT")
            target = macro["obs"] if pin == "OBS" else macro["pins"][pin]["shapes"] if pin else None
            if target is None:
                raise CannotRun(f"{path}:{number}: RECT outside a pin or OBS")
            target.append((layer, *numbers))
        elif key == "END" and len(words) > 1 and words[1] == TOP:
            inside = None
        elif key in ("POLYGON", "VIA"):
            raise CannotRun(f"{path}:{number}: {key} is not read by this check")
    if macro["size"] is None:
        raise CannotRun(f"{path} has no MACRO {TOP} with a SIZE")
    return macro


def edges(box, die):
    """Die edges that a box touches."""
    layer, x0, y0, x1, y1 = box
    found = set()
    if x0 <= die[0] + EDGE_SLACK_UM:
        found.add("W")
    if x1 >= die[2] - EDGE_SLACK_UM:
        found.add("E")
    if y0 <= die[1] + EDGE_SLACK_UM:
        found.add("S")
    if y1 >= die[3] - EDGE_SLACK_UM:
        found.add("N")
    return found


def same_box(first, second):
    return first[0] == second[0] and all(abs(a - b) <= EDGE_SLACK_UM for a, b in zip(first[1:], second[1:]))


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def parse_liberty(path):
    """Nested groups as (name, args, attributes, children)."""
    text = path.read_text(errors="replace")
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CannotRun(f"{path}: unparsed text at offset {position}")
        position = match.end()
        token = match.group()
        if token.strip() and not token.startswith("/*") and token != "\\\n":
            tokens.append(token)
    index = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group(name, args):
        nonlocal index
        attributes, children = {}, []
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                index += 1
                return (name, args, attributes, children)
            key = token
            index += 1
            if tokens[index] == ":":
                attributes[key] = value(tokens[index + 1])
                index += 2
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
            elif tokens[index] == "(":
                index += 1
                inner = []
                while tokens[index] != ")":
                    if tokens[index] != ",":
                        inner.append(value(tokens[index]))
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index] == "{":
                    index += 1
                    children.append(group(key, inner))
                else:
                    attributes.setdefault(key, inner)
                    if index < len(tokens) and tokens[index] == ";":
                        index += 1
            else:
                raise CannotRun(f"{path}: unparsed statement at {key} {tokens[index]}")
        raise CannotRun(f"{path}: group {name} is not closed")

    if not tokens or tokens[0] != "library":
        raise CannotRun(f"{path} does not start with a library group")
    index = 1
    if tokens[index] != "(":
        raise CannotRun(f"{path}: unparsed library header")
    close = tokens.index(")", index)
    args = [value(token) for token in tokens[index + 1:close] if token != ","]
    index = close + 2
    return group("library", args)


def numbers(listed):
    return [float(part) for item in listed for part in item.replace(",", " ").split()]


def table_value(group, load):
    """A scalar or a table over load, at the given load."""
    _, _, attributes, _ = group
    values = numbers(attributes.get("values", []))
    if not values:
        raise CannotRun(f"a {group[0]} table has no values")
    if len(values) == 1:
        return values[0]
    axis = numbers(attributes.get("index_1", []))
    if len(axis) != len(values):
        raise CannotRun(f"a {group[0]} table has {len(values)} values on {len(axis)} loads")
    place = min(max(bisect.bisect_right(axis, load) - 1, 0), len(axis) - 2)
    fraction = (load - axis[place]) / (axis[place + 1] - axis[place])
    return values[place] + fraction * (values[place + 1] - values[place])


def liberty_ports(path):
    """{port: {direction, capacitance, timing groups}} of the block's cell."""
    library = parse_liberty(path)
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == [TOP]]
    if len(cells) != 1:
        raise CannotRun(f"{path} holds no cell {TOP}")
    ports = {}
    counts = {}

    def add(pin, direction):
        name = pin[1][0]
        counts[name] = counts.get(name, 0) + 1
        ports[name] = {"direction": pin[2].get("direction", direction),
                       "capacitance": float(pin[2].get("capacitance", 0.0)),
                       "timing": [child for child in pin[3] if child[0] == "timing"]}

    supplies = {}
    for child in cells[0][3]:
        if child[0] == "pg_pin":
            supplies[child[1][0]] = child[2].get("pg_type")
        if child[0] == "pin":
            add(child, None)
        elif child[0] == "bus":
            for pin in child[3]:
                if pin[0] == "pin":
                    add(pin, child[2].get("direction"))
    return ports, counts, library[1][0], supplies


# Sessions

def start_session(script, log, variables):
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPTS / script)]
    print(f"check_views: {script} > {log}", flush=True)
    return subprocess.Popen(command, env={**os.environ, **variables}, stdout=open(log, "w"), stderr=subprocess.STDOUT)


def run_sessions(jobs, limit):
    """Run (name, script, log, variables) with at most limit at once; {name: log text or an error}."""
    waiting = list(jobs)
    running = {}
    found = {}
    while waiting or running:
        while waiting and len(running) < limit:
            name, script, log, variables = waiting.pop(0)
            running[name] = (start_session(script, log, variables), log, time.monotonic())
        for name, (process, log, started) in list(running.items()):
            if process.poll() is None and time.monotonic() - started > SESSION_SECONDS:
                process.kill()
                process.wait()
                del running[name]
                found[name] = CannotRun(f"{log} timed out after {SESSION_SECONDS} s")
                print(f"check_views: {name} timed out", flush=True)
                continue
            if process.poll() is None:
                continue
            del running[name]
            text = Path(log).read_text(errors="replace")
            errors = re.findall(r"^(?:\[ERROR.*|Error.*)$", text, re.M)
            if process.returncode or errors:
                found[name] = CannotRun(f"{log} ended with status {process.returncode}"
                                        + (f": {errors[0]}" if errors else ""))
            else:
                found[name] = text
            print(f"check_views: finished {name}", flush=True)
        time.sleep(1)
    return found


# SDC

def sdc_commands(path):
    """Commands of an SDC file, one a line."""
    return [line.strip() for line in path.read_text().replace("\\\n", " ").splitlines()
            if line.strip() and not line.lstrip().startswith("#")]


def sdc_objects(commands):
    """{getter: [names]} of the objects that the commands name."""
    found = {}
    for command in commands:
        for getter, listed in re.findall(r"\[\s*(\w+)\s+(\{[^{}]*\}|[^\s\]]+)\s*\]", command):
            found.setdefault(getter, []).extend(listed.strip("{}").split())
    return found


def clock_sources(commands):
    """{clock: (port, period, rise time, fall time)} of create_clock."""
    clocks = {}
    for command in commands:
        if not command.startswith("create_clock"):
            continue
        name = re.search(r"-name\s+(\S+)", command)
        period = re.search(r"-period\s+(\S+)", command)
        port = re.search(r"\[get_ports\s+\{?([^}\]\s]+)\}?\]", command)
        if not (name and period and port):
            raise CannotRun(f"unparsed create_clock: {command}")
        waveform = re.search(r"-waveform\s+\{(\S+)\s+(\S+)\}", command)
        rise, fall = (float(waveform[1]), float(waveform[2])) if waveform else (0.0, float(period[1]) / 2)
        clocks[name[1]] = (port[1], float(period[1]), rise, fall)
    return clocks


def check_sdc(verdicts, mode, path, ports, limits):
    """Stand-alone text, the sign-off periods and derates, and a budget on every port."""
    commands = sdc_commands(path)
    text = "\n".join(commands)
    sourced = [command for command in commands if command.split()[0] not in SDC_COMMANDS]
    verdicts.judge(f"sdc/{mode}/standalone", not sourced and "/opt/" not in text and str(ROOT) not in text,
                   f"{len(commands)} constraint commands" + (f"; also {sourced[0]}" if sourced else ""))
    objects = sdc_objects(commands)
    others = sorted(set(objects) - {"get_ports", "get_pins", "get_clocks", "get_lib_cells"})
    verdicts.judge(f"sdc/{mode}/objects", not others,
                   f"{len(objects.get('get_ports', []))} port, {len(objects.get('get_pins', []))} pin references"
                   + (f"; also {', '.join(others)}" if others else ""))
    unknown = sorted(set(objects.get("get_ports", [])) - set(ports))
    verdicts.judge(f"sdc/{mode}/ports", not unknown, "every port named is the netlist's"
                   + (f"; not: {unknown[:3]}" if unknown else ""))

    # Compare periods with the sign-off limits
    clocks = clock_sources(commands)
    for entry in limits.get("timing", {}).get("clock", []):
        if mode not in entry.get("modes", [mode]) or "period_ns" not in entry:
            continue
        for name in entry["name"]:
            period = clocks.get(name, (None, None))[1]
            verdicts.judge(f"sdc/{mode}/period/{name}", period is not None and abs(period - entry["period_ns"]) < 1e-6,
                           f"{period} ns against {entry['period_ns']} ns signed off")

    # Look for the derates of sign-off
    derates = {}
    for command in commands:
        if not command.startswith("set_timing_derate"):
            continue
        words = command.split()
        side = "early" if "-early" in words else "late" if "-late" in words else None
        kinds = [kind for kind in ("cell_delay", "net_delay") if f"-{kind}" in words] or ["cell_delay", "net_delay"]
        if side is None or "[" in command:
            raise CannotRun(f"unparsed or instance-specific derate: {command}")
        for kind in kinds:
            derates[(side, kind)] = float(words[-1])
    wanted = {("early", "cell_delay"): 0.95, ("late", "cell_delay"): 1.05,
              ("early", "net_delay"): 0.95, ("late", "net_delay"): 1.05}
    verdicts.judge(f"sdc/{mode}/derates", all(abs(derates.get(key, 0) - value) < 1e-6 for key, value in wanted.items()),
                   f"{len(derates)} derates found")

    # Require a referenced budget, both sides, on every port
    sources = {source for source, _, _, _ in clocks.values()}
    missing = []
    for port, direction in ports.items():
        if port in sources:
            continue
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        lines = [line for line in commands if line.startswith(command) and re.search(rf"\[get_ports \{{?{re.escape(port)}\}}?\]", line)]
        if not any("-max" in line for line in lines) or not any("-min" in line for line in lines) \
                or not all("-reference_pin" in line for line in lines):
            missing.append(port)
    verdicts.judge(f"sdc/{mode}/budgets", not missing,
                   f"{len(ports) - len(sources)} ports with -min and -max from a reference register"
                   + (f"; not: {missing[:3]}" if missing else ""))
    return commands, objects, clocks


def flat_constraints(commands, path):
    """Clocks and case analysis alone, as the timing model sees them."""
    kept = [command for command in commands
            if re.match(r"(current_design|create_clock|create_generated_clock|set_propagated_clock|set_case_analysis|set_disable_timing)\b", command)]
    path.write_text("\n".join(kept) + "\n")
    return kept


def sample(ports, direction, clocks):
    """Scalar ports and the first, middle and last bit of each bus."""
    buses = {}
    for port, way in ports.items():
        if way != direction or port in clocks:
            continue
        base = re.sub(r"\[\d+\]$", "", port)
        buses.setdefault(base, []).append(port)
    chosen = []
    for bits in buses.values():
        chosen += sorted({bits[0], bits[len(bits) // 2], bits[-1]}, key=bits.index)
    return chosen


def compare_arcs(verdicts, corner, log, lib, clocks, inputs, outputs, load, tolerance, loaded_tolerance):
    """The Liberty's arcs against the flat timing of the same ports."""
    ports = lib[0]
    port_of = {name: source for name, (source, _, _, _) in clocks.items()}
    edge_time = {(name, "rise"): rise for name, (_, _, rise, _) in clocks.items()}
    edge_time |= {(name, "fall"): fall for name, (_, _, _, fall) in clocks.items()}

    # Gather the flat margins, the worst for each arc
    flat = {}
    for port, side, edge, clock, clock_edge, margin in re.findall(
            r"^CHECK (\S+) (setup|hold) (rise|fall) (\S+) (rise|fall) (\S+)$", log, re.M):
        key = (port, f"{side}_{'rising' if clock_edge == 'rise' else 'falling'}", port_of.get(clock, clock), edge)
        flat[key] = max(flat.get(key, float("-inf")), float(margin))
    model = {}
    for port in inputs:
        for timing in ports.get(port, {}).get("timing", []):
            kind = timing[2].get("timing_type", "")
            if not re.fullmatch(r"(setup|hold)_(rising|falling)", kind):
                continue
            for child in timing[3]:
                if child[0] in ("rise_constraint", "fall_constraint"):
                    model[(port, kind, timing[2].get("related_pin"), child[0].split("_")[0])] = table_value(child, 0.0)
    worst = 0.0
    wrong = []
    for key in sorted(set(flat) | set(model)):
        if key not in flat or key not in model:
            wrong.append(f"{' '.join(key)} only in the {'Liberty' if key in model else 'flat timing'}")
            continue
        difference = abs(flat[key] - model[key]) * 1e3
        worst = max(worst, difference)
        if difference > tolerance:
            wrong.append(f"{' '.join(key)}: Liberty {model[key]:.4f} ns, flat {flat[key]:.4f} ns")
    verdicts.judge(f"lib/{corner}/checks", bool(flat) and not wrong,
                   f"{len(flat)} setup and hold arcs of {len(inputs)} inputs, worst difference {worst:.2f} ps"
                   f" (at most {tolerance:g})" + (f"; {len(wrong)} off: {wrong[:3]}" if wrong else ""))

    # Gather the flat clock-to-output times, bare and at the SDC's load. The
    # model puts the load at the port's driver, where the flat timing has it
    # at the end of the port's wire, so the loaded times agree less closely.
    for tag, bar in (("0", tolerance), (f"{load:g}", loaded_tolerance)):
        flat = {}
        for port, at, clock, edge, out_edge, arrival in re.findall(
                r"^OUTPUT (\S+) (\S+) (\S+) (rise|fall) (rise|fall) (\S+)$", log, re.M):
            if float(at) != float(tag):
                continue
            key = (port, f"{'rising' if edge == 'rise' else 'falling'}_edge", port_of.get(clock, clock), out_edge)
            flat[key] = float(arrival) - edge_time[(clock, edge)]
        model = {}
        for port in outputs:
            pin = ports.get(port, {})
            for timing in pin.get("timing", []):
                kind = timing[2].get("timing_type", "")
                if kind not in ("rising_edge", "falling_edge"):
                    continue
                for child in timing[3]:
                    if child[0] in ("cell_rise", "cell_fall"):
                        key = (port, kind, timing[2].get("related_pin"), child[0].split("_")[1])
                        model[key] = table_value(child, pin["capacitance"] + float(tag))
        worst = 0.0
        wrong = []
        for key in sorted(set(flat) | set(model)):
            if key not in flat or key not in model:
                wrong.append(f"{' '.join(key)} only in the {'Liberty' if key in model else 'flat timing'}")
                continue
            difference = abs(model[key] - flat[key]) * 1e3
            worst = max(worst, difference)
            if difference > bar:
                wrong.append(f"{' '.join(key)}: Liberty {model[key]:.4f} ns, flat {flat[key]:.4f} ns")
        verdicts.judge(f"lib/{corner}/outputs/load_{tag}", bool(flat) and not wrong,
                       f"{len(flat)} clock-to-output arcs of {len(outputs)} outputs at {tag} pF, worst difference "
                       f"{worst:.2f} ps (at most {bar:g})"
                       + (f"; {len(wrong)} off: {wrong[:3]}" if wrong else ""))


def check_power(verdicts, workload, path, limits):
    """Figures and bars of one power report."""
    text = path.read_text()
    rows = {}
    for line in text.splitlines():
        match = re.match(r"(.+?)\s{2,}(\S.*)$", line)
        if match:
            rows[match[1].strip()] = match[2]
    wanted = {
        "total": r"([\d.]+) mW", "standard cells": r"([\d.]+) mW", "SRAMs": r"([\d.]+) mW",
        "clock tree (buffers and clock gates)": r"([\d.]+) mW", "annotated pins": r"([\d.]+) %",
        "idle, standard cells against full load": r"([\d.]+)%", "25% hits, standard cells against full load": r"([\d.]+)%",
        "flip-flops behind clock gates": r"([\d.]+)%",
    }
    values = {}
    for label, pattern in wanted.items():
        match = re.match(pattern, rows.get(label, ""))
        if not match:
            return verdicts.judge(f"power/{workload}", False, f"no figure for {label!r}")
        values[label] = float(match[1])
    bars = [values["idle, standard cells against full load"] <= limits["idle"],
            values["25% hits, standard cells against full load"] <= limits["quarter"],
            values["flip-flops behind clock gates"] >= limits["gated"],
            values["annotated pins"] >= limits["annotated"],
            abs(values["standard cells"] + values["SRAMs"] - values["total"]) < 0.01]
    return verdicts.judge(f"power/{workload}", all(bars),
                          f"total {values['total']} mW, clock tree {values['clock tree (buffers and clock gates)']} mW, "
                          f"idle {values['idle, standard cells against full load']}%, "
                          f"25% {values['25% hits, standard cells against full load']}%, "
                          f"gated {values['flip-flops behind clock gates']}%, annotated {values['annotated pins']}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--results", required=True, help="the flow's results folder of the handed-off variant")
    parser.add_argument("--db", help="database in place of the results' 6_final.odb")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--tolerance-ps", type=float, default=3.0)
    parser.add_argument("--loaded-tolerance-ps", type=float, default=30.0)
    parser.add_argument("--estimate", action="store_true",
                        help="time with estimated parasitics, for a database that is not routed yet")
    parser.add_argument("--unchecked", default="", help="comma-separated views left out: gds, netlist-copy, spef, power")
    options = parser.parse_args()
    views = Path(options.views).resolve()
    results = Path(options.results).resolve()
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    database = Path(options.db).resolve() if options.db else results / "6_final.odb"
    left_out = {part for part in options.unchecked.split(",") if part}
    files = names(views)
    verdicts = Verdicts()
    try:
        run_checks(verdicts, options, views, results, work, database, left_out, files)
    except CannotRun as error:
        verdicts.judge("run", False, f"cannot run: {error}")
    print(f"check_views: {verdicts.passed} passed, {len(verdicts.failed)} failed"
          + (f" ({', '.join(verdicts.failed)})" if verdicts.failed else "")
          + (f", not checked: {', '.join(verdicts.unchecked)}" if verdicts.unchecked else ""))
    if verdicts.failed:
        print("check_views: FAIL")
        sys.exit(1)
    if verdicts.unchecked:
        print("check_views: INCOMPLETE")
        sys.exit(2)
    print("check_views: PASS")


def run_checks(verdicts, options, views, results, work, database, left_out, files):
    # Find every view
    for name, path in files.items():
        kind = name.split("/")[0]
        if kind in left_out or (kind == "spef" and options.estimate):
            verdicts.skip(name, "left out by request" if kind in left_out else "parasitics are estimated")
            continue
        verdicts.judge(f"present/{name}", path.is_file() and path.stat().st_size > 0, str(path))
    if not views.is_dir():
        raise CannotRun(f"no folder {views}")
    extra = sorted(path.name for path in views.iterdir() if path not in files.values())
    verdicts.judge("present/nothing_else", not extra, f"{len(files)} views" + (f"; also {extra[:3]}" if extra else ""))
    if not database.is_file():
        raise CannotRun(f"no database {database}")

    # Compare the copies with the flow's files
    for name, source in (("gds", results / "6_final.gds"), ("netlist", results / "6_final.v")):
        if name in left_out or f"{name}-copy" in left_out:
            verdicts.skip(f"copy/{name}", "left out by request")
        elif files[name].is_file() and source.is_file():
            verdicts.judge(f"copy/{name}", digest(files[name]) == digest(source), f"{files[name].name} equals {source}")
        else:
            verdicts.judge(f"copy/{name}", False, f"{files[name]} or {source} is missing")

    # Read the netlist's ports
    ports = netlist_ports(files["netlist"])
    print(f"check_views: {len(ports)} port bits in {files['netlist'].name}", flush=True)
    limits = tomllib.loads((ROOT / "signoff" / "dirc_pid.limits.toml").read_text())

    # Check each mode's SDC as text
    modes = {}
    for mode in MODES:
        path = files[f"sdc/{mode}"]
        if not path.is_file():
            raise CannotRun(f"no {path}")
        modes[mode] = check_sdc(verdicts, mode, path, ports, limits)
    func_commands, _, clocks = modes["func"]
    kept = flat_constraints(func_commands, work / "flat_func.sdc")
    print(f"check_views: {len(kept)} clock and case commands kept for flat timing", flush=True)
    load_values = {float(value) for value in re.findall(r"^set_load -pin_load (\S+) \[get_ports", "\n".join(func_commands), re.M)}
    if len(load_values) != 1:
        raise CannotRun(f"the func SDC sets {len(load_values)} different port loads; one is expected")
    load = load_values.pop()

    # Time the sampled ports flat at each corner
    spefs = {} if options.estimate else {corner: files[f"spef/{corner}"] for corner in CORNERS}
    for corner, spef in spefs.items():
        if not spef.is_file():
            raise CannotRun(f"no {spef}")
    clock_ports = {source for source, _, _, _ in clocks.values()}
    inputs = sample(ports, "input", clock_ports)
    outputs = sample(ports, "output", clock_ports)
    print(f"check_views: sampling {len(inputs)} inputs and {len(outputs)} outputs", flush=True)
    common = {"VIEWS_DB": str(database), "VIEWS_RC": str(ROOT / "flow" / "set_rc.tcl")}
    jobs = []
    for corner in CORNERS:
        jobs.append((f"flat/{corner}", "flat_arcs.tcl", work / f"flat_{corner}.log",
                     common | {"VIEWS_CORNERS": tcl_corners(ROOT, [corner], spefs), "VIEWS_SDC": str(work / "flat_func.sdc"),
                               "VIEWS_INPUTS": " ".join("{" + port + "}" for port in inputs),
                               "VIEWS_OUTPUTS": " ".join("{" + port + "}" for port in outputs),
                               "VIEWS_LOAD": f"{load:g}"}))
    for mode in MODES:
        pins = sorted(set(modes[mode][1].get("get_pins", [])))
        jobs.append((f"sdc/{mode}", "sdc_check.tcl", work / f"sdc_check_{mode}.log",
                     common | {"VIEWS_CORNERS": tcl_corners(ROOT, ["typ_1p20V_25C"], {}), "VIEWS_SDC": str(files[f"sdc/{mode}"]),
                               "VIEWS_PINS": " ".join("{" + pin + "}" for pin in pins)}))
    jobs.append(("db", "db_facts.tcl", work / "db_facts.log", common))
    jobs.append(("read", "read_views.tcl", work / "read_views.log",
                 {"VIEWS_TECH_LEF": os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"),
                  "VIEWS_LEF": str(files["lef"]), "VIEWS_LIBS": " ".join(str(files[f"lib/{corner}"]) for corner in CORNERS)}))
    logs = run_sessions(jobs, max(1, options.jobs))

    # Require the tools to read the abstract and the models
    log = logs["read"]
    warnings = re.findall(r"^\[WARNING.*$|^Warning.*$", log, re.M) if isinstance(log, str) else []
    verdicts.judge("read", isinstance(log, str) and "read_views: done" in log and not warnings,
                   ("OpenROAD reads the LEF and the three Liberty files" if isinstance(log, str) else str(log))
                   + (f"; {warnings[0]}" if warnings else ""))

    # Compare the LEF with the database and the netlist
    lef_path = files["lef"]
    if not isinstance(logs["db"], str):
        raise logs["db"]
    die_match = re.search(r"^DIE (\S+) (\S+) (\S+) (\S+)$", logs["db"], re.M)
    if not die_match or "db_facts: done" not in logs["db"]:
        raise CannotRun("db_facts.tcl gave no die")
    die = [float(value) for value in die_match.groups()]
    shapes = {}
    directions = {}
    for name, way, use, layer, *box in re.findall(r"^SHAPE (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", logs["db"], re.M):
        shapes.setdefault(name, []).append((layer, *(float(value) - die[index % 2] for index, value in enumerate(box))))
        directions[name] = (way.lower(), use)
    unplaced = re.findall(r"^UNPLACED (\S+)", logs["db"], re.M)
    unknown = sorted(set(shapes) - set(ports) - set(SUPPLIES))
    verdicts.judge("db/pins", not unplaced and not unknown and bool(shapes), f"{len(shapes)} block pins with shapes"
                   + (f"; unplaced: {unplaced[:3]}" if unplaced else "") + (f"; not in the netlist: {unknown[:3]}" if unknown else ""))
    local_die = [0.0, 0.0, die[2] - die[0], die[3] - die[1]]
    if lef_path.is_file():
        lef = read_lef(lef_path)
        size = lef["size"]
        verdicts.judge("lef/size", abs(size[0] - local_die[2]) <= EDGE_SLACK_UM and abs(size[1] - local_die[3]) <= EDGE_SLACK_UM,
                       f"{size[0]} by {size[1]} um, die {local_die[2]:.3f} by {local_die[3]:.3f} um")
        signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        twice = sorted(name for name, count in lef["pin_count"].items() if count != 1)
        missing = [port for port in ports if port not in signal_pins]
        extra = sorted(set(signal_pins) - set(ports))
        verdicts.judge("lef/ports", not (twice or missing or extra),
                       f"{len(signal_pins)} signal pins, {len(ports)} netlist ports"
                       + (f"; twice: {twice[:3]}" if twice else "") + (f"; missing: {missing[:3]}" if missing else "")
                       + (f"; extra: {extra[:3]}" if extra else ""))
        wrong_direction = [port for port, way in ports.items()
                           if port in signal_pins and (signal_pins[port]["direction"] != way or directions.get(port, ("",))[0] != way)]
        verdicts.judge("lef/directions", not wrong_direction, "LEF, database and netlist agree"
                       + (f"; not: {wrong_direction[:3]}" if wrong_direction else ""))
        wrong_place = []
        for port in ports:
            lef_shapes = signal_pins.get(port, {}).get("shapes", [])
            db_shapes = shapes.get(port, [])
            lef_edges = set().union(*(edges(box, local_die) for box in lef_shapes)) if lef_shapes else set()
            db_edges = set().union(*(edges(box, local_die) for box in db_shapes)) if db_shapes else set()
            matched = len(lef_shapes) == len(db_shapes) and all(any(same_box(a, b) for b in db_shapes) for a in lef_shapes)
            if len(db_edges) != 1 or lef_edges != db_edges or not matched:
                wrong_place.append(f"{port} LEF {''.join(sorted(lef_edges)) or 'inside'} database {''.join(sorted(db_edges)) or 'inside'}")
        counts = {}
        for port in ports:
            for box in shapes.get(port, []):
                for edge in sorted(edges(box, local_die)) or ["inside"]:
                    counts[f"{edge} {box[0]}"] = counts.get(f"{edge} {box[0]}", 0) + 1
        verdicts.judge("lef/edges", not wrong_place,
                       "pins on the database's edge, layer and shape: " + ", ".join(f"{place} {count}" for place, count in sorted(counts.items()))
                       + (f"; not: {wrong_place[:3]}" if wrong_place else ""))

        # Require each signal pin's gate and diffusion areas as the kit's
        # cell views give them for the cell pins on its net
        cells = cell_antenna(Path(os.path.expandvars(CELL_LEF)))
        expected = {port: [0.0, 0.0] for port in ports}
        unknown_cells = set()
        for port, cell, cell_pin in re.findall(r"^CONNECTS (\S+) (\S+) (\S+)$", logs["db"], re.M):
            if (cell, cell_pin) not in cells and not cell.startswith("RM_IHPSG13_"):
                unknown_cells.add(f"{cell}/{cell_pin}")
            gate, diff = cells.get((cell, cell_pin), (0.0, 0.0))
            expected.setdefault(port, [0.0, 0.0])
            expected[port][0] += gate
            expected[port][1] += diff
        wrong_antenna = []
        for port, (gate, diff) in expected.items():
            areas = signal_pins.get(port, {}).get("antenna", {})
            found = (areas.get("ANTENNAGATEAREA", 0.0), areas.get("ANTENNADIFFAREA", 0.0))
            if abs(found[0] - gate) > ANTENNA_SLACK_UM2 or abs(found[1] - diff) > ANTENNA_SLACK_UM2:
                wrong_antenna.append(f"{port} gate {found[0]:.4f} diffusion {found[1]:.4f} um2, "
                                     f"cells {gate:.4f} and {diff:.4f} um2")
        with_gate = sum(1 for gate, _ in expected.values() if gate > 0)
        with_diff = sum(1 for _, diff in expected.values() if diff > 0)
        unread = sorted(port for port, (gate, diff) in expected.items() if ports.get(port) == "input" and gate == 0)
        verdicts.judge("lef/antenna", not wrong_antenna and not unknown_cells and with_gate > 0 and with_diff > 0,
                       f"{with_gate} pins with gate area and {with_diff} with diffusion area as the kit's cell views give "
                       f"them; {len(unread)} inputs read by no gate"
                       + (f"; not: {wrong_antenna[:2]}" if wrong_antenna else "")
                       + (f"; cell pins not in the cell views: {sorted(unknown_cells)[:3]}" if unknown_cells else ""))

        # Require the supply pins on TopMetal1 alone and TopMetal2 free
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            pin = lef["pins"].get(net)
            layers = sorted({box[0] for box in pin["shapes"]}) if pin else []
            db_boxes = [box for box in shapes.get(net, []) if box[0] == SUPPLY_LAYER]
            covered = pin and len(pin["shapes"]) == len(db_boxes) and all(any(same_box(a, b) for b in db_boxes) for a in pin["shapes"])
            verdicts.judge(f"lef/supply/{net}", bool(pin) and pin["use"] == use and layers == [SUPPLY_LAYER] and bool(covered),
                           f"{len(pin['shapes']) if pin else 0} shapes on {', '.join(layers) or 'no layer'}, "
                           f"{len(db_boxes)} in the database, USE {pin['use'] if pin else None}")
        used = {box[0] for pin in lef["pins"].values() for box in pin["shapes"]} | {box[0] for box in lef["obs"]}
        verdicts.judge("lef/free_layers", not (used & FREE_LAYERS),
                       f"layers in the abstract: {', '.join(sorted(used))}")
    else:
        verdicts.judge("lef/read", False, f"no {lef_path}")

    # Compare each mode's names with the database
    for mode in MODES:
        log = logs[f"sdc/{mode}"]
        if not isinstance(log, str):
            verdicts.judge(f"sdc/{mode}/read", False, str(log))
            continue
        warnings = re.findall(r"^\[WARNING.*$|^Warning.*$", log, re.M)
        verdicts.judge(f"sdc/{mode}/read", "sdc_check: read" in log and not warnings,
                       "read alone in a fresh session" + (f"; {warnings[0]}" if warnings else ""))
        states = re.findall(r"^PIN (\S+) (\S+)$", log, re.M)
        wanted = len(set(modes[mode][1].get("get_pins", [])))
        bad = [f"{name} {state}" for name, state in states if state != "leaf"]
        verdicts.judge(f"sdc/{mode}/pins", len(states) == wanted and not bad,
                       f"{len(states)} of {wanted} pins are leaf pins of the netlist" + (f"; not: {bad[:3]}" if bad else ""))

    # Compare each corner's Liberty with the netlist and the flat timing
    for corner in CORNERS:
        path = files[f"lib/{corner}"]
        if not path.is_file():
            verdicts.judge(f"lib/{corner}", False, f"no {path}")
            continue
        lib = liberty_ports(path)
        lib_ports, counts, library, supplies = lib
        verdicts.judge(f"lib/{corner}/supplies", supplies == SUPPLIES,
                       ", ".join(f"{net} {kind}" for net, kind in sorted(supplies.items())) or "no pg_pin")
        twice = sorted(name for name, count in counts.items() if count != 1)
        missing = [port for port in ports if port not in lib_ports]
        extra = sorted(set(lib_ports) - set(ports))
        wrong = [port for port, way in ports.items() if port in lib_ports and lib_ports[port]["direction"] != way]
        verdicts.judge(f"lib/{corner}/ports", library == f"{TOP}_{corner}" and not (twice or missing or extra or wrong),
                       f"library {library}, {len(lib_ports)} pins" + (f"; twice: {twice[:3]}" if twice else "")
                       + (f"; missing: {missing[:3]}" if missing else "") + (f"; extra: {extra[:3]}" if extra else "")
                       + (f"; direction: {wrong[:3]}" if wrong else ""))
        log = logs[f"flat/{corner}"]
        if not isinstance(log, str) or "flat_arcs: done" not in log:
            verdicts.judge(f"lib/{corner}/flat", False, str(log) if not isinstance(log, str) else "flat_arcs.tcl did not finish")
            continue
        if not options.estimate:
            unloaded = re.search(r"^ANNOTATION unloaded (\d+)$", log, re.M)
            missing = re.findall(r"^UNANNOTATED (\S+ \S+ \S+)$", log, re.M)
            lost = re.findall(r"\.spef line \d+, .* not found", log)
            verdicts.judge(f"spef/{corner}/annotation", bool(unloaded) and not missing and not lost,
                           f"every loaded net annotated, {unloaded[1] if unloaded else '?'} drivers without load left bare"
                           + (f"; not: {missing[:3]}" if missing else "") + (f"; {lost[0]}" if lost else ""))
        compare_arcs(verdicts, corner, log, lib, clocks, inputs, outputs, load,
                     options.tolerance_ps, options.loaded_tolerance_ps)

    # Read the power reports
    bars = BARS | {"gated": GATED_BAR, "annotated": ANNOTATED_PCT}
    for workload in WORKLOADS:
        path = files[f"power/{workload}"]
        if "power" in left_out:
            continue
        if path.is_file():
            check_power(verdicts, workload, path, bars)


if __name__ == "__main__":
    main()
