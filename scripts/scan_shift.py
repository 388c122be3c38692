#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a stitched netlist in Icarus."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB\d)x\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINVDC)x\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_")
TRACED_PINS = {"flop": {"SI", "QN"}, "buffer": {"A", "Y"}, "inverter": {"A", "Y"}}
COMPARE_BITS = 128
PERIOD_NS = 10

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class NetlistError(Exception):
    pass


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("symbol", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name, index=None, low=None):
        if index is not None:
            if low is None:
                return [(name, index)]
            step = -1 if index >= low else 1
            return [(name, bit) for bit in range(index, low + step, step)]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, bit) for bit in range(msb, lsb + step, step)]
        return [(name, None)]


class Parser:
    def __init__(self, tokens):
        self.tokens = list(tokens)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value is not None and token[1] != value):
            raise NetlistError(f"expected {value or kind}, found {token[1]!r} at token {self.position}")
        self.position += 1
        return token[1]

    def accept(self, value):
        if self.peek() == ("symbol", value):
            self.position += 1
            return True
        return False

    def range(self):
        if not self.accept("["):
            return None
        msb = self.take("number")
        self.take("symbol", ":")
        lsb = self.take("number")
        self.take("symbol", "]")
        return (msb, lsb)

    def expression(self, module):
        if self.accept("{"):
            bits = []
            while True:
                bits += self.expression(module)
                if self.accept("}"):
                    return bits
                self.take("symbol", ",")
        kind, value = self.peek()
        if kind == "const":
            self.position += 1
            width, digits = value.split("'")
            binary = bin(int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0].lower()]))[2:]
            return [("const", bit) for bit in binary.zfill(int(width))[-int(width):]]
        name = self.take("name")
        if self.accept("["):
            index = self.take("number")
            low = self.take("number") if self.accept(":") else None
            self.take("symbol", "]")
            return module.bits(name, index, low)
        return module.bits(name)

    def modules(self):
        result = {}
        while self.peek()[0] != "end":
            self.take("name", "module")
            module = Module(self.take("name"))
            self.take("symbol", "(")
            while not self.accept(")"):
                module.ports.append(self.take("name"))
                self.accept(",")
            self.take("symbol", ";")
            self.body(module)
            result[module.name] = module
        return result

    def body(self, module):
        while True:
            keyword = self.take("name")
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                declared = self.range()
                while True:
                    name = self.take("name")
                    if declared:
                        module.ranges[name] = declared
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if self.accept(";"):
                        break
                    self.take("symbol", ",")
            elif keyword == "assign":
                left = self.expression(module)
                self.take("symbol", "=")
                right = self.expression(module)
                self.take("symbol", ";")
                module.assigns.append((left, right))
            else:
                name = self.take("name")
                self.take("symbol", "(")
                pins = {}
                while not self.accept(")"):
                    self.take("symbol", ".")
                    pin = self.take("name")
                    self.take("symbol", "(")
                    pins[pin] = [] if self.accept(")") else self.expression(module)
                    if pins[pin]:
                        self.take("symbol", ")")
                    self.accept(",")
                self.take("symbol", ";")
                module.instances.append((keyword, name, pins))


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while key != root:
            self.parent[key], key = root, self.parent.get(key, key)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def cell_kind(master):
    if SCAN_FLOP.match(master):
        return "flop"
    if BUFFER.match(master):
        return "buffer"
    if INVERTER.match(master):
        return "inverter"
    return None


def flatten(modules, top):
    nets = Nets()
    cells = []

    def key(path, bit):
        return bit if bit[0] == "const" else (path,) + bit

    def walk(module, path):
        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                nets.join(key(path, target), key(path, source))
        for master, name, pins in module.instances:
            inner = f"{path}{name}."
            if master in modules:
                child = modules[master]
                for pin, bits in pins.items():
                    if pin not in child.directions:
                        raise NetlistError(f"{master} has no port {pin} (instance {path}{name})")
                    port_bits = child.bits(pin)
                    if bits and len(bits) != len(port_bits):
                        raise NetlistError(f"{path}{name}.{pin}: {len(bits)} bits on a {len(port_bits)}-bit port")
                    for outer, port_bit in zip(bits, port_bits):
                        nets.join(key(inner, port_bit), key(path, outer))
                walk(child, inner)
                continue
            kind = cell_kind(master)
            if kind:
                traced = {pin: key(path, bits[0]) for pin, bits in pins.items() if pin in TRACED_PINS[kind] and bits}
                cells.append((f"{path}{name}", master, kind, traced))

    walk(modules[top], "")
    return nets, cells


