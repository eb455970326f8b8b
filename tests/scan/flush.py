#!/usr/bin/env python3
# Scan shift flush

import argparse
import concurrent.futures
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import threading
import time

STARTED = time.time()
FLOP_DELAY = "0.05"
CLOCK_HALF_PERIODS = {"clk": 5, "hclk": 7}
MARGIN = 128
GROUP_FLOPS = 3500


def report(message):
    print(f"scan: [{time.time() - STARTED:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"scan: FAIL: {message}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*+&|^])")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    node = disjunction()
    if position[0] != len(tokens):
        raise ValueError(f"cannot parse function '{text}'")
    return node


def verilog_of(node):
    kind = node[0]
    if kind == "pin":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"(~{verilog_of(node[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_of(node[1])} {operator} {verilog_of(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# Liberty cells

GROUP_OR_ATTRIBUTE = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;')
CELL_HEAD = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', re.M)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.clock_gate = {}
        self.is_clock_gate = False


def parse_cell(name, text):
    cell = Cell(name)
    stack = []
    for match in GROUP_OR_ATTRIBUTE.finditer(text):
        if match.group(1):
            stack.append([match.group(1), match.group(2).strip().strip('"'), {}])
            continue
        if match.group(0) == "}":
            if not stack:
                break
            kind, argument, attributes = stack.pop()
            if kind in ("pin", "bus") and len(stack) == 1:
                direction = attributes.get("direction")
                if direction in ("input", "output", "inout"):
                    cell.pins[argument] = direction
                if "function" in attributes:
                    cell.functions[argument] = parse_function(attributes["function"])
                for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                             "clock_gate_out_pin"):
                    if attributes.get(role) == "true":
                        cell.clock_gate[role] = argument
            elif kind in ("ff", "latch") and len(stack) == 1:
                cell.state = (kind, [part.strip() for part in argument.split(",")], attributes)
            if not stack:
                break
            continue
        if stack:
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
            if match.group(3) == "clock_gating_integrated_cell":
                cell.is_clock_gate = True
    return cell


def read_cells(names, libraries):
    wanted = set(names)
    cells = {}
    for library in libraries:
        if not wanted - set(cells):
            break
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as channel:
            text = channel.read()
        heads = list(CELL_HEAD.finditer(text))
        for index, head in enumerate(heads):
            name = head.group(1)
            if name in wanted and name not in cells:
                end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
                cells[name] = parse_cell(name, text[head.start():end])
    return cells


# Keep the state on an unknown clock edge only where the data equals it
FLOP_PRIMITIVE = """
primitive scan_flush_flop (q, clock, data);
  output q;
  reg q;
  input clock, data;
  table
    (01) 0 : ? : 0;
    (01) 1 : ? : 1;
    (0x) 0 : 0 : 0;
    (0x) 1 : 1 : 1;
    (x1) 0 : 0 : 0;
    (x1) 1 : 1 : 1;
    (?0) ? : ? : -;
    (1x) ? : ? : -;
    ? * : ? : -;
  endtable
endprimitive

"""


def cell_model(cell):
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    lines = [f"module {cell.name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    # Write the clock gate by hand, because its Liberty statetable has no function
    if cell.is_clock_gate:
        roles = cell.clock_gate
        clock = roles["clock_gate_clock_pin"]
        enable = roles["clock_gate_enable_pin"]
        test = roles.get("clock_gate_test_pin")
        opened = f"{enable} | {test}" if test else enable
        lines += ["  reg enabled;",
                  f"  always @({clock} or {enable}{' or ' + test if test else ''})",
                  f"    if (!{clock}) enabled = {opened};",
                  f"  assign {roles['clock_gate_out_pin']} = {clock} & enabled;",
                  "endmodule"]
        return "\n".join(lines)

    # Delay state updates so that a flop behind a deeper clock path still sees the old value
    if cell.state:
        kind, (state, state_inverse), attributes = cell.state
        lines.append(f"  wire {state}, {state_inverse};")
        lines.append(f"  assign {state_inverse} = ~{state};")
        if kind == "ff" and not attributes.get("clear") and not attributes.get("preset"):
            clock = verilog_of(parse_function(attributes["clocked_on"]))
            next_state = verilog_of(parse_function(attributes["next_state"]))
            lines.append(f"  scan_flush_flop #{FLOP_DELAY} state_flop ({state}, {clock}, {next_state});")
        elif kind == "ff":
            clock = verilog_of(parse_function(attributes["clocked_on"]))
            next_state = verilog_of(parse_function(attributes["next_state"]))
            both = {"L": "1'b0", "H": "1'b1", "N": "stored", "T": "~stored", "X": "1'bx"}
            lines.append("  reg stored;")
            lines.append(f"  assign {state} = stored;")
            events = [f"posedge {clock}"]
            branches = []
            clear = attributes.get("clear")
            preset = attributes.get("preset")
            if clear and preset:
                value = both.get(attributes.get("clear_preset_var1", "X"), "1'bx")
                branches.append(f"if (({verilog_of(parse_function(clear))}) && ({verilog_of(parse_function(preset))})) "
                                f"stored <= #{FLOP_DELAY} {value};")
            if clear:
                events.append(f"posedge ({verilog_of(parse_function(clear))})")
                branches.append(f"if ({verilog_of(parse_function(clear))}) stored <= #{FLOP_DELAY} 1'b0;")
            if preset:
                events.append(f"posedge ({verilog_of(parse_function(preset))})")
                branches.append(f"if ({verilog_of(parse_function(preset))}) stored <= #{FLOP_DELAY} 1'b1;")
            branches.append(f"stored <= #{FLOP_DELAY} {next_state};")
            lines.append(f"  always @({' or '.join(events)})")
            lines.append("    " + " else ".join(branches))
        else:
            enable = verilog_of(parse_function(attributes["enable"]))
            data = verilog_of(parse_function(attributes["data_in"]))
            lines.append("  reg stored;")
            lines.append(f"  assign {state} = stored;")
            lines.append(f"  always @(*) if ({enable}) stored <= #{FLOP_DELAY} {data};")

    for pin in outputs:
        if pin not in cell.functions:
            raise ValueError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_of(cell.functions[pin])};")
    lines.append("endmodule")
    return "\n".join(lines)


