#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys
from pathlib import Path

SHIFT_PERIOD_NS = 40.0           # scan_clk, 25 MHz
Q_DELAY_NS = 0.1
MARGIN_CYCLES = 100
MIN_COMPARED = 64                # bits after the delay that must agree for a match
SEED = 1

LEVELS = {
    "bank": {
        "module": "tsr_bank",
        "shift_clock": "clk_dsp",
        "resets": ["rst_dsp_n"],
    },
    "top": {
        "module": "tsr_top",
        "shift_clock": "scan_clk",
        "resets": ["rst_dsp_n", "rst_fe_n", "rst_rp_n", "hresetn"],
    },
}

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
LATCH = re.compile(r"sg13g2_dl\w+$")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)\w*$")


class NetlistError(Exception):
    pass


# NETLIST READER
# Enough of structural Verilog for the netlists that OpenROAD writes: ports,
# wires, assigns and instances connected by name.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: (direction, msb, lsb) or (direction, None, None)
        self.port_order = []
        self.widths = {}         # declared vector ranges of ports and wires
        self.instances = []      # (cell, name, {pin: [bits, msb first]})
        self.assigns = []        # ([lhs bits], [rhs bits])

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(token)
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            token = self.take()
            if token in ("input", "output", "inout"):
                self.declaration(module, token)
            elif token in ("wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(module, None)
            elif token == "assign":
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                self.take(";")
                module.assigns.append((lhs, rhs))
            else:
                self.instance(module, token)
        self.take("endmodule")
        return module

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, direction):
        if self.peek() in ("wire", "reg"):
            self.take()
        width = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if width is not None:
                module.widths[name] = width
            if direction is not None:
                module.ports[name] = (direction,) + (width if width else (None, None))
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def skip_group(self):
        self.take("#")
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            size, value = token.split("'")
            value = value.lstrip("sS")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            digits = value[1:].replace("_", "")
            width = int(size) if size else 32
            if re.search(r"[xXzZ?]", digits):
                return ["constx"] * width
            number = int(digits, base)
            return [f"const{(number >> index) & 1}" for index in range(width - 1, -1, -1)]
        if token[0].isdigit():
            return [f"const{(int(token) >> index) & 1}" for index in range(31, -1, -1)]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return module.bits(token)


def read_netlists(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(tokenize(Path(path).read_text())).modules())
    return modules


def model_directions(paths):
    """Pin directions of the kit's cells and macros, from their Verilog models."""
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(\[[^\]]*\])?\s*([^;]*);", match.group(2)):
                for name in declaration.group(3).split(","):
                    pins[name.strip()] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


# CHAIN TRACE
# Follows each chain from scan_in[k] through SCD pins, lockup latches, scan
# path buffers and, at the top, through the bank instances, so that the run
# can be sized and each measured length set beside the flop count.
class Level:
    def __init__(self, module, modules, directions):
        self.module = module
        self.modules = modules
        self.directions = directions
        self.parent = {}
        self.sinks = {}
        self.drivers = {}
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self.union(left, right)
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 and not self.is_bus_pin(cell, pin) else f"{pin}[{len(bits) - 1 - index}]"
                    net = self.find(bit)
                    if self.direction(cell, pin) == "output":
                        self.drivers[net] = (cell, name, pin_bit)
                    else:
                        self.sinks.setdefault(net, []).append((cell, name, pin_bit))
        self.pins = {(name, pin): bits for _, name, pins in module.instances for pin, bits in pins.items()}

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def is_bus_pin(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin, (None, None, None))[1] is not None
        return False

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin, ("input",))[0]
        pins = self.directions.get(cell)
        if pins is None:
            raise NetlistError(f"no model gives the pins of {cell}")
        return pins.get(pin, "input")

    def pin_net(self, instance, pin_bit):
        pin, _, index = pin_bit.partition("[")
        bits = self.pins[(instance, pin)]
        position = 0 if not index else len(bits) - 1 - int(index.rstrip("]"))
        return self.find(bits[position])

    def output_ports(self, net):
        found = []
        for name, (direction, msb, lsb) in self.module.ports.items():
            if direction != "output":
                continue
            for bit in self.module.bits(name):
                if self.find(bit) == net:
                    found.append(bit)
        return found

    def next_step(self, net):
        """The scan element that the net feeds, through buffers."""
        frontier = [net]
        seen = set()
        for _ in range(64):
            steps = []
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for cell, name, pin in self.sinks.get(current, []):
                    if SCAN_FLOP.match(cell) and pin == "SCD":
                        steps.append(("flop", name, self.pin_net(name, "Q")))
                    elif LATCH.match(cell) and pin == "D":
                        steps.append(("latch", name, self.pin_net(name, "Q")))
                    elif cell in self.modules and pin.startswith("scan_in"):
                        steps.append(("block", name, (cell, pin)))
                    elif PASS_THROUGH.match(cell) and pin == "A":
                        following.append(self.pin_net(name, "X"))
                for port in self.output_ports(current):
                    if port.startswith("scan_out"):
                        steps.append(("port", port, None))
            if len(steps) > 1:
                raise NetlistError(f"net {net} feeds more than one scan element: {[step[1] for step in steps]}")
            if steps:
                return steps[0]
            frontier = following
        return None

    def trace(self, start, levels):
        """Flops and latches from the start bit to an output scan port."""
        net = self.find(start)
        flops = 0
        latches = 0
        for _ in range(1_000_000):
            step = self.next_step(net)
            if step is None:
                raise NetlistError(f"chain from {start} stops at net {net}")
            kind, name, following = step
            if kind == "port":
                return flops, latches, name
            if kind == "flop":
                flops += 1
                net = following
            elif kind == "latch":
                latches += 1
                net = following
            else:
                cell, pin = following
                inner = levels.setdefault(cell, Level(self.modules[cell], self.modules, self.directions))
                inner_flops, inner_latches, end = inner.trace(pin, levels)
                flops += inner_flops
                latches += inner_latches
                net = self.pin_net(name, end)
        raise NetlistError(f"chain from {start} does not end")