def trace_chains(nets, cells, top, ports):
    loads = {}
    for index, (_, _, kind, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                loads.setdefault(nets.find(net), []).append(index)
    outputs = {}
    for bit in top.bits("scan_out"):
        outputs.setdefault(nets.find(("",) + bit), []).append(bit)

    def next_stops(net):
        stops, stack, seen = [], [(nets.find(net), 0)], set()
        while stack:
            root, inverted = stack.pop()
            if root in seen:
                continue
            seen.add(root)
            for bit in outputs.get(root, []):
                stops.append(("port", bit, inverted))
            for index in loads.get(root, []):
                name, _, kind, pins = cells[index]
                if kind == "flop":
                    stops.append(("flop", index, inverted))
                elif "Y" in pins:
                    stack.append((nets.find(pins["Y"]), inverted ^ (kind == "inverter")))
        return stops

    chains = {}
    limit = sum(1 for cell in cells if cell[2] == "flop") + 1
    for port in ports:
        net, length, parity, problem = ("", "scan_in", port), 0, 0, None
        while problem is None:
            stops = next_stops(net)
            if not stops:
                problem = f"ends after {length} flops without a scan load"
                break
            if len(stops) > 1:
                problem = f"forks into {len(stops)} scan loads after {length} flops"
                break
            kind, target, inverted = stops[0]
            parity ^= inverted
            if kind == "port":
                if target != ("scan_out", port):
                    problem = f"reaches {target[0]}[{target[1]}] after {length} flops"
                break
            name, _, _, pins = cells[target]
            if "QN" not in pins:
                problem = f"{name} has no QN net"
                break
            length += 1
            parity ^= 1
            net = pins["QN"]
            if length > limit:
                problem = "loops"
        chains[port] = (length, parity, problem)
    return chains


def read_reports(arguments):
    expected = {}
    for argument in arguments:
        path, offset = re.fullmatch(r"(.*?)(?::(\d+))?", argument).groups()
        text = Path(path).read_text()
        found = re.findall(r"^chain\s+\d+\s+(\d+)\s+scan_in\[(\d+)\]\s*$", text, flags=re.M)
        if not found:
            raise NetlistError(f"{path}: no chain lines")
        for length, port in found:
            port = int(port) + int(offset or 0)
            if port in expected:
                raise NetlistError(f"two reports give the chain at scan_in[{port}]")
            expected[port] = int(length)
    return expected


def write_bench(path, top, ports, cycles, clocks, holds, patterns):
    width = len(top.bits("scan_in"))
    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", "",
             f"  reg clock = 1'b1;", f"  always #{PERIOD_NS / 2} clock = !clock;", "",
             f"  reg [{width - 1}:0] scan_in = 0;", f"  wire [{width - 1}:0] scan_out;", ""]
    connections = []
    for name in top.ports:
        direction = top.directions[name]
        size = len(top.bits(name))
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in clocks:
            connections.append(f".{name}(clock)")
        elif direction == "input":
            connections.append(f".{name}({size}'d{holds.get(name, 0)})")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", ""]
    for port in ports:
        bits = "".join(str(bit) for bit in reversed(patterns[port]))
        lines.append(f"  reg [{cycles - 1}:0] pattern{port} = {cycles}'b{bits};")
    lines += ["", "  integer cycle;", "", "  initial begin",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      @(negedge clock);",
              "      $display(\"OUT %0d %b\", cycle, scan_out);"]
    lines += [f"      scan_in[{port}] = pattern{port}[cycle];" for port in ports]
    lines += ["    end", "    $display(\"END\");", "    $finish;", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def model_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\S+?)\s*[(#;]", Path(path).read_text(), flags=re.M))
    return names


def write_clock_gates(path, masters, base):
    lines = []
    for master in sorted(masters):
        lines += [f"module {master} (input CLK, input ENA, input SE, output GCLK);",
                  f"  {base} gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
                  "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def judge(samples, port, length, parity, pattern):
    seen = [sample[port] for sample in samples]
    compared = [(cycle, pattern[cycle - length] ^ parity) for cycle in range(length, len(seen))]
    if all(seen[cycle] == str(value) for cycle, value in compared):
        return None
    for delay in range(0, len(seen) - 32):
        for inverted in (0, 1):
            if all(seen[cycle] == str(pattern[cycle - delay] ^ inverted) for cycle in range(delay, len(seen))):
                return f"pattern arrives after {delay} cycles{' inverted' if inverted != parity else ''}"
    unknown = sum(1 for cycle, _ in compared if seen[cycle] not in "01")
    return f"pattern never arrives ({unknown} of {len(compared)} compared bits unknown)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--report", action="append", required=True, help="stitch report, optionally FILE:PORT_OFFSET")
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--clock-gate-model", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # netlist and chains
    modules = {}
    for netlist in arguments.netlist:
        modules.update(Parser(tokenize(Path(netlist).read_text())).modules())
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in the netlists")
    top = modules[arguments.top]
    for port in ("scan_in", "scan_out"):
        if port not in top.directions:
            raise NetlistError(f"{top.name} has no port {port}")
    expected = read_reports(arguments.report)
    ports = [bit for _, bit in top.bits("scan_in")]
    missing = [port for port in ports if port not in expected]
    if missing:
        raise NetlistError(f"no stitch report gives the chains at scan_in {missing}")
    nets, cells = flatten(modules, top.name)
    chains = trace_chains(nets, cells, top, ports)

    # cell models
    models = [str(Path(path)) for path in arguments.models] + [arguments.clock_gate_model]
    known = model_names(models)
    used = set()
    for module in modules.values():
        used.update(master for master, _, _ in module.instances)
    gates = {master for master in used - known - set(modules) if CLOCK_GATE.match(master)}
    write_clock_gates(out / "clock_gates.v", gates, "ICGx1_ASAP7_75t_R")
    empty = set()
    for module in modules.values():
        for master, _, pins in module.instances:
            if master not in known | set(modules) | gates:
                if any(pins.values()):
                    raise NetlistError(f"no model for {master}")
                empty.add(master)
    (out / "empty_cells.v").write_text("".join(f"module {master};\nendmodule\n" for master in sorted(empty)))

    # shift
    longest = max(expected[port] for port in ports)
    cycles = longest + COMPARE_BITS
    patterns = {}
    for port in ports:
        source = random.Random(port * 7919 + 1)
        patterns[port] = [source.randrange(2) for _ in range(cycles)]
    holds = {}
    for hold in arguments.hold:
        name, _, value = hold.partition("=")
        holds[name] = int(value)
    write_bench(out / "scan_shift_tb.v", top, ports, cycles, set(arguments.clock), holds, patterns)
    sources = arguments.netlist + models + [str(out / "clock_gates.v"), str(out / "empty_cells.v"), str(out / "scan_shift_tb.v")]
    compile_log = out / "compile.log"
    with open(compile_log, "w") as log:
        status = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(out / "scan_shift.vvp")] + sources,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print("\n".join(compile_log.read_text().splitlines()[-20:]))
        raise NetlistError(f"iverilog failed, see {compile_log}")
    run = subprocess.run(["vvp", "-n", str(out / "scan_shift.vvp")], capture_output=True, text=True, timeout=arguments.timeout)
    (out / "run.log").write_text(run.stdout + run.stderr)
    samples = []
    for line in run.stdout.splitlines():
        if line.startswith("OUT "):
            _, cycle, bits = line.split()
            if int(cycle) != len(samples) or len(bits) != len(ports):
                raise NetlistError(f"unexpected simulation line: {line}")
            samples.append(bits[::-1])
    if run.returncode != 0 or "END" not in run.stdout.splitlines() or len(samples) != cycles:
        raise NetlistError(f"simulation ended early ({len(samples)} of {cycles} cycles), see {out / 'run.log'}")

    # verdict
    failed = 0
    print(f"{'chain':>6} {'report':>7} {'traced':>7} {'parity':>7}  result")
    for port in sorted(ports):
        length, parity, problem = chains[port]
        results = [problem, judge(samples, port, expected[port], parity, patterns[port])]
        if problem is None and length != expected[port]:
            results.append(f"traced length {length} differs from the report")
        result = "; ".join(text for text in results if text)
        failed += result != ""
        print(f"{port:>6} {expected[port]:>7} {length:>7} {parity:>7}  {result or 'pass'}")
    flops = sum(expected[port] for port in ports)
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"SCAN-SHIFT {verdict}: {len(ports) - failed} of {len(ports)} chains shift {flops} flops, "
          f"{COMPARE_BITS} or more bits compared per chain")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, subprocess.TimeoutExpired) as error:
        print(f"SCAN-SHIFT FAIL: {error}")
        sys.exit(1)