def classify(cell):
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if cell.is_clock_gate:
        return ("clock_gate", cell.clock_gate["clock_gate_clock_pin"], cell.clock_gate["clock_gate_out_pin"])
    if cell.state and cell.state[0] == "ff" and "SI" in inputs and "SE" in inputs and len(outputs) == 1:
        kind, (state, state_inverse), attributes = cell.state
        next_state = parse_function(attributes["next_state"])
        output = cell.functions[outputs[0]]
        inverts = set()
        for shifted in (0, 1):
            values = {pin: 0 for pin in inputs}
            values.update({"SE": 1, "SI": shifted})
            stored = evaluate(next_state, values)
            values.update({state: stored, state_inverse: 1 - stored})
            inverts.add(evaluate(output, values) != shifted)
        return ("scan_flop", outputs[0], inverts.pop())
    if not cell.state and len(inputs) == 1 and len(outputs) == 1:
        function = cell.functions.get(outputs[0])
        if function:
            table = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
            if table == [0, 1]:
                return ("buffer", inputs[0], outputs[0])
            if table == [1, 0]:
                return ("inverter", inputs[0], outputs[0])
    if not cell.state and len(inputs) > 1 and len(outputs) == 1 and outputs[0] in cell.functions:
        return ("gate", outputs[0])
    return ("other",)


# Gate-level netlists

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


# Keep a space before the index, so that an escaped name stays apart from it and the key is valid Verilog
def bit_name(name, index):
    return f"{name} [{index}]"


