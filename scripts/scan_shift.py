#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : traces and shift-simulates every scan chain of a level
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH_TEMPLATE = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
MACRO_MODELS = sorted(glob.glob(os.path.join(ROOT, "rtl", "macros", "*.v")))

# Kit cell models. dff.v redefines flops that the kit's own sequential file
# already holds, so it stays out.
CELL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms", "asap7", "verilog", "stdcell")
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "empty.v"]

# ============================================================================
# Level settings
# ============================================================================

LEVELS = {
    "kbd_engine": {"chains": 8,  "clocks": ["clk"]},
    "kbd_top":    {"chains": 40, "clocks": ["clk", "hclk"]},
}
SUB_LEVEL = "kbd_engine"


# Blocks that each chain must pass, and the clock of its flops. Top chain
# 8r + c runs through chain c of engine 2r, then of engine 2r + 1.
def planned_chain(level, index):
    if level == "kbd_top" and index < 32:
        row, chain = divmod(index, 8)
        return [(f"u_eng_{2 * row}", chain), (f"u_eng_{2 * row + 1}", chain)], "clk"
    if level == "kbd_top" and index == 39:
        return [], "hclk"
    return [], "clk"


SCAN_FLOP = re.compile(r"^SDF[HL]")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")

# First stages of kbd_sync and kbd_reset_sync
SYNC_FIRST_STAGE = re.compile(r"(^|[.\\])(stage1|sync_stage\[0\])(\[|\$|$)")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>\S)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"}


