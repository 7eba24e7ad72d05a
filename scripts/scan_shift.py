#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

# chain k of the top runs through chain k of banks 0 to 3, in this order, as
# the RTL joins them, and then through the top's own flops of its domain
LEVELS = {
    "filter_bank": {
        "domains": {0: "clk_ring", 1: "clk_ring", 2: "clk_ring", 3: "clk_ring"},
        "partitions": {},
    },
    "skua_rs": {
        "domains": {0: "clk_ring", 1: "clk_ring", 2: "clk_ring", 3: "clk_ring", 4: "clk_agent", 5: "clk_reg"},
        "partitions": {k: ["u_bank0", "u_bank1", "u_bank2", "u_bank3"] for k in range(4)},
    },
}
PARTITION_MASTER = "filter_bank"
MACRO_MODELS = ["models/fakeram_256x128.v", "models/fakeregfile_64x64.v"]
CELL_MODEL_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "empty.v",
]
BENCH = "tests/scan/scan_shift_tb.sv"
SHIFT_MARGIN = 256
SIMULATION_TIMEOUT = 3600

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TOKEN = re.compile(r"\\(\S+)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S)")


class CheckError(Exception):
    pass


# netlist reading

def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for escaped, constant, word, number, mark in TOKEN.findall(text):
        if escaped:
            yield ("id", escaped)
        elif constant:
            yield ("const", constant)
        elif word:
            yield ("id", word)
        elif number:
            yield ("num", number)
        else:
            yield ("mark", mark)


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.widths = {}
        self.instances = {}
        self.assigns = []


class Parser:
    def __init__(self, text):
        self.tokens = list(tokenize(text))
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None)
        return self.tokens[self.position]

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            raise CheckError("netlist: unexpected end of file")
        if value is not None and token[1] != value:
            raise CheckError(f"netlist: expected '{value}', read '{token[1]}' at token {self.position}")
        self.position += 1
        return token[1]

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind != "id":
            raise CheckError(f"netlist: unexpected '{value}' in a connection")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.widths:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def modules(self):
        modules = {}
        while self.peek()[0] is not None:
            self.take("module")
            module = Module(self.take())
            self.take("(")
            while self.peek()[1] != ")":
                self.take()
            self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                self.statement(module)
            self.take("endmodule")
            modules[module.name] = module
        return modules

    def statement(self, module):
        word = self.take()
        if word in ("input", "output", "inout", "wire"):
            width = self.range()
            names = [self.take()]
            while self.peek()[1] == ",":
                self.take(",")
                names.append(self.take())
            self.take(";")
            for name in names:
                if width:
                    module.widths[name] = width
                if word != "wire":
                    module.ports[name] = word
                    module.order.append(name)
            return
        if word == "assign":
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                raise CheckError(f"netlist: assign of {len(right)} bits to {len(left)}")
            module.assigns += list(zip(left, right))
            return
        cell = word
        if self.peek()[1] == "#":
            raise CheckError(f"netlist: parameterized instance of {cell}")
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise CheckError(f"netlist: instance {name} twice")
        module.instances[name] = (cell, connections)


def read_pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not directions:
        raise CheckError("no pin directions read from the LEF files")
    return directions


class Netlist:
    def __init__(self, module, directions):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.driver = {}
        self.input_ports = {}
        self.output_ports = {}
        for name, direction in module.ports.items():
            bits = self.bits(name)
            for bit in bits:
                net = self.net(bit)
                if direction == "input":
                    self.input_ports[net] = bit
                else:
                    self.output_ports.setdefault(net, []).append(bit)
        for name, (cell, connections) in module.instances.items():
            for pin, bit in connections.items():
                net = self.net(bit)
                direction = directions.get((cell, pin))
                if direction is None:
                    raise CheckError(f"netlist: no direction for pin {cell}/{pin} (instance {name})")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise CheckError(f"netlist: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def bits(self, name):
        if name in self.module.widths:
            msb, lsb = self.module.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, left, right):
        left = self.net(left)
        right = self.net(right)
        if left != right:
            self.alias[left] = right

    def cell(self, instance):
        return self.module.instances[instance][0]

    def pin_net(self, instance, pin):
        bit = self.module.instances[instance][1].get(pin)
        return None if bit is None else self.net(bit)


# chain tracing

class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []
        self.length = 0
        self.inversions = 0
        self.domains = set()
        self.synchronizers = 0
        self.errors = []