def bits_of(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [bit_name(name, index) for index in range(high, low + step, step)]


def base_of(bit):
    return bit.split(" [")[0]


def verilog_name(key):
    return key + " " if key.startswith("\\") and " [" not in key else key


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(f"{int(digit, 16):04b}" if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit.lower()}" for bit in bits]


def parse_netlist(path):
    with open(path) as channel:
        text = channel.read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", text, flags=re.S)
    tokens = NETLIST_TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise ValueError(f"expected '{token}' but read '{tokens[position]}' at token {position}")
        position += 1

    def expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += expression(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if token == ")":
            return []
        position += 1
        if "'" in token:
            return constant_bits(token)
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                return bits_of(token, (high, low))
            position += 3
            return [bit_name(token, high)]
        return bits_of(token, module.widths.get(token))

    while position < len(tokens):
        expect("module")
        module = Module(plain(tokens[position]))
        position += 1
        expect("(")
        while tokens[position] != ")":
            if tokens[position] != ",":
                module.ports.append(tokens[position])
            position += 1
        position += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position]
                        if keyword != "wire":
                            module.directions[name] = keyword
                        if width is not None or name not in module.widths:
                            module.widths[name] = width
                    position += 1
                position += 1
            elif keyword == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                module.assigns += list(zip(left, right))
            else:
                master = plain(tokens[position])
                name = tokens[position + 1]
                position += 2
                expect("(")
                connections = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    connections[pin] = expression(module)
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                position += 1
                expect(";")
                module.instances.append((master, name, connections))
        position += 1
        modules[module.name] = module
    return modules


# Chain tracing

class Tracer:
    def __init__(self, modules, cells, macro_pins):
        self.modules = modules
        self.cells = cells
        self.kinds = {name: classify(cell) for name, cell in cells.items()}
        self.macro_pins = macro_pins
        self.drivers = {}
        self.connections = {}
        self.memo = {}

    def pin_direction(self, master, pin):
        pin = base_of(pin)
        if master in self.cells:
            return self.cells[master].pins.get(pin)
        if master in self.modules:
            return self.modules[master].directions.get(pin)
        return self.macro_pins.get(master, {}).get(pin)

    def pin_bits(self, master, pin, count):
        if master in self.modules:
            return bits_of(pin, self.modules[master].widths.get(pin))
        return [pin] if count == 1 else bits_of(pin, (count - 1, 0))

    def driver_map(self, module_name):
        if module_name in self.drivers:
            return self.drivers[module_name]
        module = self.modules[module_name]
        drivers = {}
        connections = {}
        for name in module.ports:
            if module.directions.get(name) == "input":
                for bit in bits_of(name, module.widths.get(name)):
                    drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for master, name, pins in module.instances:
            bits = {}
            for pin, nets in pins.items():
                output = self.pin_direction(master, pin) == "output"
                for pin_bit, net in zip(self.pin_bits(master, pin, len(nets)), nets):
                    bits[pin_bit] = net
                    if output:
                        drivers[net] = ("instance", master, name, pin_bit)
            connections[name] = bits
        self.drivers[module_name] = drivers
        self.connections[module_name] = connections
        return drivers

    # Trace a clock back to its port
    def clock_of(self, module_name, net):
        drivers = self.driver_map(module_name)
        for _ in range(256):
            driver = drivers.get(net)
            if driver is None:
                return f"undriven net {net}"
            if driver[0] == "port":
                return net
            if driver[0] == "assign":
                net = driver[1]
                continue
            kind = self.kinds.get(driver[1], ("other",))
            if kind[0] not in ("clock_gate", "buffer", "inverter"):
                return f"{driver[1]} {plain(driver[2])}"
            net = self.connections[module_name][driver[2]].get(kind[1], "")
        return "a loop"

    # Trace a gate input back to test_mode, which the flush holds at 1
    def held_value(self, module_name, net):
        drivers = self.driver_map(module_name)
        inverted = 0
        for _ in range(256):
            if not net:
                return None, "nothing"
            if net.startswith("1'b"):
                return None, net
            driver = drivers.get(net)
            if driver is None:
                return None, f"undriven net {plain(net)}"
            if driver[0] == "port":
                return (1 - inverted, net) if net == "test_mode" else (None, f"port {plain(net)}")
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, master, name, _ = driver
            kind = self.kinds.get(master, ("other",))
            if kind[0] not in ("buffer", "inverter"):
                return None, f"{master} {plain(name)}"
            inverted ^= kind[0] == "inverter"
            net = self.connections[module_name][name].get(kind[1], "")
        return None, "a loop"

    # Find the one input that a gate passes on, in phase or inverted, once test_mode holds the others
    def gate_input(self, module_name, master, name):
        cell = self.cells[master]
        pins = self.connections[module_name][name]
        inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
        held = {pin: self.held_value(module_name, pins.get(pin, "")) for pin in inputs}
        free = [pin for pin in inputs if held[pin][0] is None]
        if not free:
            return "all of whose inputs come from test_mode"
        if len(free) > 1:
            return f"which test_mode alone does not open ({', '.join(f'{pin} from {held[pin][1]}' for pin in free)})"
        values = {pin: held[pin][0] for pin in inputs}
        table = [evaluate(cell.functions[self.kinds[master][1]], {**values, free[0]: value}) for value in (0, 1)]
        if table not in ([0, 1], [1, 0]):
            return f"which does not pass {free[0]} on with test_mode at 1"
        return free[0], table == [1, 0]

    # Trace a chain back to its scan input
    def trace(self, module_name, out_bit):
        key = (module_name, out_bit)
        if key in self.memo:
            return self.memo[key]
        drivers = self.driver_map(module_name)
        stages = []
        inversions = 0
        buffers = 0
        gates = 0
        visited = set()
        net = out_bit
        result = None
        while result is None:
            driver = drivers.get(net)
            if net.startswith("1'b"):
                result = {"error": f"tied to {net} ahead of {stages[-1][0] if stages else out_bit}"}
            elif driver is None:
                result = {"error": f"net {plain(net)} has no driver"}
            elif driver[0] == "port":
                result = {"start": net}
            elif net in visited:
                result = {"error": f"loop through net {plain(net)}"}
            elif driver[0] == "assign":
                visited.add(net)
                net = driver[1]
            else:
                visited.add(net)
                _, master, name, pin = driver
                pins = self.connections[module_name][name]
                kind = self.kinds.get(master, ("other",))
                if master in self.modules:
                    inner = self.trace(master, pin)
                    if "error" in inner:
                        result = {"error": f"inside {plain(name)}: {inner['error']}"}
                        continue
                    held, source = self.held_value(module_name, pins.get("test_mode", ""))
                    if inner["gates"] and held != 1:
                        result = {"error": f"gates inside {plain(name)} need test_mode, which comes from {source}"}
                        continue
                    for flop, clock, inverting in reversed(inner["stages"]):
                        if clock in self.modules[master].directions:
                            clock = self.clock_of(module_name, pins.get(clock, ""))
                        stages.append((f"{plain(name)}/{flop}", clock, inverting))
                    inversions += inner["inversions"]
                    buffers += inner["buffers"]
                    gates += inner["gates"]
                    net = pins.get(inner["start"], "")
                elif kind[0] == "scan_flop":
                    stages.append((plain(name), self.clock_of(module_name, pins.get("CLK", "")), kind[2]))
                    net = pins.get("SI", "")
                    if not net:
                        result = {"error": f"SI of {plain(name)} is unconnected"}
                elif kind[0] in ("buffer", "inverter"):
                    inversions += kind[0] == "inverter"
                    buffers += kind[0] == "buffer"
                    net = pins.get(kind[1], "")
                    if not net:
                        result = {"error": f"input of {plain(name)} is unconnected"}
                elif kind[0] == "gate":
                    passed = self.gate_input(module_name, master, name)
                    if isinstance(passed, str):
                        result = {"error": f"net {plain(net)} is driven by {master} {plain(name)}, {passed}"}
                    else:
                        inversions += passed[1]
                        gates += 1
                        net = pins[passed[0]]
                else:
                    result = {"error": f"net {plain(net)} is driven by {master} {plain(name)}"}
        result["stages"] = list(reversed(stages))
        result["inversions"] = inversions
        result["buffers"] = buffers
        result["gates"] = gates
        self.memo[key] = result
        return result


# Shift cone

class Cone:
    def __init__(self, tracer):
        self.tracer = tracer
        self.kept = {}
        self.assigns = {}
        self.memo = {}

    def masked(self, master):
        kind = self.tracer.kinds.get(master, ("other",))
        if kind[0] == "scan_flop":
            return {"D"}
        if kind[0] == "clock_gate":
            return {self.tracer.cells[master].clock_gate["clock_gate_enable_pin"]}
        return set()

    # Collect the fan-in of an output bit
    def of_port(self, module_name, out_bit):
        key = (module_name, out_bit)
        if key in self.memo:
            return self.memo[key]
        tracer = self.tracer
        drivers = tracer.driver_map(module_name)
        connections = tracer.connections[module_name]
        kept = self.kept.setdefault(module_name, set())
        assigns = self.assigns.setdefault(module_name, set())
        reached = set()
        seen = set()
        work = [out_bit]
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                continue
            if driver[0] == "port":
                reached.add(net)
                continue
            if driver[0] == "assign":
                assigns.add(net)
                work.append(driver[1])
                continue
            _, master, name, pin = driver
            kept.add(name)
            pins = connections[name]
            if master in tracer.modules:
                work += [pins[bit] for bit in self.of_port(master, pin) if bit in pins]
                continue
            masked = self.masked(master)
            for pin_bit, pin_net in pins.items():
                if base_of(pin_bit) not in masked and tracer.pin_direction(master, pin_bit) == "input":
                    work.append(pin_net)
        self.memo[key] = reached
        return reached

    def write(self, path, order):
        kept_count = 0
        total = 0
        with open(path, "w") as channel:
            for module_name in order:
                module = self.tracer.modules[module_name]
                kept = self.kept.get(module_name, set())
                kept_count += len(kept)
                total += len(module.instances)
                assigns = self.assigns.get(module_name, set())
                channel.write(f"module {module_name} ({', '.join(verilog_name(port) for port in module.ports)});\n")
                ports = set()
                for port in module.ports:
                    width = module.widths.get(port)
                    declared = f" [{width[0]}:{width[1]}]" if width else ""
                    channel.write(f"  {module.directions[port]}{declared} {verilog_name(port)};\n")
                    ports.add(port)
                nets = set()
                lines = []
                for master, name, pins in module.instances:
                    if name not in kept:
                        continue
                    masked = self.masked(master)
                    connections = []
                    for pin, bits in pins.items():
                        if pin in masked:
                            connections.append(f".{pin}({len(bits)}'b{'x' * len(bits)})")
                            continue
                        nets.update(bits)
                        joined = ", ".join(verilog_name(bit) for bit in bits)
                        connections.append(f".{pin}({{{joined}}})" if len(bits) > 1 else f".{pin}({joined})")
                    lines.append(f"  {master} {verilog_name(name)} ({', '.join(connections)});\n")
                for left, right in module.assigns:
                    if left in assigns:
                        nets.update((left, right))
                        lines.append(f"  assign {verilog_name(left)} = {verilog_name(right)};\n")
                buses = set()
                for net in sorted(nets):
                    name = base_of(net)
                    if net.startswith("1'b") or name in ports or name in buses:
                        continue
                    width = module.widths.get(name)
                    if " [" in net:
                        buses.add(name)
                        if width is None:
                            indices = [int(other.split(" [")[1][:-1]) for other in nets if base_of(other) == name]
                            width = (max(indices), min(indices))
                        channel.write(f"  wire [{width[0]}:{width[1]}] {verilog_name(name)};\n")
                    else:
                        channel.write(f"  wire {verilog_name(net)};\n")
                channel.writelines(lines)
                channel.write("endmodule\n\n")
        return kept_count, total


# Stitch order files

def read_chains(path):
    chains = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                fail(f"{path}:{number}: expected 'CHAIN INSTANCE', read '{line.strip()}'")
            chains.setdefault(int(fields[0]), []).append(plain(fields[1]))
    return chains


# Testbench

def testbench(top, chain_clocks, scan_width, patterns, cycles, results_path):
    if top.widths.get("scan_in") != (scan_width - 1, 0) or top.widths.get("scan_out") != (scan_width - 1, 0):
        raise ValueError(f"{top.name}: scan_in and scan_out are not [{scan_width - 1}:0]")
    lines = ["`timescale 1ns/10ps", "module scan_flush_tb;"]
    connections = []
    for port in top.ports:
        width = top.widths.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if top.directions[port] == "input":
            value = "1'b1" if port in ("scan_en", "test_mode") else "0"
            lines.append(f"  reg {declared}{verilog_name(port)} = {value};")
        else:
            lines.append(f"  wire {declared}{verilog_name(port)};")
        connections.append(f".{port}({verilog_name(port)})")
    lines.append(f"  {top.name} dut ({', '.join(connections)});")
    lines.append("")

    # Run each clock at its own period, so that a chain that mixes clocks fails
    for clock in sorted(cycles):
        lines.append(f"  always #{CLOCK_HALF_PERIODS[clock]} {clock} = ~{clock};")
    lines.append("")

    for chain in sorted(chain_clocks):
        count = cycles[chain_clocks[chain]]
        bits = "".join(str(bit) for bit in reversed(patterns[chain]))
        lines.append(f"  reg [{count - 1}:0] pattern_{chain} = {count}'b{bits};")
        lines.append(f"  reg [{count - 1}:0] observed_{chain};")
    lines.append("")

    # Sample and drive on falling edges
    for clock in sorted(cycles):
        lines.append(f"  integer count_{clock} = 0;")
        lines.append(f"  always @(negedge {clock}) if (count_{clock} < {cycles[clock]}) begin")
        for chain in sorted(chain_clocks):
            if chain_clocks[chain] == clock:
                lines.append(f"    observed_{chain}[count_{clock}] = scan_out[{chain}];")
                lines.append(f"    scan_in[{chain}] = pattern_{chain}[count_{clock}];")
        lines.append(f"    count_{clock} = count_{clock} + 1;")
        lines.append(f"    if (count_{clock} % 500 == 0) begin $display(\"scan: {clock} cycle %0d\", count_{clock}); "
                     "$fflush; end")
        lines.append("  end")
        lines.append("")

    done = " && ".join(f"count_{clock} >= {cycles[clock]}" for clock in sorted(cycles))
    lines.append("  integer results;")
    lines.append("  initial begin")
    lines.append(f"    wait ({done});")
    lines.append(f"    results = $fopen(\"{results_path}\", \"w\");")
    for chain in sorted(chain_clocks):
        lines.append(f"    $fdisplay(results, \"{chain} %b\", observed_{chain});")
    lines.append("    $fdisplay(results, \"done\");")
    lines.append("    $fclose(results);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Shift runs of random length
def pattern(generator, cycles):
    bits = []
    value = generator.randint(0, 1)
    while len(bits) < cycles:
        bits += [value] * generator.randint(1, 24)
        value ^= 1
    return bits[:cycles]


def judge(observed, pattern_bits, length, inverted):
    cycles = len(observed)
    if length >= cycles:
        return f"expected length {length} is beyond the {cycles} simulated cycles"
    window = range(length, cycles)
    unknown = sum(1 for cycle in window if observed[cycle] not in "01")
    wrong = sum(1 for cycle in window if observed[cycle] != str(pattern_bits[cycle - length] ^ inverted))
    if wrong == 0:
        return None
    if unknown:
        return f"{unknown} of {len(window)} bits after cycle {length} are X or Z"
    if len(set(observed[length:])) == 1:
        return f"stuck at {observed[length]}"
    for delay in range(cycles - 16):
        for polarity in (0, 1):
            if all(observed[cycle] == str(pattern_bits[cycle - delay] ^ polarity) for cycle in range(delay, cycles)):
                found = "inverted " if polarity != inverted else ""
                return f"shifts {found}with length {delay}"
    return f"{wrong} of {len(window)} bits wrong, and no shift length matches"


# Level check

def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a level")
    parser.add_argument("--level", required=True, choices=["asu_slice", "asu_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--synchronizers", help="synchronizer flops, one a line")
    parser.add_argument("--work", required=True)
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the shift cone")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--models", default="tb/models")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2, help="simulations run side by side")
    arguments = parser.parse_args()

    # Check the inputs
    netlists = [arguments.netlist]
    inputs = [arguments.netlist, arguments.chains]
    if arguments.level == "asu_top":
        if not arguments.partition_netlist or not arguments.partition_chains:
            fail("asu_top needs --partition-netlist and --partition-chains")
        netlists.append(arguments.partition_netlist)
        inputs += [arguments.partition_netlist, arguments.partition_chains]
    if arguments.synchronizers:
        inputs.append(arguments.synchronizers)
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    for path in netlists + [arguments.chains]:
        if os.path.getsize(path) == 0:
            fail(f"empty input {path}")
    os.makedirs(arguments.work, exist_ok=True)

    # Read the netlists
    modules = {}
    for path in netlists:
        report(f"reading {path}")
        try:
            read = parse_netlist(path)
        except (ValueError, IndexError) as error:
            fail(f"cannot read {path}: {error}")
        for name in read:
            if name in modules:
                fail(f"module {name} is defined twice")
        modules.update(read)
    if arguments.level not in modules:
        fail(f"no module {arguments.level} in {arguments.netlist}")
    if arguments.level == "asu_top" and "asu_slice" not in modules:
        fail(f"no module asu_slice in {arguments.partition_netlist}")
    masters = {master for module in modules.values() for master, _, _ in module.instances} - set(modules)
    report(f"{sum(len(module.instances) for module in modules.values())} instances of {len(masters)} masters "
           f"in {len(modules)} modules")

    # Read the cells' functions from the kit's Liberty
    libraries = []
    for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
        for flavour in ("RVT", "LVT", "SLVT"):
            libraries += sorted(glob.glob(f"{arguments.platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
    if not libraries:
        fail(f"no Liberty files under {arguments.platform}/lib/NLDM")
    macro_names = sorted(master for master in masters if master.startswith("fake"))
    macro_pins = {}
    macro_models = []
    for macro in macro_names:
        library = f"{arguments.platform}/lib/NLDM/{macro}.lib"
        model = os.path.join(arguments.models, f"{macro}.sv")
        if not os.path.isfile(library) or not os.path.isfile(model):
            fail(f"macro {macro} needs {library} and {model}")
        macro_pins[macro] = read_cells([macro], [library])[macro].pins
        macro_models.append(model)
    cells = read_cells(masters - set(macro_names), libraries)
    missing = sorted(masters - set(macro_names) - set(cells))
    if missing:
        fail(f"no Liberty function for {', '.join(missing[:8])}")
    report(f"read {len(cells)} cells from {len(libraries)} Liberty files")

    # Expect partition chain k of u_sliceP as top chain 4P+k
    expected = read_chains(arguments.chains)
    chain_clocks = {}
    expected_flops = {}
    if arguments.level == "asu_slice":
        own_chains = range(4)
        for chain in own_chains:
            chain_clocks[chain] = "clk"
            expected_flops[chain] = expected.get(chain, [])
    else:
        own_chains = range(16, 24)
        partition = read_chains(arguments.partition_chains)
        for slice_index in range(4):
            for chain in range(4):
                chain_clocks[4 * slice_index + chain] = "clk"
                expected_flops[4 * slice_index + chain] = [f"u_slice{slice_index}/{flop}"
                                                           for flop in partition.get(chain, [])]
        for chain in own_chains:
            chain_clocks[chain] = "hclk" if chain == 23 else "clk"
            expected_flops[chain] = expected.get(chain, [])
    extra = sorted(set(expected) - set(own_chains))
    if extra:
        fail(f"{arguments.chains} lists chains {extra}, which {arguments.level} does not stitch itself")
    empty = sorted(chain for chain in chain_clocks if not expected_flops[chain])
    if empty:
        fail(f"the stitch order lists no flop for chains {empty}")

    synchronizers = set()
    if arguments.synchronizers:
        with open(arguments.synchronizers) as channel:
            synchronizers = {plain(line.strip()) for line in channel if line.strip()}

    # Compare the netlist with the stitch order
    tracer = Tracer(modules, cells, macro_pins)
    traces = {}
    notes = {}
    for chain in sorted(chain_clocks):
        trace = tracer.trace(arguments.level, bit_name("scan_out", chain))
        traces[chain] = trace
        problems = []
        flops = [stage[0] for stage in trace["stages"]]
        if "error" in trace:
            problems.append(f"netlist: {trace['error']}")
        elif trace["start"] != bit_name("scan_in", chain):
            problems.append(f"netlist: starts at {plain(trace['start'])}")
        if "error" not in trace and flops != expected_flops[chain]:
            if len(flops) != len(expected_flops[chain]):
                problems.append(f"netlist has {len(flops)} flops, the stitch order {len(expected_flops[chain])}")
            else:
                first = next(index for index, pair in enumerate(zip(flops, expected_flops[chain]))
                             if pair[0] != pair[1])
                problems.append(f"flop {first} is {flops[first]}, the stitch order has {expected_flops[chain][first]}")
        clocks = sorted({stage[1] for stage in trace["stages"]})
        if clocks and clocks != [chain_clocks[chain]]:
            problems.append(f"clocked by {', '.join(plain(clock) for clock in clocks)}, expected {chain_clocks[chain]}")
        flop_names = {flop.split("/")[-1] for flop in flops}
        if flop_names & synchronizers:
            problems.append(f"holds synchronizer flops such as {sorted(flop_names & synchronizers)[0]}")
        if flops and re.search(r"sync|first_stage", flops[-1]):
            problems.append(f"ends on {flops[-1]}, which looks like a synchronizer")
        if any(not stage[2] for stage in trace["stages"]):
            problems.append("has a stage that does not invert")
        notes[chain] = problems
        report(f"traced chain {chain}: {len(flops)} flops from {plain(trace.get('start', '?'))}, "
               f"{trace['buffers']} buffers, {trace['inversions']} inversions and {trace['gates']} test-mode gates "
               "between them")

    # Record the chain ends
    summary_path = os.path.join(arguments.work, "chains.txt")
    with open(summary_path, "w") as channel:
        channel.write("chain clock flops buffers inversions gates first last\n")
        for chain in sorted(chain_clocks):
            stages = traces[chain]["stages"]
            ends = f"{stages[0][0]} {stages[-1][0]}" if stages else "- -"
            channel.write(f"{chain} {chain_clocks[chain]} {len(stages)} {traces[chain]['buffers']} "
                          f"{traces[chain]['inversions']} {traces[chain]['gates']} {ends}\n")
    report(f"wrote {summary_path}")

    # Predict each output
    lengths = {chain: len(expected_flops[chain]) for chain in chain_clocks}
    inverted = {}
    for chain in chain_clocks:
        if "error" in traces[chain]:
            stage_inversions = lengths[chain]
        else:
            stage_inversions = sum(stage[2] for stage in traces[chain]["stages"])
        inverted[chain] = (stage_inversions + traces[chain]["inversions"]) % 2

    # Pack neighbouring chains into groups of about GROUP_FLOPS flops, because vvp slows down much faster
    # than the design grows
    groups = [[]]
    load = 0
    for chain in sorted(chain_clocks):
        if groups[-1] and (arguments.full is False and load + lengths[chain] > GROUP_FLOPS):
            groups.append([])
            load = 0
        groups[-1].append(chain)
        load += lengths[chain]

    # Size each group's run
    group_cycles = []
    for group in groups:
        cycles = {}
        for chain in group:
            cycles[chain_clocks[chain]] = max(cycles.get(chain_clocks[chain], 0), lengths[chain] + MARGIN)
        group_cycles.append(cycles)
    generator = random.Random(arguments.seed)
    patterns = {}
    for group, cycles in zip(groups, group_cycles):
        for chain in group:
            patterns[chain] = pattern(generator, cycles[chain_clocks[chain]])

    # Write the cell models
    models_path = os.path.join(arguments.work, "cells.v")
    with open(models_path, "w") as channel:
        channel.write("`timescale 1ns/10ps\n" + FLOP_PRIMITIVE)
        for name in sorted(cells):
            channel.write(cell_model(cells[name]) + "\n\n")

    # Simulate only a group's shift cone. D of every scan flop and ENA of every clock gate are driven with X,
    # so any bit that depends on them shows up as X.
    order = [arguments.level] + [name for name in modules if name != arguments.level]
    runs = []
    for index, group in enumerate(groups):
        folder = os.path.join(arguments.work, f"group{index}")
        os.makedirs(folder, exist_ok=True)
        if arguments.full:
            simulated = netlists
            report("simulating every cell")
        else:
            cone = Cone(tracer)
            for chain in group:
                cone.of_port(arguments.level, bit_name("scan_out", chain))
            reduced = os.path.join(folder, "shift_cone.v")
            kept, total = cone.write(reduced, order)
            simulated = [reduced]
            report(f"group {index}, chains {','.join(map(str, group))}: kept {kept} of {total} instances "
                   f"in {reduced}, functional data at X")
        report(f"group {index}: {', '.join(f'{count} {clock} cycles' for clock, count in sorted(group_cycles[index].items()))}")
        results_path = os.path.join(folder, "results.txt")
        if os.path.exists(results_path):
            os.remove(results_path)
        bench_path = os.path.join(folder, "scan_flush_tb.v")
        with open(bench_path, "w") as channel:
            channel.write(testbench(modules[arguments.level], {chain: chain_clocks[chain] for chain in group},
                                    len(chain_clocks), patterns, group_cycles[index], results_path))
        runs.append({"group": group, "folder": folder, "results": results_path,
                     "sources": [bench_path, models_path] + macro_models + simulated})

    # Compile and simulate the groups
    lock = threading.Lock()

    def simulate(index):
        run = runs[index]
        run["binary"] = os.path.join(run["folder"], "scan_flush.vvp")
        run["compile_log"] = os.path.join(run["folder"], "compile.log")
        run["run_log"] = os.path.join(run["folder"], "simulate.log")
        command = ["iverilog", "-g2012", "-o", run["binary"], "-s", "scan_flush_tb"] + run["sources"]
        with open(run["compile_log"], "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0:
            return f"iverilog stopped with status {status}, see {run['compile_log']}"
        with open(run["compile_log"]) as log:
            warnings = [line.strip() for line in log if "warning" in line.lower()]
        if warnings:
            return f"iverilog warned '{warnings[0]}', see {run['compile_log']}"
        with lock:
            report(f"group {index} compiled, simulating")
        with open(run["run_log"], "w") as log:
            process = subprocess.Popen(["vvp", "-n", run["binary"]], stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                if line.startswith("scan:"):
                    with lock:
                        report(f"group {index} {line.strip()[6:]}")
            status = process.wait()
        if status != 0:
            return f"vvp stopped with status {status}, see {run['run_log']}"
        return None

    report(f"compiling and simulating with iverilog, {arguments.jobs} at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        outcomes = list(pool.map(simulate, range(len(runs))))
    for index, outcome in enumerate(outcomes):
        if outcome:
            if "iverilog" in outcome:
                with open(runs[index]["compile_log"]) as log:
                    print(log.read()[-2000:], end="")
            fail(outcome)

    # Read the results
    observed = {}
    for run in runs:
        with open(run["run_log"]) as log:
            errors = [line.strip() for line in log if re.search(r"error|warning", line, re.I)]
        if errors:
            fail(f"the simulator reported '{errors[0]}', see {run['run_log']}")
        finished = False
        if os.path.isfile(run["results"]):
            with open(run["results"]) as channel:
                for line in channel:
                    fields = line.split()
                    if fields == ["done"]:
                        finished = True
                    elif len(fields) == 2:
                        observed[int(fields[0])] = fields[1][::-1].lower()
        if not finished:
            fail(f"the simulation left {run['results']} missing or incomplete")
    if set(observed) != set(chain_clocks):
        fail(f"the simulations returned chains {sorted(observed)}")

    # Compare bit by bit
    failures = 0
    for chain in sorted(chain_clocks):
        problem = judge(observed[chain], patterns[chain], lengths[chain], inverted[chain])
        problems = ([f"scan_out[{chain}] {problem}"] if problem else []) + notes[chain]
        failures += bool(problems)
        verdict = f"FAIL: {'; '.join(problems)}" if problems else "PASS"
        print(f"scan: {arguments.level} chain {chain:2d} {chain_clocks[chain]:4s} length {lengths[chain]:5d} "
              f"{'inverting' if inverted[chain] else 'in phase '} {verdict}", flush=True)
    report(f"{len(chain_clocks) - failures} of {len(chain_clocks)} chains pass")
    if failures:
        fail(f"{failures} broken scan chains in {arguments.level}")
    print(f"scan: {arguments.level} PASS", flush=True)


if __name__ == "__main__":
    main()
