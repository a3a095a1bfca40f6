#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Gate-level flush of every scan chain
# ============================================================================

import argparse
import glob
import os
import random
import re
import subprocess
import sys

NAME = "scan_shift"
KIT_MODELS = "platforms/asap7/verilog/stdcell"
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R|SRAM)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")
PATTERN_BITS = 64
HALF_PERIOD_PS = 5000
FLOP_DELAY_PS = 20


class InputError(Exception):
    pass


# ============================================================================
# Kit cell models
# ============================================================================

class Cell:
    def __init__(self, name, pins, body):
        self.name = name
        self.pins = pins
        self.inputs = [pin for pin, direction in pins if direction == "input"]
        self.outputs = [pin for pin, direction in pins if direction == "output"]
        function = body.split("// Timing")[0]
        gates = re.findall(r"^\s*(\w+)\s*\(", function, re.M)
        self.flop = "altos_dff" in function
        self.latch = "altos_latch" in function and "GCLK" not in self.outputs
        self.clock_gate = "altos_latch" in function and "GCLK" in self.outputs
        self.scan = self.flop and "SI" in self.inputs and "SE" in self.inputs
        single = len(self.inputs) == 1 and len(self.outputs) == 1 and gates in (["buf"], ["not"])
        self.buffer = single and gates == ["buf"]
        self.inverter = single and gates == ["not"]


def read_kit_models(folder):
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    files.append(os.path.join(folder, "empty.v"))
    cells = {}
    for path in files:
        if not os.path.isfile(path):
            raise InputError(f"kit model {path} not found")
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^module\s+(\w+)\s*[^;]*;(.*?)^endmodule", text, re.S | re.M):
            pins = []
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                pins += [(pin.strip(), direction) for pin in names.split(",")]
            cells[name] = Cell(name, pins, body)
    if not cells:
        raise InputError(f"no cell models in {folder}")
    return files, cells


# ============================================================================
# Structural Verilog
# ============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, path):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise InputError(f"{self.path}: expected {expected or 'more text'}, found {token}")
        self.position += 1
        return token

    def name(self):
        return identifier(self.take())

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                raise InputError(f"{self.path}: unexpected {self.peek()} outside a module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.name()
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            raise InputError(f"{self.path}: parameter override on {cell} in {module.name}")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        token = self.take()
        if "'" in token:
            return constant_bits(token, self.path)
        name = identifier(token)
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        msb = int(self.take())
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]


def identifier(token):
    """An escaped name that is a plain identifier is the same net."""
    if token.startswith("\\") and re.match(r"^[A-Za-z_][\w$]*$", token[1:]):
        return token[1:]
    return token


def constant_bits(token, path):
    match = re.match(r"^(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)$", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise InputError(f"{path}: unknown constant {token}")
    value = int(digits, base)
    return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"netlist {path} not found")
        with open(path) as handle:
            modules.update(Parser(handle.read(), path).modules())
    return modules


# ============================================================================
# Flat connectivity
# ============================================================================

class Design:
    def __init__(self, modules, top, cells, stubs):
        self.cells = cells
        self.parent = {}
        self.instances = []
        self.used = set()
        if top not in modules:
            raise InputError(f"module {top} not in the netlists")
        self.top = modules[top]
        self.flatten(modules, stubs, self.top, "", [])
        self.nets = {}
        for index, (_, _, _, pins) in enumerate(self.instances):
            for pin, node in pins.items():
                self.nets.setdefault(self.find(node), []).append((index, pin))

    def find(self, node):
        root = node
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while node != root:
            self.parent[node], node = root, self.parent.get(node, root)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def node(self, prefix, bit):
        return bit if bit.startswith("1'b") else prefix + bit

    def flatten(self, modules, stubs, module, prefix, stack):
        if module.name in stack:
            raise InputError(f"module {module.name} instantiates itself")
        for left, right in module.assigns:
            if len(left) != len(right):
                raise InputError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
            for first, second in zip(left, right):
                self.join(self.node(prefix, first), self.node(prefix, second))
        for cell, name, pins in module.instances:
            path = prefix + name.lstrip("\\")
            if cell in modules:
                child = modules[cell]
                for pin, bits in pins.items():
                    # A bus pin may be connected bit by bit, as \name[3]
                    ports = child.bits(pin[1:] if pin.startswith("\\") else pin)
                    if len(ports) != len(bits):
                        raise InputError(f"{path}: pin {pin} has {len(bits)} bits for {len(ports)}")
                    for port, bit in zip(ports, bits):
                        self.join(self.node(prefix, bit), path + "/" + port)
                self.flatten(modules, stubs, child, path + "/", stack + [module.name])
                continue
            model = self.cells.get(model_name(cell))
            if model is None and cell not in stubs:
                raise InputError(f"{path}: no model for {cell}")
            flat = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    flat[pin] = self.node(prefix, bits[0])
                elif bits:
                    for index, bit in enumerate(bits):
                        flat[f"{pin}[{len(bits) - 1 - index}]"] = self.node(prefix, bit)
            self.instances.append((cell, path, model, flat))
            self.used.add(cell)

    def loads(self, net):
        for index, pin in self.nets.get(net, []):
            cell, path, model, pins = self.instances[index]
            if model is not None and pin in model.inputs:
                yield index, pin

    def driver(self, net):
        for index, pin in self.nets.get(net, []):
            model = self.instances[index][2]
            if model is not None and pin in model.outputs:
                return index, pin
        return None