def sync_first_stages(rtl_files):
    names = set()
    defined = False
    pattern = re.compile(r"\bsync_2ff\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(")
    for path in rtl_files:
        text = Path(path).read_text()
        defined = defined or re.search(r"^\s*module\s+sync_2ff\b", text, re.M) is not None
        names.update(pattern.findall(text))
    if not defined:
        raise CheckError("the RTL list holds no module sync_2ff")
    return names


class Tracer:
    def __init__(self, netlist, partitions, sync_names):
        self.netlist = netlist
        self.partitions = partitions
        self.sync_names = sync_names
        self.roots = {}

    def successors(self, net, inversions, depth, seen):
        found = []
        if depth > 64:
            raise CheckError(f"scan path through more than 64 buffers at net {net}")
        for instance, pin in self.netlist.loads.get(net, []):
            cell = self.netlist.cell(instance)
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, None, inversions))
            elif cell in self.partitions and pin.startswith("scan_in["):
                found.append(("partition", instance, pin, inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                if instance in seen:
                    continue
                seen.add(instance)
                output = self.netlist.pin_net(instance, "Y")
                if output is not None:
                    step = 1 if INVERTER.match(cell) else 0
                    found += self.successors(output, inversions + step, depth + 1, seen)
        for port in self.netlist.output_ports.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, None, inversions))
        return found

    def root(self, net, depth=0):
        if net is None:
            return (None, "an open pin")
        if net in self.roots:
            return self.roots[net]
        if depth > 64:
            raise CheckError(f"clock path deeper than 64 cells at net {net}")
        result = (None, f"net {net}")
        if net in self.netlist.input_ports:
            result = (self.netlist.input_ports[net], None)
        elif net.startswith("1'b"):
            result = (None, f"constant {net[3:]}")
        elif net not in self.netlist.driver:
            result = (None, f"net {net} has no driver")
        else:
            instance, pin = self.netlist.driver[net]
            cell = self.netlist.cell(instance)
            if BUFFER.match(cell) or INVERTER.match(cell):
                result = self.root(self.netlist.pin_net(instance, "A"), depth + 1)
            elif CLOCK_GATE.match(cell):
                enable, problem = self.root(self.netlist.pin_net(instance, "SE"), depth + 1)
                if enable != "scan_en":
                    result = (None, f"clock gate {instance} has its test enable from {enable or problem}, not scan_en")
                else:
                    result = self.root(self.netlist.pin_net(instance, "CLK"), depth + 1)
            else:
                result = (None, f"net {net} is driven by {cell} {instance}")
        self.roots[net] = result
        return result

    def check_flop(self, chain, instance):
        clock, problem = self.root(self.netlist.pin_net(instance, "CLK"))
        if clock is None:
            chain.errors.append(f"flop {instance}: clock not traced to a port ({problem})")
        else:
            chain.domains.add(clock)
        enable, problem = self.root(self.netlist.pin_net(instance, "SE"))
        if enable != "scan_en":
            chain.errors.append(f"flop {instance}: SE comes from {enable or problem}, not scan_en")

    def trace(self, index, partition_chains):
        chain = Chain(index)
        start = self.netlist.net(f"scan_in[{index}]")
        if start not in self.netlist.input_ports:
            chain.errors.append(f"no input port scan_in[{index}]")
            return chain
        net = start
        last = f"scan_in[{index}]"
        visited = set()
        while True:
            hops = self.successors(net, 0, 0, set())
            if not hops:
                chain.errors.append(f"broken after {last}: net {net} reaches no scan input and no scan_out port")
                return chain
            if len(hops) > 1:
                names = ", ".join(f"{hop[1]}{'/' + hop[2] if hop[2] else ''}" for hop in hops[:4])
                chain.errors.append(f"forks after {last}: net {net} reaches {len(hops)} scan inputs ({names})")
                return chain
            kind, target, pin, inversions = hops[0]
            chain.inversions += inversions
            if target in visited:
                chain.errors.append(f"loops back to {target}")
                return chain
            visited.add(target)
            if kind == "port":
                if target != f"scan_out[{index}]":
                    chain.errors.append(f"ends at {target}, not scan_out[{index}]")
                return chain
            if kind == "flop":
                chain.elements.append(("flop", target))
                chain.length += 1
                self.check_flop(chain, target)
                connections = self.netlist.module.instances[target][1]
                output = "QN" if "QN" in connections else "Q"
                if output == "QN":
                    chain.inversions += 1
                net = self.netlist.pin_net(target, output)
                last = target
                if net is None:
                    chain.errors.append(f"broken after {target}: its output is open")
                    return chain
                continue
            sub_index = int(pin[len("scan_in["):-1])
            sub = partition_chains[self.netlist.cell(target)].get(sub_index)
            if sub is None:
                chain.errors.append(f"enters {target} at {pin}, which has no traced chain")
                return chain
            if sub_index != index:
                chain.errors.append(f"enters {target} at {pin}, not at scan_in[{index}]")
            if sub.errors:
                chain.errors.append(f"passes {target} chain {sub_index}, which fails its own check")
            chain.elements.append(("partition", target, sub_index, sub.length))
            chain.length += sub.length
            chain.inversions += sub.inversions
            for port in sorted(sub.domains):
                clock, problem = self.root(self.netlist.pin_net(target, port))
                if clock is None:
                    chain.errors.append(f"{target}/{port}: not traced to a port ({problem})")
                else:
                    chain.domains.add(clock)
            enable, problem = self.root(self.netlist.pin_net(target, "scan_en"))
            if enable != "scan_en":
                chain.errors.append(f"{target}/scan_en comes from {enable or problem}, not scan_en")
            net = self.netlist.pin_net(target, f"scan_out[{sub_index}]")
            last = f"{target}/scan_out[{sub_index}]"
            if net is None:
                chain.errors.append(f"broken after {last}: pin is open")
                return chain

    def check_synchronizers(self, chain):
        flops = [element[1] if element[0] == "flop" else None for element in chain.elements]
        for position, name in enumerate(flops):
            if name is None:
                continue
            match = re.match(r"^(.*\.)?(\w+)\.stage1(\[\d+\])?(\$.*)?$", name)
            if not match or match.group(2) not in self.sync_names:
                continue
            chain.synchronizers += 1
            partner = re.sub(r"\.stage1((\[\d+\])?(\$.*)?)$", r".stage2\1", name)
            following = flops[position + 1] if position + 1 < len(flops) else None
            if following is None:
                after = "the chain's end" if position + 1 == len(flops) else "a partition"
                chain.errors.append(f"synchronizer first stage {name} is followed by {after}")
            elif following.split("$")[0] != partner.split("$")[0]:
                chain.errors.append(f"synchronizer first stage {name} is followed by {following}, not its own second stage")