def tokens_of(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("comment", "directive"):
            continue
        yield match.group(kind)


def constant_bits(token):
    if "'" not in token:
        return [str((int(token) >> bit) & 1) for bit in reversed(range(32))]
    size, rest = token.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if set(digits) & set("xz?"):
        return ["x"] * width
    value = int(digits, base)
    return [str((value >> bit) & 1) for bit in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        bits = []
        for port in self.ports:
            if direction is None or self.directions.get(port) == direction:
                bits.extend(self.bits_of(port))
        return bits


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, tokens):
        self.tokens = list(tokens)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError("netlist ends early")
        if expected is not None and token != expected:
            raise CheckError(f"netlist: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def range_(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return bits
        token = self.take()
        if token[0].isdigit() or token[0] == "'":
            return [f"const{bit}" for bit in constant_bits(token)]
        if self.peek() == "[":
            msb, lsb = self.range_()
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits_of(token)

    def declaration(self, module, keyword):
        width = None
        while self.peek() in ("signed", "wire", "logic", "reg"):
            self.take()
        if self.peek() == "[":
            width = self.range_()
        while True:
            name = self.take()
            if width is not None:
                module.ranges[name] = width
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
                if name not in module.ports:
                    module.ports.append(name)
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise CheckError(f"netlist: bad declaration near '{name}' in {module.name}")

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            module.assigns.append((left, right))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise CheckError(f"netlist: bad assign in {module.name}")

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth == 0:
                    break
        name = self.take()
        instance = Instance(cell, name)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = instance

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in DECLARATIONS:
                    continue
                if token == "[":
                    self.position -= 1
                    self.range_()
                    continue
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DECLARATIONS:
                self.declaration(module, token)
            elif token == "assign":
                self.assign(module)
            elif token in ("specify", "initial", "always", "parameter", "localparam"):
                raise CheckError(f"{module.name} is not a structural netlist ({token})")
            else:
                self.instance(module, token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    with open(path) as handle:
        return Parser(tokens_of(handle.read())).modules()


# Pin directions of the kit cells and SRAM models
def read_cell_directions(paths):
    header = re.compile(r"^\s*module\s+(\w+)\s*[(;]", re.M)
    port = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing cell model {path}")
        with open(path) as handle:
            text = handle.read()
        for block in re.split(r"\bendmodule\b", text):
            match = header.search(block)
            if not match:
                continue
            pins = {}
            for direction, names in port.findall(block, match.end()):
                names = re.sub(r"\[[^\]]*\]", " ", names)
                for name in re.split(r"[\s,]+", names):
                    if name and name not in ("wire", "reg", "logic", "signed"):
                        pins[name] = direction
            directions[match.group(1)] = pins
    return directions


# ============================================================================
# Connectivity
# ============================================================================

# Bit-level nets of one module, with the two sides of each assign merged
class Graph:
    def __init__(self, module, cell_directions, sub_modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.union(target, source)

        self.loads = {}
        self.outputs = {}
        self.drivers = {}
        for instance in module.instances.values():
            pins = self.pin_directions(instance.cell, cell_directions, sub_modules)
            for pin, bits in instance.pins.items():
                for offset, net in enumerate(bits):
                    pin_bit = self.pin_bit(instance.cell, pin, offset, len(bits), sub_modules)
                    key = self.find(net)
                    if pins.get(pin) == "output":
                        self.outputs[(instance.name, pin_bit)] = key
                        self.drivers[key] = (instance, pin_bit)
                    else:
                        self.loads.setdefault(key, []).append((instance, pin_bit))

        self.out_ports = {}
        for bit in module.port_bits("output"):
            if bit.startswith("scan_out["):
                self.out_ports.setdefault(self.find(bit), []).append(bit)
        self.in_ports = {self.find(bit): bit for bit in module.port_bits("input")}

    @staticmethod
    def pin_directions(cell, cell_directions, sub_modules):
        if cell in sub_modules:
            return sub_modules[cell].directions
        model = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if model not in cell_directions:
            raise CheckError(f"no model for cell {cell}")
        return cell_directions[model]

    @staticmethod
    def pin_bit(cell, pin, offset, width, sub_modules):
        if cell in sub_modules and pin in sub_modules[cell].ranges:
            return sub_modules[cell].bits_of(pin)[offset]
        return f"{pin}[{width - 1 - offset}]" if width > 1 else pin

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("const"):
                first, second = second, first
            self.parent[first] = second

    # Clock port behind a clock pin, through buffers, inverters and gates
    def clock_of(self, net):
        net = self.find(net)
        for _ in range(10000):
            if net in self.in_ports:
                return self.in_ports[net]
            if net not in self.drivers:
                return None
            instance, _ = self.drivers[net]
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                net = self.find(instance.pins["A"][0])
            elif instance.cell.startswith("ICG"):
                net = self.find(instance.pins["CLK"][0])
            else:
                return None
        return None


# ============================================================================
# Chain tracing
# ============================================================================

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.blocks = []
        self.clocks = set()
        self.inversions = 0


# Scan inputs reached from a net through buffers and inverters only
def scan_sinks(graph, net, sub_chains):
    sinks = []
    seen = set()
    pending = [(graph.find(net), 0)]
    while pending:
        net, parity = pending.pop()
        if net in seen or net.startswith("const"):
            continue
        seen.add(net)
        for port in graph.out_ports.get(net, []):
            sinks.append(("port", port, None, parity))
        for instance, pin in graph.loads.get(net, []):
            cell = instance.cell
            if SCAN_FLOP.match(cell) and pin == "SI":
                sinks.append(("flop", instance, pin, parity))
            elif cell in sub_chains and pin.startswith("scan_in["):
                sinks.append(("block", instance, pin, parity))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                output = graph.outputs.get((instance.name, "Y"))
                if output is not None:
                    flip = 1 if INVERTER.match(cell) else 0
                    pending.append((output, parity ^ flip))
    return sinks


def trace_level(module, graph, chain_count, sub_chains):
    chains = []
    on_chain = {}
    for index in range(chain_count):
        chain = Chain(index)
        net = f"scan_in[{index}]"
        if net not in module.port_bits("input"):
            raise CheckError(f"{module.name} has no port scan_in[{index}]")
        while True:
            sinks = scan_sinks(graph, net, sub_chains)
            place = chain.flops[-1] if chain.flops else f"scan_in[{index}]"
            if not sinks:
                raise CheckError(f"chain {index}: broken after {place} "
                                 f"({len(chain.flops)} flops traced)")
            if len(sinks) > 1:
                names = ", ".join(sink[1] if sink[0] == "port" else sink[1].name for sink in sinks[:4])
                raise CheckError(f"chain {index}: {place} reaches {len(sinks)} scan inputs ({names})")
            kind, target, pin, parity = sinks[0]
            chain.inversions += parity

            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise CheckError(f"chain {index}: ends on {target}")
                break

            if kind == "flop":
                if target.name in on_chain:
                    raise CheckError(f"chain {index}: {target.name} already sits on chain "
                                     f"{on_chain[target.name]}")
                on_chain[target.name] = index
                chain.flops.append(target.name)
                chain.clocks.add(graph.clock_of(target.pins["CLK"][0]))
                net = graph.outputs.get((target.name, "QN"))
                if net is not None:
                    chain.inversions += 1
                else:
                    net = graph.outputs.get((target.name, "Q"))
                if net is None:
                    raise CheckError(f"chain {index}: {target.name} drives nothing")
                continue

            # A hardened block, whose own chains are already traced
            block_chain = sub_chains[target.cell][int(pin[8:-1])]
            segment = f"{target.name}.{pin}"
            if segment in on_chain:
                raise CheckError(f"chain {index}: {segment} already sits on chain {on_chain[segment]}")
            on_chain[segment] = index
            chain.blocks.append((plain(target.name), block_chain.index))
            chain.flops.extend(f"{target.name}.{name}" for name in block_chain.flops)
            chain.inversions += block_chain.inversions
            chain.clocks.add(graph.clock_of(target.pins["clk"][0]))
            net = graph.outputs.get((target.name, f"scan_out[{block_chain.index}]"))
            if net is None:
                raise CheckError(f"chain {index}: {target.name} scan_out[{block_chain.index}] is open")
        chains.append(chain)

    scan_flops = [name for name, instance in module.instances.items() if SCAN_FLOP.match(instance.cell)]
    stray = [name for name in scan_flops if name not in on_chain]
    if stray:
        raise CheckError(f"{len(stray)} scan flops on no chain, first {stray[0]}")
    for chain in chains:
        if not chain.flops:
            raise CheckError(f"chain {chain.index} holds no flop")
        if SYNC_FIRST_STAGE.search(chain.flops[-1]):
            raise CheckError(f"chain {chain.index} ends on synchronizer first stage {plain(chain.flops[-1])}")
        blocks, clock = planned_chain(module.name, chain.index)
        if chain.blocks != blocks:
            raise CheckError(f"chain {chain.index} passes blocks {chain.blocks}, planned {blocks}")
        if chain.clocks != {clock}:
            found = ", ".join(sorted(str(name) for name in chain.clocks))
            raise CheckError(f"chain {chain.index} is clocked by {found}, planned {clock}")
    return chains


# ============================================================================
# Bench files
# ============================================================================

def write_chain_header(path, chains):
    lengths = ", ".join(str(len(chain.flops)) for chain in chains)
    inverts = ", ".join(str(chain.inversions % 2) for chain in chains)
    with open(path, "w") as handle:
        handle.write(f"localparam int CHAINS     = {len(chains)};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(len(chain.flops) for chain in chains)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")


# Shift settings: scan_en and test_mode high, resets inactive, every clock
# port on the bench clock, other inputs low.
def write_dut_instance(path, module, clocks):
    lines = []
    for port in module.ports:
        direction = module.directions.get(port)
        if direction == "output":
            value = "scan_out" if port == "scan_out" else ""
        elif port in clocks:
            value = "clock"
        elif port == "scan_in":
            value = "scan_in"
        elif port in ("scan_en", "test_mode", "rst_n", "hresetn"):
            value = "1'b1"
        else:
            value = "'0"
        lines.append(f"    .{port} ({value})")
    with open(path, "w") as handle:
        handle.write(f"  {module.name} dut (\n")
        handle.write(",\n".join(lines))
        handle.write("\n  );\n")


# The kit models hold the RVT cells only. Each LVT or SLVT cell of the
# netlist gets a module of its own name around the RVT model, which has the
# same function.
def write_vt_cells(path, cells_used, cell_directions):
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for cell in sorted(cells_used):
            if not VT_SUFFIX.search(cell):
                continue
            model = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
            pins = cell_directions[model]
            handle.write(f"\nmodule {cell} ({', '.join(pins)});\n")
            for pin, direction in pins.items():
                handle.write(f"  {direction} {pin};\n")
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            handle.write(f"  {model} base ({connections});\nendmodule\n")


# ============================================================================
# Simulation
# ============================================================================

SIMULATOR = os.path.join(ROOT, "tools", "run_xcheck.sh")


def simulate(work, files, log_path):
    list_path = os.path.join(work, "files.f")
    with open(list_path, "w") as handle:
        handle.write("\n".join(files) + "\n")
    with open(log_path, "w") as log:
        run = subprocess.run([SIMULATOR, list_path, "scan_shift_tb", work],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(run.stdout)
    verdict = [line for line in run.stdout.splitlines() if line.startswith("SCAN ")]
    mismatches = [line for line in run.stdout.splitlines()
                  if line.startswith("chain ") and not line.endswith(" 0 mismatches")]
    if run.returncode != 0 or not verdict or not verdict[-1].startswith("SCAN PASS"):
        detail = verdict[-1] if verdict else f"simulator exit {run.returncode}"
        raise CheckError(f"{detail}; {'; '.join(mismatches[:3])} (log {log_path})")
    return verdict[-1]


# ============================================================================
# Check of one level
# ============================================================================

def load_design(level, netlist, block_netlist):
    modules = read_netlist(netlist)
    if level not in modules:
        raise CheckError(f"{netlist} holds no module {level}")
    netlists = [netlist]
    blocks = {}
    if level != SUB_LEVEL:
        if SUB_LEVEL not in modules:
            modules.update(read_netlist(block_netlist))
            netlists.append(block_netlist)
        if SUB_LEVEL not in modules:
            raise CheckError(f"{block_netlist} holds no module {SUB_LEVEL}")
        blocks[SUB_LEVEL] = modules[SUB_LEVEL]
    return modules, netlists, blocks


def trace_design(level, modules, blocks, cell_directions):
    sub_chains = {}
    for name, block in blocks.items():
        graph = Graph(block, cell_directions, {})
        sub_chains[name] = trace_level(block, graph, LEVELS[name]["chains"], {})
    module = modules[level]
    graph = Graph(module, cell_directions, blocks)
    return trace_level(module, graph, LEVELS[level]["chains"], sub_chains)


def run_check(level, netlist, block_netlist, work, cell_directions, quiet=False):
    start = time.time()
    os.makedirs(work, exist_ok=True)
    modules, netlists, blocks = load_design(level, netlist, block_netlist)
    chains = trace_design(level, modules, blocks, cell_directions)
    traced = time.time() - start

    with open(os.path.join(work, "chains.txt"), "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain.index} length {len(chain.flops)} "
                         f"inversions {chain.inversions} clock {min(chain.clocks)}\n")
            for name in chain.flops:
                handle.write(f"  {plain(name)}\n")

    used = set()
    for module in list(modules.values()):
        used.update(instance.cell for instance in module.instances.values())
    write_chain_header(os.path.join(work, "scan_shift_chains.svh"), chains)
    write_dut_instance(os.path.join(work, "scan_shift_dut.svh"), modules[level], LEVELS[level]["clocks"])
    write_vt_cells(os.path.join(work, "scan_vt_cells.v"), used, cell_directions)

    files = [os.path.join(CELL_DIR, name) for name in CELL_FILES] + MACRO_MODELS
    files += [os.path.join(work, "scan_vt_cells.v")] + netlists + [BENCH_TEMPLATE]
    verdict = simulate(work, files, os.path.join(work, "sim.log"))

    if not quiet:
        print(f"{level}: {netlist}")
        print(f"  {'chain':>5} {'length':>7} {'clock':>5} {'inverting':>9}  last flop")
        for chain in chains:
            invert = "yes" if chain.inversions % 2 else "no"
            print(f"  {chain.index:5d} {len(chain.flops):7d} {min(chain.clocks):>5} {invert:>9}  "
                  f"{plain(chain.flops[-1])}")
        print(f"  trace {traced:.1f} s, total {time.time() - start:.1f} s, {verdict}")
    return chains


# ============================================================================
# Self-test
# ============================================================================

# Copy of a netlist with one pin of one instance reconnected
def break_copy(netlist, destination, instance_name, pin, value):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"(?<=\s)" + re.escape(instance_name) + r"\s*\(", text)
    if not match:
        raise CheckError(f"self-test: {instance_name} not found in {netlist}")
    end = text.index(";", match.end())
    body, count = re.subn(r"\." + pin + r"\s*\([^)]*\)", f".{pin}({value})", text[match.end():end])
    if count != 1:
        raise CheckError(f"self-test: {instance_name} has no pin {pin}")
    with open(destination, "w") as handle:
        handle.write(text[:match.end()] + body + text[end:])


def expect_failure(label, action, wanted):
    try:
        action()
    except CheckError as error:
        if wanted in str(error):
            print(f"  {label}: failed as expected: {error}")
            return True
        print(f"  {label}: failed for another reason: {error}")
        return False
    print(f"  {label}: passed, but a failure was expected")
    return False


# Two copies of the level's own netlist, each with one flop in the middle of
# the longest chain of its own flops: one with SI cut, which the trace must
# find, and one with SE held low, which only the shift simulation can find.
def self_test(level, netlist, block_netlist, work, cell_directions):
    modules, _, blocks = load_design(level, netlist, block_netlist)
    chains = trace_design(level, modules, blocks, cell_directions)
    own = [chain for chain in chains if any(name in modules[level].instances for name in chain.flops)]
    if not own:
        raise CheckError("self-test: no chain holds a flop of the level itself")
    chain = max(own, key=lambda chain: len(chain.flops))
    flops = [name for name in chain.flops if name in modules[level].instances]
    victim = flops[len(flops) // 2]
    print(f"self-test on chain {chain.index}, flop {plain(victim)}")

    results = []
    cut = os.path.join(work, "cut_si")
    os.makedirs(cut, exist_ok=True)
    cut_netlist = os.path.join(cut, os.path.basename(netlist))
    break_copy(netlist, cut_netlist, victim, "SI", "")
    results.append(expect_failure(
        "SI cut", lambda: run_check(level, cut_netlist, block_netlist, cut, cell_directions, True),
        f"chain {chain.index}: broken"))

    held = os.path.join(work, "se_low")
    os.makedirs(held, exist_ok=True)
    held_netlist = os.path.join(held, os.path.basename(netlist))
    break_copy(netlist, held_netlist, victim, "SE", "1'b0")
    results.append(expect_failure(
        "SE low", lambda: run_check(level, held_netlist, block_netlist, held, cell_directions, True),
        "SCAN FAIL: 1 of"))
    return all(results)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--stage", default="final")
    parser.add_argument("--netlist", help="default build/LEVEL/STAGE.v")
    parser.add_argument("--block-netlist", help="engine netlist for the top, default build/kbd_engine/STAGE.v")
    parser.add_argument("--work", help="default build/LEVEL/scan_shift")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    netlist = os.path.abspath(args.netlist or os.path.join("build", args.level, f"{args.stage}.v"))
    block_netlist = os.path.abspath(args.block_netlist or os.path.join("build", SUB_LEVEL, f"{args.stage}.v"))
    work = os.path.abspath(args.work or os.path.join("build", args.level, "scan_shift"))
    start = time.time()
    try:
        cell_directions = read_cell_directions(
            [os.path.join(CELL_DIR, name) for name in CELL_FILES] + MACRO_MODELS)
        for path in [BENCH_TEMPLATE, SIMULATOR]:
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        if not MACRO_MODELS:
            raise CheckError("missing SRAM models in rtl/macros")
        if args.selftest:
            if not self_test(args.level, netlist, block_netlist, os.path.join(work, "selftest"), cell_directions):
                raise CheckError("self-test: a broken chain was not caught")
            print(f"PASS scan_shift self-test {args.level}: {time.time() - start:.0f} s")
            return
        chains = run_check(args.level, netlist, block_netlist, work, cell_directions)
    except CheckError as error:
        sys.exit(f"FAIL scan_shift {args.level}: {error}")
    lengths = sorted(len(chain.flops) for chain in chains)
    print(f"PASS scan_shift {args.level}: {len(chains)} chains of {lengths[0]} to {lengths[-1]} flops, "
          f"{time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
