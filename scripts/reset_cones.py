#!/usr/bin/env python3
"""Reset cones of the table SRAM pins and the holding registers"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

TABLE_SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_CLOCKS = ("A_CLK", "A_BIST_CLK")
# The scan path is used only in shift, where test_mode carries the resets
# straight to the registers.
SCAN_PINS = ("SCD", "SCE")
HOLDING = ("u_reg_port.port_we", "u_reg_port.port_addr", "u_reg_port.port_wdata")
# the register whose reset pin gives the port's reset net
PORT_RESET_REGISTER = "u_reg_port.reg_ack"


def liberty_files():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    srams = sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lib", "RM_IHPSG13_*_typ_1p20V_25C.lib")))
    return cells, srams


# Liberty

def read_liberty(path):
    """Pin functions, flip-flop pins and clock-gate pins of each cell"""
    cells = {}
    cell = None
    pin = None
    group = None
    depth = 0
    cell_depth = pin_depth = group_depth = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)
        if match:
            cell = {"functions": {}, "inputs": [], "ff": None, "gate": False, "enable": [], "clocks": []}
            cells[match.group(1)] = cell
            cell_depth = depth
        elif cell is not None:
            match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text)
            if match and pin is None:
                pin = match.group(1)
                pin_depth = depth
            match = re.match(r'(ff|latch)\s*\(', text)
            if match:
                cell["ff"] = {"clear": "", "preset": "", "clocked_on": "", "enable": ""}
                group = cell["ff"]
                group_depth = depth
            match = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
            if match:
                key, value = match.groups()
                if group is not None and key in group:
                    group[key] = value
                elif pin is not None:
                    if key == "direction" and value == "input":
                        cell["inputs"].append(pin)
                    elif key == "function":
                        cell["functions"][pin] = value
                    elif key == "clock_gate_enable_pin" and value == "true":
                        cell["enable"].append(pin)
                    elif key == "clock" and value == "true":
                        cell["clocks"].append(pin)
                elif key == "clock_gating_integrated_cell":
                    cell["gate"] = True
        depth += text.count("{") - text.count("}")
        if group is not None and depth <= group_depth:
            group = None
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def variables(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression))


# three-valued evaluation of a Liberty function: 0, 1 or None (unknown)

def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unit():
        token = take()
        if token == "!":
            value = unit()
            value = None if value is None else 1 - value
        elif token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = None if value is None else 1 - value
        return value

    def both():
        value = unit()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            other = unit()
            if value == 0 or other == 0:
                value = 0
            elif value is None or other is None:
                value = None
            else:
                value = 1
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            other = both()
            value = None if value is None or other is None else value ^ other
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            other = exclusive()
            if value == 1 or other == 1:
                value = 1
            elif value is None or other is None:
                value = None
            else:
                value = 0
        return value

    return either()


# netlist

def netlist_json(netlist, work):
    os.makedirs(work, exist_ok=True)
    out = os.path.join(work, "netlist.json")
    cells, srams = liberty_files()
    reads = " ".join(f"read_liberty -lib {path};" for path in [cells] + srams)
    script = f"{reads} read_verilog {netlist}; hierarchy -top dirc_pid; write_json {out}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"reset_cones: yosys failed on {netlist}:\n{result.stderr[-2000:]}")
    return out


def base_name(name):
    """Register name without the escapes and the suffix that synthesis appends"""
    return name.replace("\\", "").split("$", 1)[0]


class Netlist:
    def __init__(self, path, library):
        module = json.load(open(path))["modules"]["dirc_pid"]
        self.library = library
        self.cells = module["cells"]
        self.names = {}
        self.bits = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                self.bits.setdefault(label.replace("\\", ""), bit)
                if bit not in self.names or self.names[bit].startswith("$"):
                    self.names[bit] = label
        self.ports = set()
        for port in module["ports"].values():
            if port["direction"] == "input":
                self.ports.update(bit for bit in port["bits"] if isinstance(bit, int))
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin)

    def kind(self, name):
        cell_type = self.cells[name]["type"]
        model = self.library.get(cell_type)
        if model is None:
            return "macro"
        if model["gate"]:
            return "gate"
        if model["ff"] is not None:
            return "register"
        return "logic"

    def pin_bit(self, name, pin):
        return self.cells[name]["connections"][pin][0]

    def label(self, bit):
        return self.names.get(bit, str(bit))

    def async_pins(self, name):
        model = self.library[self.cells[name]["type"]]["ff"]
        return variables(model["clear"]) | variables(model["preset"])

    def asynchronous(self, name):
        """Clear and preset pins of a register that are not tied inactive"""
        model = self.library[self.cells[name]["type"]]["ff"]
        pins = []
        for expression in (model["clear"], model["preset"]):
            if not expression:
                continue
            values = {pin: self.value(self.pin_bit(name, pin), {}, {}) for pin in variables(expression)}
            if evaluate(expression, values) != 0:
                pins.extend(sorted(variables(expression)))
        return pins

    def data_pins(self, name):
        cell = self.cells[name]
        model = self.library[cell["type"]]
        if model["gate"]:
            return list(model["enable"])
        skip = variables(model["ff"]["clocked_on"]) | self.async_pins(name) | set(SCAN_PINS)
        return [pin for pin in model["inputs"] if pin not in skip and pin in cell["connections"]]

    def clock_pins(self, name):
        model = self.library[self.cells[name]["type"]]
        return sorted(variables(model["ff"]["clocked_on"]))

    def cone(self, bits, stop=()):
        """Registers, gates, macros and ports that reach the bits through logic"""
        found = {"register": set(), "gate": set(), "macro": set(), "port": set(), "stop": set(), "logic": set()}
        stack = [bit for bit in bits if isinstance(bit, int)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in stop:
                found["stop"].add(bit)
                continue
            if bit in self.ports:
                found["port"].add(bit)
                continue
            if bit not in self.driver:
                sys.exit(f"reset_cones: net {self.label(bit)} has no driver")
            name, _ = self.driver[bit]
            kind = self.kind(name)
            found[kind].add(name)
            if kind == "logic":
                for pin in self.library[self.cells[name]["type"]]["inputs"]:
                    stack.extend(b for b in self.cells[name]["connections"].get(pin, []) if isinstance(b, int))
        return found

    def source(self, bit):
        """A net traced back through buffers and delay cells"""
        while bit in self.driver and bit not in self.ports:
            name, pin = self.driver[bit]
            if self.kind(name) != "logic":
                break
            model = self.library[self.cells[name]["type"]]
            if len(model["inputs"]) != 1 or model["functions"].get(pin) != model["inputs"][0]:
                break
            bit = self.pin_bit(name, model["inputs"][0])
        return bit

    def clock_gates(self, name):
        """Clock gates on the way from the clock pins of a register back to a port"""
        bits = [self.pin_bit(name, pin) for pin in self.clock_pins(name)]
        return self.cone(bits)["gate"]

    def value(self, bit, fixed, memo):
        """Three-valued value of a net, with the given nets fixed and every register unknown"""
        if bit in ("0", "1"):
            return int(bit)
        if bit in ("x", "z"):
            return None
        if bit in fixed:
            return fixed[bit]
        if bit in memo:
            return memo[bit]
        memo[bit] = None
        result = None
        if bit not in self.ports and bit in self.driver:
            name, pin = self.driver[bit]
            if self.kind(name) == "logic":
                model = self.library[self.cells[name]["type"]]
                connections = self.cells[name]["connections"]
                inputs = {input_pin: self.value(connections[input_pin][0], fixed, memo)
                          for input_pin in model["inputs"] if input_pin in connections}
                result = evaluate(model["functions"][pin], inputs)
        memo[bit] = result
        return result


# checks

def check_table_pins(netlist, report):
    """Every register and clock-gate enable that drives a table SRAM pin
    holds no register with an asynchronous reset in its input cone"""
    failures = 0
    macros = sorted(name for name, cell in netlist.cells.items() if cell["type"] == TABLE_SRAM)
    if len(macros) != 4:
        report(f"FAIL table SRAMs: {len(macros)} found, 4 expected")
        return 1
    for macro in macros:
        cell = netlist.cells[macro]
        bits = []
        for pin, direction in cell["port_directions"].items():
            if direction == "input" and pin not in SRAM_CLOCKS:
                bits.extend(cell["connections"][pin])
        drivers = netlist.cone(bits)
        registers = sorted(drivers["register"])
        gates = set()
        for register in registers:
            gates |= netlist.clock_gates(register)
        sources = registers + sorted(gates)
        bad = []
        for register in registers:
            for pin in netlist.asynchronous(register):
                bad.append(f"{base_name(register)} itself has its {pin} pin on {netlist.label(netlist.pin_bit(register, pin))}")
        for source in sources:
            pins = netlist.data_pins(source)
            found = netlist.cone([netlist.pin_bit(source, pin) for pin in pins])
            for register in sorted(found["register"]):
                for pin in netlist.asynchronous(register):
                    bad.append(f"{base_name(source)} reads {base_name(register)}, reset at {pin} by "
                               f"{netlist.label(netlist.pin_bit(register, pin))}")
        if not registers:
            bad.append("no register drives the pins")
        status = "FAIL" if bad else "pass"
        report(f"{status} {base_name(macro)}: {len(registers)} pin registers, {len(gates)} clock gates, "
               f"{len(bad)} asynchronous sources")
        for line in sorted(set(bad)):
            report(f"       {line}")
        failures += 1 if bad else 0
    return failures


def check_holding(netlist, report):
    """The holding registers' load enable holds no register with an
    asynchronous reset but through the port's reset, and is 0 while that
    reset is asserted"""
    # The flow renames the reset net, so take it from the reset pin of a
    # register that the port clears at once.
    owners = [name for name in netlist.cells
              if netlist.kind(name) == "register" and base_name(name) == PORT_RESET_REGISTER]
    if len(owners) != 1 or not netlist.asynchronous(owners[0]):
        report(f"FAIL holding registers: no register {PORT_RESET_REGISTER} with an asynchronous reset")
        return 1
    pin = netlist.asynchronous(owners[0])[0]
    reset = netlist.source(netlist.pin_bit(owners[0], pin))
    report(f"port reset: {netlist.label(reset)}, at the {pin} pin of {base_name(owners[0])}")
    registers = sorted(name for name, cell in netlist.cells.items()
                       if netlist.kind(name) == "register"
                       and base_name(name).startswith(HOLDING))
    if not registers:
        # registers named by the flow keep the name of the net on their Q pin
        registers = sorted(name for name, cell in netlist.cells.items()
                           if netlist.kind(name) == "register" and "Q" in cell["connections"]
                           and netlist.label(netlist.pin_bit(name, "Q")).startswith(HOLDING))
    if len(registers) != 49:
        report(f"FAIL holding registers: {len(registers)} found, 49 expected")
        return 1
    gates = set()
    for register in registers:
        gates |= netlist.clock_gates(register)
    if not gates:
        report("FAIL holding registers: no clock gate loads them")
        return 1
    failures = 0
    for gate in sorted(gates):
        bad = []
        for pin in netlist.data_pins(gate):
            bit = netlist.pin_bit(gate, pin)
            found = netlist.cone([bit], stop={reset})
            for register in sorted(found["register"]):
                for reset_pin in netlist.asynchronous(register):
                    bad.append(f"enable reads {base_name(register)}, reset at {reset_pin} by "
                               f"{netlist.label(netlist.pin_bit(register, reset_pin))}")
            if not found["stop"]:
                bad.append(f"enable {pin} does not read {netlist.label(reset)}")
            value = netlist.value(bit, {reset: 0}, {})
            if value != 0:
                bad.append(f"enable {pin} is {'1' if value == 1 else 'unknown'} with {netlist.label(reset)} low")
        status = "FAIL" if bad else "pass"
        report(f"{status} holding-register gate {base_name(gate)}: {len(bad)} faults")
        for line in sorted(set(bad)):
            report(f"       {line}")
        failures += 1 if bad else 0
    return failures


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="mapped Verilog netlist")
    source.add_argument("--json", help="Yosys JSON of a mapped netlist")
    parser.add_argument("--work", default="build/reset_cones")
    args = parser.parse_args()

    path = args.json or netlist_json(args.netlist, args.work)
    cells, srams = liberty_files()
    library = read_liberty(cells)
    for sram in srams:
        library.update(read_liberty(sram))
    for name in [name for name, model in library.items() if name.startswith("RM_IHPSG13")]:
        del library[name]
    netlist = Netlist(path, library)
    print(f"reset_cones: {args.netlist or args.json}, {len(netlist.cells)} cells")

    def report(line):
        print(f"reset_cones: {line}", flush=True)

    failures = check_table_pins(netlist, report) + check_holding(netlist, report)
    print(f"reset_cones: {'FAIL' if failures else 'PASS'}, {failures} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