def check_chains(tracer, spec, partition_chains, scan_flops):
    chains = {}
    for index in sorted(spec["domains"]):
        chain = tracer.trace(index, partition_chains)
        tracer.check_synchronizers(chain)
        expected = spec["domains"][index]
        if len(chain.domains) > 1:
            chain.errors.append(f"mixes clock domains {', '.join(sorted(chain.domains))}")
        elif chain.domains and chain.domains != {expected}:
            chain.errors.append(f"is clocked by {chain.domains.pop()}, not {expected}")
        elif not chain.domains and not chain.errors:
            chain.errors.append("holds no flop")
        wanted = spec["partitions"].get(index, [])
        passed = [element[1] for element in chain.elements if element[0] == "partition"]
        if not chain.errors and passed != wanted:
            chain.errors.append(f"passes partitions {passed or 'none'}, not {wanted}")
        kinds = [element[0] for element in chain.elements]
        if "partition" in kinds and "flop" in kinds[:kinds.index("partition")]:
            chain.errors.append("has own flops ahead of a partition")
        chains[index] = chain
    on_chains = {element[1] for chain in chains.values() for element in chain.elements if element[0] == "flop"}
    missing = sorted(set(scan_flops) - on_chains)
    return chains, missing


# netlists from the layout

def write_netlist(openroad, lefs, def_path, out_path):
    out_path.parent.mkdir(parents=True, exist_ok=True)
    script = out_path.with_suffix(".tcl")
    lines = [f"read_lef {{{lef}}}" for lef in lefs]
    lines += [f"read_def {{{def_path}}}", f"write_verilog {{{out_path}}}"]
    script.write_text("\n".join(lines) + "\n")
    log = out_path.with_suffix(".log")
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(openroad) + ["-exit", "-no_splash", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1200).returncode
    if status != 0 or not out_path.exists():
        raise CheckError(f"netlist from {def_path} not written (see {log})")