def model_name(cell):
    match = CELL.match(cell)
    return f"{match.group(1)}_ASAP7_75t_R" if match else None


# ============================================================================
# Chain tracing
# ============================================================================

def top_ports(design, name):
    module = design.top
    if name not in module.directions:
        raise InputError(f"{module.name} has no port {name}")
    return list(reversed(module.bits(name)))


def next_stops(design, net, ports):
    """Scan inputs and output ports reached from a net through buffers and
    inverters, each with the number of inverters passed."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            found.append(("port", ports[net], inversions))
        for index, pin in design.loads(net):
            model = design.instances[index][2]
            if model.scan and pin == "SI":
                found.append(("flop", index, inversions))
            elif model.buffer or model.inverter:
                output = design.instances[index][3].get(model.outputs[0])
                if output is not None:
                    pending.append((design.find(output), inversions + model.inverter))
    return found


def source(design, net, through_gates):
    """Top port or constant at the root of a net, through buffers, inverters
    and, if asked, clock gates."""
    key = (net, through_gates)
    if key not in design.sources:
        found = None
        if net.startswith("1'b"):
            found = net
        elif net in design.input_roots:
            found = design.input_roots[net]
        elif design.driver(net) is not None:
            index, _ = design.driver(net)
            model = design.instances[index][2]
            pins = design.instances[index][3]
            if model.buffer or model.inverter:
                found = source(design, design.find(pins[model.inputs[0]]), through_gates)
            elif through_gates and model.clock_gate:
                found = source(design, design.find(pins["CLK"]), through_gates)
        design.sources[key] = found
    return design.sources[key]


def trace_chains(design, scan_in, scan_out):
    outputs = {design.find(bit): bit for bit in scan_out}
    chains = []
    on_chain = set()
    failures = []
    for index, bit in enumerate(scan_in):
        flops = []
        inversions = 0
        net = design.find(bit)
        while True:
            stops = next_stops(design, net, outputs)
            if len(stops) != 1:
                where = design.instances[flops[-1]][1] if flops else bit
                what = "no scan input or scan output" if not stops else f"{len(stops)} scan inputs or outputs"
                failures.append(f"chain {index} reaches {what} after {where}")
                break
            kind, stop, count = stops[0]
            inversions += count
            if kind == "port":
                if stop != scan_out[index]:
                    failures.append(f"chain {index} ends at {stop}")
                break
            if stop in on_chain:
                failures.append(f"chain {index} reaches {design.instances[stop][1]} a second time")
                break
            on_chain.add(stop)
            flops.append(stop)
            model = design.instances[stop][2]
            inversions += model.outputs[0].endswith("N")
            net = design.find(design.instances[stop][3][model.outputs[0]])
        chains.append((index, flops, inversions % 2))
    return chains, on_chain, failures


def check_clocks(design, chains, scan_enable):
    failures = []
    clocks = {}
    gates = set()
    for index, flops, _ in chains:
        names = set()
        for flop in flops:
            cell, path, model, pins = design.instances[flop]
            clock = source(design, design.find(pins["CLK"]), True)
            if clock is None or clock.startswith("1'b"):
                failures.append(f"{path} has no clock from a port")
                continue
            names.add(clock)
            enable = source(design, design.find(pins["SE"]), False)
            if enable != scan_enable:
                failures.append(f"{path}: SE is not held by {scan_enable}")
            gates.update(clock_gates(design, pins["CLK"]))
        if len(names) > 1:
            failures.append(f"chain {index} mixes clocks {' '.join(sorted(names))}")
        clocks[index] = " ".join(sorted(names))
    for gate in sorted(gates):
        pins = design.instances[gate][3]
        held = source(design, design.find(pins["SE"]), False)
        if held not in (scan_enable, "1'b1"):
            failures.append(f"clock gate {design.instances[gate][1]}: SE is not held by {scan_enable}")
    return clocks, failures


def clock_gates(design, node):
    found = []
    net = design.find(node)
    for _ in range(1000):
        driver = design.driver(net)
        if driver is None:
            return found
        index, _ = driver
        model = design.instances[index][2]
        pins = design.instances[index][3]
        if model.clock_gate:
            found.append(index)
            net = design.find(pins["CLK"])
        elif model.buffer or model.inverter:
            net = design.find(pins[model.inputs[0]])
        else:
            return found
    return found


# ============================================================================
# Simulation
# ============================================================================

def write_wrappers(design, path):
    lines = ["`timescale 1ps/1ps", ""]
    for cell in sorted(design.used):
        model = design.cells.get(model_name(cell))
        if model is None or cell == model.name:
            continue
        names = [pin for pin, _ in model.pins]
        lines.append(f"module {cell} ({', '.join(names)});")
        for pin, direction in model.pins:
            lines.append(f"  {direction} {pin};")
        if model.flop:
            # Zero-delay clock trees race the data, so every flop output is
            # delayed by far less than the period and far more than zero
            for pin in model.outputs:
                lines.append(f"  wire {pin}_model;")
                lines.append(f"  assign #{FLOP_DELAY_PS} {pin} = {pin}_model;")
            connections = [f".{pin}({pin}_model)" if pin in model.outputs else f".{pin}({pin})" for pin in names]
        else:
            connections = [f".{pin}({pin})" for pin in names]
        lines.append(f"  {model.name} kit_model ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_testbench(design, path, clocks, scan_enable, scan_in_name, scan_out_name, cycles):
    module = design.top
    lines = ["`timescale 1ps/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for port in module.ports:
        width = len(module.bits(port))
        declared = f"[{width - 1}:0] " if port in module.ranges else ""
        kind = "reg" if module.directions[port] == "input" else "wire"
        lines.append(f"  {kind} {declared}{port.lstrip(chr(92))} ;")
        connections.append(f".{port.lstrip(chr(92))}({port.lstrip(chr(92))})")
    inputs = [port.lstrip("\\") for port in module.ports if module.directions[port] == "input"]
    width = len(module.bits(scan_in_name))
    lines += [
        "",
        f"  {module.name} dut ({', '.join(connections)});",
        "",
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer handle;",
        "",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        '    handle = $fopen("scan_out.txt", "w");',
    ]
    lines += [f"    {port} = 0;" for port in inputs]
    lines.append(f"    {scan_enable} = 1;")
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      {scan_in_name} = pattern[cycle];",
        f"      #{HALF_PERIOD_PS};",
        f'      $fdisplay(handle, "%b", {scan_out_name});',
    ]
    lines += [f"      {clock} = 1;" for clock in clocks]
    lines.append(f"      #{HALF_PERIOD_PS};")
    lines += [f"      {clock} = 0;" for clock in clocks]
    lines += [
        "    end",
        "    $fclose(handle);",
        '    $display("shift done");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(command, folder, log, timeout):
    with open(os.path.join(folder, log), "w") as handle:
        try:
            result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except FileNotFoundError:
            raise InputError(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise InputError(f"{command[0]} ran past {timeout} s")
    with open(os.path.join(folder, log)) as handle:
        text = handle.read()
    return result.returncode, text


def compare(chains, scan_in, patterns, outputs):
    failures = []
    cycles = len(patterns)
    width = len(scan_in)
    for index, flops, parity in chains:
        length = len(flops)
        column = width - 1 - index
        checked = 0
        for cycle in range(length, cycles):
            seen = outputs[cycle][column]
            expected = str(int(patterns[cycle - length][column]) ^ parity)
            if seen != expected:
                failures.append(f"chain {index} gives {seen} for {expected} in cycle {cycle}")
                break
            checked += 1
        if checked == 0 and not failures:
            failures.append(f"chain {index}: nothing compared")
    return failures


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("top", help="top module name")
    parser.add_argument("netlists", nargs="+", help="structural Verilog, top and hardened blocks")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--build", default="build/scan_shift", help="work folder")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    arguments = parser.parse_args()

    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise InputError("FLOW_HOME is not set")
        model_files, cells = read_kit_models(os.path.join(flow_home, KIT_MODELS))
        for path in arguments.model:
            if not os.path.isfile(path):
                raise InputError(f"model {path} not found")
        stubs = set()
        for path in arguments.model:
            with open(path) as handle:
                stubs.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))

        modules = read_netlists(arguments.netlists)
        design = Design(modules, arguments.top, cells, stubs)
        design.input_roots = {design.find(bit): bit for port in design.top.ports
                              if design.top.directions[port] == "input" for bit in design.top.bits(port)}
        design.sources = {}
        sys.setrecursionlimit(100000)
        scan_in = top_ports(design, arguments.scan_in)
        scan_out = top_ports(design, arguments.scan_out)
        scan_enable = top_ports(design, arguments.scan_enable)[0]
        if len(scan_in) != len(scan_out):
            raise InputError(f"{len(scan_in)} scan inputs against {len(scan_out)} scan outputs")

        # Trace
        chains, on_chain, failures = trace_chains(design, scan_in, scan_out)
        storage = [index for index, instance in enumerate(design.instances)
                   if instance[2] is not None and (instance[2].flop or instance[2].latch)]
        off_chain = [design.instances[index][1] for index in storage if index not in on_chain]
        if off_chain:
            failures.append(f"{len(off_chain)} registers on no chain, first {off_chain[0]}")
        clocks, clock_failures = check_clocks(design, chains, scan_enable)
        failures += clock_failures
        for index, flops, parity in chains:
            print(f"chain {index:3d}  {clocks.get(index, ''):6s}  {len(flops):5d} flops  "
                  f"{'inverting' if parity else 'upright'}")
        print(f"{len(on_chain)} of {len(storage)} registers on {len(chains)} chains")
        if failures:
            for failure in failures[:20]:
                print(failure)
            raise InputError(failures[0])

        # Simulate
        folder = os.path.abspath(arguments.build)
        os.makedirs(folder, exist_ok=True)
        cycles = max(len(flops) for _, flops, _ in chains) + PATTERN_BITS
        generator = random.Random(1)
        patterns = ["".join(generator.choice("01") for _ in scan_in) for _ in range(cycles)]
        with open(os.path.join(folder, "pattern.mem"), "w") as handle:
            handle.write("\n".join(patterns) + "\n")
        clock_ports = sorted({name for names in clocks.values() for name in names.split()})
        write_wrappers(design, os.path.join(folder, "cells.v"))
        write_testbench(design, os.path.join(folder, "scan_shift_tb.v"), clock_ports, scan_enable,
                        arguments.scan_in, arguments.scan_out, cycles)
        sources = [os.path.join(folder, "scan_shift_tb.v"), os.path.join(folder, "cells.v")]
        sources += [os.path.abspath(path) for path in arguments.netlists + arguments.model]
        sources += model_files
        code, text = run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb"] + sources,
                         folder, "compile.log", arguments.timeout)
        errors = [line for line in text.splitlines() if re.search(r": (syntax )?error", line)]
        if code != 0 or errors:
            raise InputError(f"iverilog cannot compile: {(errors or text.splitlines() or ['no output'])[0]}")
        code, text = run(["vvp", "-n", "scan_shift.vvp"], folder, "simulate.log", arguments.timeout)
        if code != 0 or "shift done" not in text:
            raise InputError(f"simulation did not finish, see {folder}/simulate.log")
        with open(os.path.join(folder, "scan_out.txt")) as handle:
            outputs = [line.strip() for line in handle if line.strip()]
        if len(outputs) != cycles or any(len(line) != len(scan_in) for line in outputs):
            raise InputError(f"scan_out.txt holds {len(outputs)} lines for {cycles} cycles")

        failures = compare(chains, scan_in, patterns, outputs)
        if failures:
            for failure in failures[:20]:
                print(failure)
            raise InputError(f"{len(failures)} chains fail, first {failures[0]}")
    except InputError as error:
        print(f"FAIL {NAME} {error}")
        return 1

    longest = max(len(flops) for _, flops, _ in chains)
    print(f"PASS {NAME} {len(chains)} chains, {len(on_chain)} flops, longest {longest}, "
          f"{cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