def kit_models():
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog"
    return cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v", kit / "sg13g2_sram" / "verilog"


def write_cell_models(source, target):
    """Copy of the kit's cell models with a small delay on every flop and latch output.

    The kit's models have no delays, so a flop on a shallow branch of a clock
    tree would change before a flop on a deeper branch samples it, and the
    chain would lose bits. With the outputs delayed and the tree at zero
    delay, every flop samples before any output moves.
    """
    text = source.read_text()
    delayed = 0

    def delay_outputs(match):
        nonlocal delayed
        body = match.group(0)
        if not re.search(r"\bihp_(dff|latch)\w*\s*\(", body) or re.search(r"module sg13g2_s?lgcp", body):
            return body
        body, count = re.subn(r"\bbuf\s*\((Q_?N?),\s*(int_fwire_IQN?)\);", rf"buf #({Q_DELAY_NS}) (\1, \2);", body)
        if count == 0:
            raise NetlistError(f"no flop output found to delay in {body.split('(')[0]}")
        delayed += 1
        return body

    text = re.sub(r"\bmodule\s+\w+.*?\bendmodule", delay_outputs, text, flags=re.S)
    target.write_text(text)
    return delayed


def prepare(arguments):
    level = LEVELS[arguments.level]
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    cells, primitives, sram_dir = kit_models()

    netlists = [arguments.netlist] + ([arguments.bank_netlist] if arguments.bank_netlist else [])
    modules = read_netlists(netlists)
    if level["module"] not in modules:
        raise NetlistError(f"{arguments.netlist} has no module {level['module']}")
    top = modules[level["module"]]

    # MODELS
    used = {cell for module in modules.values() for cell, _, _ in module.instances} - set(modules)
    macros = sorted(cell for cell in used if cell.startswith("RM_IHPSG13"))
    macro_files = [sram_dir / f"{macro}.v" for macro in macros]
    if macros:
        core = "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" if any("_2P_" in macro for macro in macros) else \
            "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        macro_files.insert(0, sram_dir / core)
    for path in macro_files:
        if not path.exists():
            raise NetlistError(f"no model for a macro: {path}")
    directions = model_directions([cells] + macro_files)
    missing = sorted(cell for cell in used if cell not in directions)
    if missing:
        raise NetlistError(f"cells without a model: {', '.join(missing)}")
    delayed = write_cell_models(cells, work / "cells.v")

    # CHAINS
    direction, msb, lsb = top.ports.get("scan_in", (None, None, None))
    if direction != "input" or top.ports.get("scan_out", (None,))[0] != "output":
        raise NetlistError(f"{level['module']} has no scan_in and scan_out ports")
    chains = arguments.chains
    if msb is None or abs(msb - lsb) + 1 != chains:
        raise NetlistError(f"scan_in of {level['module']} is not {chains} bits wide")
    levels = {}
    traced = {}
    trace_lines = []
    top_level = Level(top, modules, directions)
    for chain in range(chains):
        try:
            flops, latches, end = top_level.trace(f"scan_in[{chain}]", levels)
        except NetlistError as error:
            trace_lines.append(f"{chain} untraced {error}")
            continue
        traced[chain] = flops
        trace_lines.append(f"{chain} {flops} {latches} {end}")
    def count_flops(module):
        return sum(1 if SCAN_FLOP.match(cell) else count_flops(modules[cell]) if cell in modules else 0
                   for cell, _, _ in module.instances)

    scan_flops = count_flops(top)
    longest = max(traced.values()) if traced else scan_flops
    cycles = longest + MARGIN_CYCLES
    (work / "trace.txt").write_text("\n".join(trace_lines) + "\n")

    # PATTERN
    generator = random.Random(SEED)
    pattern = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]
    with (work / "pattern.mem").open("w") as output:
        for cycle in range(cycles):
            output.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    # TESTBENCH
    # Every other input, the functional clocks included, is held at 0
    required = [level["shift_clock"], "scan_mode", "scan_en"] + level["resets"]
    absent = [name for name in required if top.ports.get(name, (None,))[0] != "input"]
    if absent:
        raise NetlistError(f"{level['module']} has no input {', '.join(absent)}")
    connections = []
    for name in top.port_order:
        direction = top.ports[name][0]
        if direction != "input":
            connections.append(f"    .{name}({'scan_out' if name == 'scan_out' else ''})")
            continue
        if name == level["shift_clock"]:
            value = "shift_clock"
        elif name == "scan_in":
            value = "scan_in"
        elif name in level["resets"] or name in ("scan_mode", "scan_en"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{name}({value})")
    testbench = f"""`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam real PERIOD = {SHIFT_PERIOD_NS};

  logic [CHAINS-1:0] pattern [0:CYCLES-1];
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic              shift_clock = 1'b0;
  integer            capture;

  {level['module']} dut (
{(',' + chr(10)).join(connections)}
  );

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // Inputs change a quarter period after the rising edge, ahead of the
  // falling-edge flops, and outputs are taken just before the next rising edge.
  initial begin
    $readmemb("{work / 'pattern.mem'}", pattern);
    capture = $fopen("{work / 'scan_out.txt'}", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge shift_clock);
      #(PERIOD / 4) scan_in = pattern[cycle];
      #(PERIOD * 3 / 4 - 1.0) $fdisplay(capture, "%b", scan_out);
    end
    $fclose(capture);
    $display("SHIFT END %0d cycles", CYCLES);
    $finish;
  end

endmodule
"""
    (work / "scan_shift_tb.sv").write_text(testbench)

    files = [work / "scan_shift_tb.sv", work / "cells.v", primitives] + macro_files + [Path(path) for path in netlists]
    (work / "files.f").write_text("\n".join(str(path) for path in files) + "\n")

    print(f"  {len(modules)} netlist modules, {scan_flops} scan flops, {len(macros)} macro types, "
          f"{delayed} flop and latch models delayed")
    for line in trace_lines:
        fields = line.split()
        if fields[1] == "untraced":
            print(f"  chain {fields[0]}: not traced ({' '.join(fields[2:])})")
        else:
            print(f"  chain {fields[0]}: {fields[1]} flops, {fields[2]} latches, ends at {fields[3]}")
    print(f"  shifting {cycles} cycles ({longest} + {MARGIN_CYCLES})")
    return 0


def first_match(sent, seen):
    for delay in range(0, len(seen) - MIN_COMPARED + 1):
        if all(seen[cycle] == sent[cycle - delay] for cycle in range(delay, len(seen))):
            return delay
    return None


def check(arguments):
    work = Path(arguments.work)
    patterns = [line.strip() for line in (work / "pattern.mem").read_text().splitlines() if line.strip()]
    capture = work / "scan_out.txt"
    if not capture.exists():
        print("  no scan_out capture: the simulation did not run")
        return 2
    outputs = [line.strip() for line in capture.read_text().splitlines() if line.strip()]
    if len(outputs) != len(patterns):
        print(f"  {len(outputs)} of {len(patterns)} cycles captured: the simulation did not reach its end")
        return 2
    chains = len(patterns[0])
    if any(len(line) != chains for line in outputs):
        print("  a capture line has the wrong width")
        return 2
    traced = {}
    for line in (work / "trace.txt").read_text().splitlines():
        fields = line.split()
        if fields and fields[1] != "untraced":
            traced[int(fields[0])] = int(fields[1])

    # Column k of a line is chain CHAINS-1-k
    sent = [[line[chains - 1 - chain] for line in patterns] for chain in range(chains)]
    seen = [[line[chains - 1 - chain] for line in outputs] for chain in range(chains)]
    inverse = str.maketrans("01", "10")
    failed = 0
    for chain in range(chains):
        flops = f"{traced[chain]} flops" if chain in traced else "not traced"
        delay = first_match(sent[chain], seen[chain])
        if delay is not None:
            print(f"  chain {chain}: length {delay} ({flops})")
            continue
        failed += 1
        known = [bit for bit in seen[chain][-MIN_COMPARED:] if bit in "01"]
        if len(known) < MIN_COMPARED:
            cause = "unknown output"
        elif len(set(known)) == 1:
            cause = f"stuck at {known[0]}"
        elif first_match([bit.translate(inverse) for bit in sent[chain]], seen[chain]) is not None:
            cause = "inverted"
        else:
            others = [other for other in range(chains) if other != chain
                      and first_match(sent[other], seen[chain]) is not None]
            cause = f"carries the pattern of chain {others[0]}" if others else "never matches"
        print(f"  chain {chain}: FAIL, {cause} ({flops})")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift testbench for a gate-level netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("level", choices=sorted(LEVELS))
    setup.add_argument("netlist")
    setup.add_argument("chains", type=int)
    setup.add_argument("bank_netlist", nargs="?")
    setup.add_argument("--work", required=True)
    judge = commands.add_parser("check")
    judge.add_argument("--work", required=True)
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else check(arguments)
    except (NetlistError, OSError, ValueError) as error:
        print(f"  {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