def set_pin(text, instance, pin, connection):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", instance):
        name = re.escape(instance) + r"\s"
    else:
        name = re.escape("\\" + instance + " ")
    match = re.search(r"\s" + name + r"\s*\((.*?)\);", text, re.S)
    if not match:
        raise CheckError(f"fault: instance {instance} not found in the netlist text")
    body = match.group(1)
    old = re.findall(r"\." + pin + r"\(([^()]*)\)", body)
    if len(old) != 1:
        raise CheckError(f"fault: pin {pin} of {instance} not found")
    changed = re.sub(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({connection})", body)
    return text[:match.start(1)] + changed + text[match.end(1):], old[0]


def swap_inputs(text, first, second):
    text, first_input = set_pin(text, first, "SI", "1'b0")
    text, second_input = set_pin(text, second, "SI", first_input)
    text, _ = set_pin(text, first, "SI", second_input)
    return text


def inject_faults(args, text, tracer, spec, partition_chains, say):
    def own_flops(index):
        chain = tracer.trace(index, partition_chains)
        return [element[1] if element[0] == "flop" else None for element in chain.elements]

    if args.cut_link:
        index, position = (int(part) for part in args.cut_link.split(":"))
        flops = own_flops(index)
        if not 1 <= position <= len(flops) or flops[position - 1] is None:
            raise CheckError(f"fault: chain {index} has no own flop at {position}")
        text, _ = set_pin(text, flops[position - 1], "SI", "1'b0")
        say(f"fault: SI of {flops[position - 1]} (chain {index}, position {position}) tied low")
    if args.open_gate:
        gates = sorted(name for name, (cell, _) in tracer.netlist.module.instances.items() if CLOCK_GATE.match(cell))
        if not gates:
            raise CheckError("fault: no clock gate in the netlist")
        text, _ = set_pin(text, gates[0], "SE", "1'b0")
        say(f"fault: test enable of clock gate {gates[0]} tied low")
    if args.break_synchronizer:
        found = None
        for index in sorted(spec["domains"]):
            flops = own_flops(index)
            for position, name in enumerate(flops[:-2]):
                if name and re.search(r"\.stage1(\[\d+\])?(\$.*)?$", name) and flops[position + 2]:
                    found = (flops[position + 1], flops[position + 2])
                    break
            if found:
                break
        if not found:
            raise CheckError("fault: no synchronizer first stage with two own flops behind it")
        text = swap_inputs(text, *found)
        say(f"fault: scan inputs of {found[0]} and {found[1]} swapped")
    if args.mix_domains:
        pairs = [(a, b) for a in spec["domains"] for b in spec["domains"]
                 if a < b and spec["domains"][a] != spec["domains"][b]]
        if not pairs:
            raise CheckError(f"fault: {args.level} has a single clock domain")
        first, second = pairs[-1]
        victims = []
        for index in (first, second):
            flops = [name for name in own_flops(index) if name]
            if not flops:
                raise CheckError(f"fault: chain {index} has no own flop")
            victims.append(flops[len(flops) // 2])
        text = swap_inputs(text, *victims)
        say(f"fault: scan inputs of {victims[0]} (chain {first}) and {victims[1]} (chain {second}) swapped")
    return text


def load(path, directions, top):
    modules = Parser(Path(path).read_text()).modules()
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")
    return Netlist(modules[top], directions)


# simulation

def wrapper(module, chains):
    lines = ["module scan_shift_dut (", "  input  logic clk,", "  input  logic scan_en,",
             f"  input  logic [{chains - 1}:0] scan_in,", f"  output logic [{chains - 1}:0] scan_out", ");", "",
             f"  {module.name} u_dut ("]
    connections = []
    for name in module.order:
        direction = module.ports[name]
        if name in ("scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction != "input":
            connections.append(f"    .{name}()")
        elif name.startswith("clk"):
            connections.append(f"    .{name}(clk)")
        elif name.startswith("rst"):
            connections.append(f"    .{name}(1'b1)")
        else:
            connections.append(f"    .{name}('0)")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    return "\n".join(lines)


def retarget_cells(text):
    # the platform's models exist for the RVT names only; the function of a
    # cell does not depend on its threshold voltage
    return re.sub(r"(_ASAP7_75t)_(L|SL|SRAM)\b", r"\1_R", text)


def simulate(simulator, work, top_text, partition_texts, module, chains, shifts, platform):
    work.mkdir(parents=True, exist_ok=True)
    (work / "netlist.v").write_text(retarget_cells(top_text))
    files = [str(work / "netlist.v")]
    for name, text in partition_texts.items():
        path = work / f"{name}.v"
        path.write_text(retarget_cells(text))
        files.append(str(path))
    (work / "scan_shift_dut.sv").write_text(wrapper(module, chains))
    models = Path(platform) / "verilog" / "stdcell"
    for name in CELL_MODEL_FILES:
        if not (models / name).exists():
            raise CheckError(f"cell model {models / name} missing")
    files += [str(models / name) for name in CELL_MODEL_FILES]
    files += MACRO_MODELS + [str(work / "scan_shift_dut.sv"), BENCH]
    arguments = [f"+define+SCAN_CHAINS={chains}", f"+define+SCAN_SHIFTS={shifts}"] + files
    (work / "files.f").write_text("\n".join(arguments) + "\n")
    command = shlex.split(simulator) + ["-f", str(work / "files.f"), "--top", "scan_shift_tb"]
    (work / "command.txt").write_text(shlex.join(command) + "\n")
    log = work / "simulation.log"
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SIMULATION_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation did not end within {SIMULATION_TIMEOUT} s (see {log})")
    seconds = time.time() - start
    sent, seen, done = {}, {}, False
    for line in log.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 5 and words[0] == "SCAN" and words[1] == "chain":
            (sent if words[3] == "in" else seen)[int(words[2])] = words[4]
        elif words[:2] == ["SCAN", "done"]:
            done = True
    if status != 0 or not done:
        raise CheckError(f"simulation failed with status {status} (see {log})")
    return sent, seen, seconds


def measured_length(sent, seen):
    flipped = sent.translate(str.maketrans("01", "10"))
    for delay in range(1, len(seen) - 63):
        window = seen[delay - 1:]
        for polarity, pattern in ((0, sent), (1, flipped)):
            if window == pattern[:len(window)]:
                return delay, polarity
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation of a placed level.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_path", help="placed DEF of the level")
    parser.add_argument("--netlist", help="netlist of the level, instead of one written from --def")
    parser.add_argument("--partition-def", action="append", default=[], metavar="DEF",
                        help="placed DEF of the filter_bank partition (top level)")
    parser.add_argument("--partition-netlist", action="append", default=[], metavar="V")
    parser.add_argument("--lef-list", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--tech", required=True, help="tech.tcl that names the platform")
    parser.add_argument("--rtl-list", required=True, help="design JSON whose files hold the sync_2ff instances")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cut-link", metavar="CHAIN:POSITION",
                        help="tie the SI of the flop at POSITION (from 1) of CHAIN low before checking")
    parser.add_argument("--open-gate", action="store_true",
                        help="tie the test enable of the first clock gate low before checking")
    parser.add_argument("--break-synchronizer", action="store_true",
                        help="swap the scan inputs of a synchronizer's second stage and the flop behind it")
    parser.add_argument("--mix-domains", action="store_true",
                        help="swap the scan inputs of two flops on chains of different clocks")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = []

    def say(line=""):
        print(line)
        report.append(line)

    try:
        simulator = os.environ.get("CHECK_SIMULATOR_NETLIST", "").strip()
        if not simulator:
            raise CheckError("CHECK_SIMULATOR_NETLIST is not set (tools/checks.mk sets it)")
        openroad = os.environ.get("OPENROAD", "openroad")
        lefs = [line.strip() for line in Path(args.lef_list).read_text().splitlines() if line.strip()] + args.lef
        for lef in lefs:
            if not Path(lef).exists():
                raise CheckError(f"LEF {lef} missing")
        directions = read_pin_directions(lefs)
        platform = re.search(r"^set tech_platform (\S+)", Path(args.tech).read_text(), re.M)
        if not platform:
            raise CheckError(f"{args.tech}: no tech_platform")
        rtl = json.loads(Path(args.rtl_list).read_text())["files"]
        sync_names = sync_first_stages(rtl)
        spec = LEVELS[args.level]
        started = time.time()

        partition_texts = {}
        partition_chains = {}
        partition_sources = args.partition_netlist or args.partition_def
        if spec["partitions"]:
            if len(partition_sources) != 1:
                raise CheckError(f"{args.level} needs the {PARTITION_MASTER} netlist or DEF")
            source = Path(partition_sources[0])
            if not source.exists():
                raise CheckError(f"{source} missing")
            if args.partition_netlist:
                path = source
            else:
                path = work / f"{PARTITION_MASTER}.place.v"
                write_netlist(openroad, lefs, source, path)
            partition_texts[PARTITION_MASTER] = Path(path).read_text()
            sub = load(path, directions, PARTITION_MASTER)
            sub_tracer = Tracer(sub, {}, sync_names)
            sub_chains, sub_missing = check_chains(sub_tracer, LEVELS[PARTITION_MASTER], {},
                                                   [name for name, (cell, _) in sub.module.instances.items()
                                                    if SCAN_FLOP.match(cell)])
            if sub_missing:
                raise CheckError(f"{PARTITION_MASTER}: {len(sub_missing)} scan flops on no chain")
            partition_chains[PARTITION_MASTER] = sub_chains

        if args.netlist:
            netlist_path = Path(args.netlist)
        else:
            if not args.def_path or not Path(args.def_path).exists():
                raise CheckError(f"placed DEF {args.def_path} missing")
            netlist_path = work / f"{args.level}.place.v"
            write_netlist(openroad, lefs, args.def_path, netlist_path)
        text = netlist_path.read_text()
        netlist = load(netlist_path, directions, args.level)
        scan_flops = [name for name, (cell, _) in netlist.module.instances.items() if SCAN_FLOP.match(cell)]
        tracer = Tracer(netlist, set(partition_chains), sync_names)

        if args.cut_link or args.open_gate or args.break_synchronizer or args.mix_domains:
            text = inject_faults(args, text, tracer, spec, partition_chains, say)
            netlist_path = work / f"{args.level}.fault.v"
            netlist_path.write_text(text)
            netlist = load(netlist_path, directions, args.level)
            tracer = Tracer(netlist, set(partition_chains), sync_names)

        chains, missing = check_chains(tracer, spec, partition_chains, scan_flops)
        traced = time.time() - started
        failures = []
        for chain in chains.values():
            failures += [f"chain {chain.index} {error}" for error in chain.errors[:10]]
            if len(chain.errors) > 10:
                failures.append(f"chain {chain.index}: {len(chain.errors) - 10} more errors")
        if missing:
            failures.append(f"{len(missing)} scan flops are on no chain, e.g. {', '.join(missing[:3])}")

        shifts = max([chain.length for chain in chains.values()] + [1]) + SHIFT_MARGIN
        sent, seen, seconds = simulate(simulator, work / "simulation", text, partition_texts,
                                       netlist.module, len(spec["domains"]), shifts, platform.group(1))

        say(f"scan shift check of {args.level} ({netlist_path})")
        say()
        say(f"{'chain':>5}  {'domain':<18} {'flops':>6}  {'inversions':>10}  {'polarity':<8}  {'simulated':>9}  result")
        for index, chain in chains.items():
            polarity = "inverted" if chain.inversions % 2 else "true"
            simulated = "-"
            state = "fail" if chain.errors else "pass"
            if index in seen:
                length, flipped = measured_length(sent[index], seen[index])
                if length is None:
                    simulated = "none"
                    failures.append(f"chain {index}: scan_out never repeats scan_in in {len(seen[index])} shifts")
                    state = "fail"
                else:
                    simulated = str(length)
                    if length != chain.length or flipped != chain.inversions % 2:
                        failures.append(f"chain {index}: scan_out repeats scan_in after {length} shifts "
                                        f"{'inverted' if flipped else 'true'}, the trace gives {chain.length} "
                                        f"{polarity}")
                        state = "fail"
                if any(value in "01" for value in seen[index][:max(chain.length - 1, 0)]):
                    failures.append(f"chain {index}: scan_out known before the chain was filled")
                    state = "fail"
            domains = ",".join(sorted(chain.domains)) or "-"
            say(f"{index:>5}  {domains:<18} {chain.length:>6}  {chain.inversions:>10}  {polarity:<8}  "
                f"{simulated:>9}  {state}")
        for name, sub_chains in partition_chains.items():
            for index, sub in sub_chains.items():
                say(f"{'':>5}  {name} chain {index}: {sub.length} flops, {sub.inversions} inversions, "
                    f"{'fail' if sub.errors else 'pass'}")
                failures += [f"{name} chain {index} {error}" for error in sub.errors[:10]]
        say()
        say(f"scan flops {len(scan_flops)}, on chains "
            f"{sum(1 for chain in chains.values() for element in chain.elements if element[0] == 'flop')}; "
            f"trace {traced:.1f} s, simulation {seconds:.1f} s")
        say(f"synchronizer first stages on the chains: {sum(chain.synchronizers for chain in chains.values())}")
        for failure in failures:
            say(f"FAIL {failure}")
        say(f"scan shift {args.level}: {'FAIL' if failures else 'PASS'}")
        (work / "scan_shift.rpt").write_text("\n".join(report) + "\n")
        return 1 if failures else 0
    except CheckError as error:
        say(f"FAIL {error}")
        say(f"scan shift {args.level}: FAIL")
        (work / "scan_shift.rpt").write_text("\n".join(report) + "\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
