#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
from collections import deque
from pathlib import Path

MODELS = ["models/cells/ICGx2_ASAP7_75t_L.v", "models/fakeram_256x128.v", "models/fakeregfile_64x64.v"]
SYNCHRONIZER = "reset_sync"
CLOCK_GATE_PREFIX = "ICG"
# the shortest reset is four cycles of the slowest clock it reaches, so a flop
# counts as cleared when its value is fixed within four edges of the assertion
CLEAR_EDGES = 4

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
         "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$sr", "$ff"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos"}
IGNORED = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover"}


class Failure(Exception):
    pass


def read_design(path):
    design = json.loads(Path(path).read_text())
    resets = [design["reset"]] + design.get("more_resets", [])
    ports = [reset["port"] for reset in resets if reset.get("port")]
    if not ports:
        raise Failure(f"{path} names no reset")
    return design["top"], design["files"], ports


def run_yosys(top, files, work):
    for path in files + MODELS:
        if not Path(path).exists():
            raise Failure(f"{path} missing")
    netlist = work / "netlist.json"
    script = "\n".join([
        "read_verilog -lib " + " ".join(MODELS),
        "read_slang --ignore-assertions --keep-hierarchy --top " + top + " " + " ".join(files),
        "hierarchy -top " + top,
        "proc",
        "memory -nomap",
        "memory_map",
        f"setattr -mod -set keep_hierarchy 1 {SYNCHRONIZER} {SYNCHRONIZER}$*",
        "flatten",
        f"write_json {netlist}",
    ]) + "\n"
    (work / "read.ys").write_text(script)
    yosys = os.environ.get("YOSYS", "yosys")
    with open(work / "read.log", "w") as log:
        status = subprocess.run([yosys, "-q", "-s", str(work / "read.ys")], stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not netlist.exists():
        raise Failure(f"the RTL could not be read (status {status}, see {work / 'read.log'})")
    return json.loads(netlist.read_text())


def module_name(cell_type):
    return cell_type.split("$", 1)[0] if not cell_type.startswith("$") else cell_type


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    if isinstance(value, int):
        return value
    return int(value, 2) if value and set(value) <= {"0", "1"} else default


class Netlist:
    def __init__(self, data, top):
        if top not in data["modules"]:
            raise Failure(f"no module {top} in the netlist")
        self.modules = data["modules"]
        self.module = self.modules[top]
        self.cells = self.module["cells"]
        self.ports = self.module["ports"]
        self.names = {}
        for name, net in self.module["netnames"].items():
            public = not net.get("hide_name", 0)
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                rank = (0 if public else 1, len(label))
                if bit not in self.names or rank < self.names[bit][0]:
                    self.names[bit] = (rank, label)
        self.readers = {}
        self.driver = {}
        for name, cell in self.cells.items():
            directions = self.directions(cell)
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.readers.setdefault(bit, []).append((name, pin, index))

    def directions(self, cell):
        if "port_directions" in cell:
            return cell["port_directions"]
        definition = self.modules.get(cell["type"])
        if definition:
            return {port: value["direction"] for port, value in definition["ports"].items()}
        return {}

    def name(self, bit):
        return self.names[bit][1] if bit in self.names else f"net {bit}"

    def kind(self, cell):
        cell_type = cell["type"]
        if cell_type in FLOPS:
            return "flop"
        if cell_type.startswith("$mem"):
            return "memory"
        if cell_type in IGNORED:
            return "ignored"
        if module_name(cell_type) == SYNCHRONIZER:
            return "synchronizer"
        if cell_type.startswith("$"):
            return "logic"
        if cell_type.startswith(CLOCK_GATE_PREFIX):
            return "clock_gate"
        return "macro"


# three-valued evaluation; 'x' stands for unknown
def to_int(bits):
    value = 0
    for index, bit in enumerate(bits):
        if bit == "1":
            value |= 1 << index
    return value


def from_int(value, width):
    return ["1" if (value >> index) & 1 else "0" for index in range(width)]


def extend(bits, width, signed):
    if len(bits) >= width:
        return bits[:width]
    fill = bits[-1] if signed and bits else "0"
    return bits + [fill] * (width - len(bits))


def merge(first, second):
    return [a if a == b else "x" for a, b in zip(first, second)]


def reduce_or(bits):
    if "1" in bits:
        return "1"
    return "0" if all(bit == "0" for bit in bits) else "x"


def logic_and(a, b):
    if a == "0" or b == "0":
        return "0"
    return "1" if a == "1" and b == "1" else "x"


def logic_or(a, b):
    if a == "1" or b == "1":
        return "1"
    return "0" if a == "0" and b == "0" else "x"


def invert(bit):
    return {"0": "1", "1": "0"}.get(bit, "x")


def bitwise(cell_type, a, b):
    if cell_type == "$and":
        return logic_and(a, b)
    if cell_type == "$or":
        return logic_or(a, b)
    if "x" in (a, b):
        return "x"
    result = "1" if a != b else "0"
    return result if cell_type == "$xor" else invert(result)


def evaluate(cell, inputs):
    cell_type = cell["type"]
    width = parameter(cell, "Y_WIDTH", parameter(cell, "WIDTH", 1))
    signed = parameter(cell, "A_SIGNED") and parameter(cell, "B_SIGNED", parameter(cell, "A_SIGNED"))
    a = inputs.get("A", [])
    b = inputs.get("B", [])
    if cell_type in ("$not", "$pos", "$neg"):
        a = extend(a, width, parameter(cell, "A_SIGNED"))
        if cell_type == "$not":
            return {"Y": [invert(bit) for bit in a]}
        if cell_type == "$pos":
            return {"Y": a}
        return {"Y": from_int(-to_int(a), width) if "x" not in a else ["x"] * width}
    if cell_type in BITWISE:
        a = extend(a, width, signed)
        b = extend(b, width, signed)
        return {"Y": [bitwise(cell_type, x, y) for x, y in zip(a, b)]}
    if cell_type == "$mux":
        select = inputs["S"][0]
        if select == "0":
            return {"Y": a}
        if select == "1":
            return {"Y": b}
        return {"Y": merge(a, b)}
    if cell_type == "$pmux":
        select = inputs["S"]
        cases = [b[index * width:(index + 1) * width] for index in range(len(select))]
        if all(bit == "0" for bit in select):
            return {"Y": a}
        choices = [cases[index] for index, bit in enumerate(select) if bit != "0"]
        if "x" in select:
            choices.append(a)
        elif len(choices) > 1:
            return {"Y": ["x"] * width}
        result = choices[0]
        for choice in choices[1:]:
            result = merge(result, choice)
        return {"Y": result}
    if cell_type == "$bmux":
        select = inputs["S"]
        if "x" in select:
            return {"Y": ["x"] * width}
        index = to_int(select)
        return {"Y": a[index * width:(index + 1) * width]}
    if cell_type == "$demux":
        select = inputs["S"]
        a_width = parameter(cell, "WIDTH", len(a))
        slices = 1 << len(select)
        if "x" in select:
            return {"Y": ["0" if bit == "0" else "x" for bit in a] * slices}
        index = to_int(select)
        return {"Y": sum((a if slice_index == index else ["0"] * a_width for slice_index in range(slices)), [])}
    if cell_type in ("$reduce_or", "$reduce_bool"):
        return {"Y": extend([reduce_or(a)], width, False)}
    if cell_type == "$logic_not":
        return {"Y": extend([invert(reduce_or(a))], width, False)}
    if cell_type == "$reduce_and":
        result = "0" if "0" in a else ("1" if all(bit == "1" for bit in a) else "x")
        return {"Y": extend([result], width, False)}
    if cell_type in ("$reduce_xor", "$reduce_xnor"):
        if "x" in a:
            return {"Y": ["x"] * width}
        result = "1" if a.count("1") % 2 else "0"
        return {"Y": extend([result if cell_type == "$reduce_xor" else invert(result)], width, False)}
    if cell_type == "$logic_and":
        return {"Y": extend([logic_and(reduce_or(a), reduce_or(b))], width, False)}
    if cell_type == "$logic_or":
        return {"Y": extend([logic_or(reduce_or(a), reduce_or(b))], width, False)}
    if cell_type in ("$eq", "$ne", "$eqx", "$nex"):
        size = max(len(a), len(b))
        a = extend(a, size, signed)
        b = extend(b, size, signed)
        if any(x != y and "x" not in (x, y) for x, y in zip(a, b)):
            equal = "0"
        elif "x" in a or "x" in b:
            equal = "x"
        else:
            equal = "1"
        return {"Y": extend([equal if cell_type in ("$eq", "$eqx") else invert(equal)], width, False)}
    if cell_type in ("$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx"):
        if "x" in b:
            return {"Y": ["x"] * width}
        amount = to_int(b)
        if cell_type == "$shiftx" or cell_type == "$shift":
            if parameter(cell, "B_SIGNED") and b and b[-1] == "1":
                amount -= 1 << len(b)
            padded = a + (["x"] if cell_type == "$shiftx" else ["0"]) * (width + abs(amount))
            if amount < 0:
                padded = ["0"] * -amount + a
                amount = 0
            return {"Y": (padded[amount:] + ["0"] * width)[:width]}
        if cell_type in ("$shl", "$sshl"):
            a = extend(a, width, parameter(cell, "A_SIGNED"))
            return {"Y": (["0"] * amount + a)[:width]}
        fill = a[-1] if cell_type == "$sshr" and parameter(cell, "A_SIGNED") and a else "0"
        a = extend(a, max(width, len(a)), parameter(cell, "A_SIGNED"))
        return {"Y": (a[amount:] + [fill] * (amount + width))[:width]}
    if cell_type in ("$add", "$sub", "$mul", "$div", "$mod", "$lt", "$le", "$gt", "$ge"):
        if "x" in a or "x" in b:
            return {"Y": ["x"] * width}
        size = max(len(a), len(b), width)
        x = to_int(extend(a, size, signed))
        y = to_int(extend(b, size, signed))
        if signed:
            x = x - (1 << size) if x >> (size - 1) else x
            y = y - (1 << size) if y >> (size - 1) else y
        if cell_type == "$add":
            result = x + y
        elif cell_type == "$sub":
            result = x - y
        elif cell_type == "$mul":
            result = x * y
        elif cell_type in ("$div", "$mod"):
            if y == 0:
                return {"Y": ["x"] * width}
            result = int(x / y) if cell_type == "$div" else x - y * int(x / y)
        else:
            result = int({"$lt": x < y, "$le": x <= y, "$gt": x > y, "$ge": x >= y}[cell_type])
        return {"Y": from_int(result & ((1 << width) - 1), width)}
    raise Failure(f"cell {cell_type} cannot be evaluated")


def next_state(cell, value):
    # value of Q after an edge, from the flop's inputs
    cell_type = cell["type"]
    d = value("D")
    q = value("Q")

    def enabled(next_value):
        if "EN" not in cell["connections"]:
            return next_value
        polarity = "1" if parameter(cell, "EN_POLARITY", 1) else "0"
        enable = value("EN")[0]
        if enable == "x":
            return merge(next_value, q)
        return next_value if enable == polarity else q

    def forced(pin, polarity_name, reset_value, otherwise):
        polarity = "1" if parameter(cell, polarity_name, 1) else "0"
        active = value(pin)[0]
        constant = from_int(parameter(cell, reset_value), len(q))
        if active == polarity:
            return constant
        if active == "x":
            return merge(constant, otherwise)
        return otherwise

    if cell_type in ("$dff", "$dffe"):
        return enabled(d)
    if cell_type in ("$sdff", "$sdffe"):
        return forced("SRST", "SRST_POLARITY", "SRST_VALUE", enabled(d))
    if cell_type == "$sdffce":
        return enabled(forced("SRST", "SRST_POLARITY", "SRST_VALUE", d))
    if cell_type in ("$adff", "$adffe"):
        return forced("ARST", "ARST_POLARITY", "ARST_VALUE", enabled(d))
    if cell_type in ("$aldff", "$aldffe"):
        polarity = "1" if parameter(cell, "ALOAD_POLARITY", 1) else "0"
        active = value("ALOAD")[0]
        if active == polarity:
            return value("AD")
        loaded = enabled(d)
        return merge(value("AD"), loaded) if active == "x" else loaded
    return ["x"] * len(q)


class Checker:
    def __init__(self, netlist, reset_ports):
        self.netlist = netlist
        self.reset_ports = reset_ports
        self.synchronizers = {}
        self.find_synchronizers()

    def port_bits(self, name):
        if name not in self.netlist.ports:
            raise Failure(f"reset {name} is not a port of the top")
        return self.netlist.ports[name]["bits"]

    def source_ports(self, bit):
        # top-level inputs in the fan-in of a synchronizer's reset input
        inputs = {}
        for name, port in self.netlist.ports.items():
            if port["direction"] == "input":
                for index, port_bit in enumerate(port["bits"]):
                    inputs[port_bit] = name
        found = set()
        seen = set()
        queue = deque([bit])
        while queue:
            current = queue.popleft()
            if current in seen or not isinstance(current, int):
                continue
            seen.add(current)
            if current in inputs:
                found.add(inputs[current])
                continue
            if current not in self.netlist.driver:
                continue
            cell_name, _, _ = self.netlist.driver[current]
            cell = self.netlist.cells[cell_name]
            if self.netlist.kind(cell) != "logic":
                continue
            directions = self.netlist.directions(cell)
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "input":
                    queue.extend(bits)
        return found

    # outputs of a synchronizer that follow its reset input without a clock edge
    def asynchronous_outputs(self, cell_type):
        definition = self.netlist.modules.get(cell_type)
        if definition is None or "async_rst_n" not in definition["ports"]:
            raise Failure(f"synchronizer {cell_type} has no async_rst_n input")
        reached = set(definition["ports"]["async_rst_n"]["bits"])
        cells = definition["cells"].values()
        changed = True
        while changed:
            changed = False
            for cell in cells:
                connections = cell["connections"]
                inputs = [bit for pin, bits in connections.items()
                          if cell.get("port_directions", {}).get(pin) == "input" for bit in bits]
                if cell["type"] in FLOPS:
                    asynchronous = [bit for pin in ("ARST", "ALOAD", "AD", "SET", "CLR") for bit in connections.get(pin, [])]
                    outputs = connections.get("Q", []) if reached & set(asynchronous) else []
                elif cell["type"].startswith("$"):
                    outputs = connections.get("Y", []) if reached & set(inputs) else []
                else:
                    outputs = []
                for bit in outputs:
                    if isinstance(bit, int) and bit not in reached:
                        reached.add(bit)
                        changed = True
        return [name for name, port in definition["ports"].items()
                if port["direction"] == "output" and reached & set(port["bits"])]

    def find_synchronizers(self):
        self.clocked = {port: [] for port in self.reset_ports}
        for port in self.reset_ports:
            self.port_bits(port)
            self.synchronizers[port] = []
        for name, cell in self.netlist.cells.items():
            if self.netlist.kind(cell) != "synchronizer":
                continue
            connections = cell["connections"]
            if "async_rst_n" not in connections:
                raise Failure(f"synchronizer {name} has no async_rst_n input")
            sources = self.source_ports(connections["async_rst_n"][0]) & set(self.reset_ports)
            if not sources:
                raise Failure(f"synchronizer {name} is reached by none of the resets {', '.join(self.reset_ports)}")
            asynchronous = self.asynchronous_outputs(cell["type"])
            directions = self.netlist.directions(cell)
            for pin, bits in connections.items():
                if directions.get(pin) != "output":
                    continue
                for port in sources:
                    if pin in asynchronous:
                        self.synchronizers[port].append((f"{name}.{pin}", bits[0]))
                    else:
                        self.clocked[port].append((f"{name}.{pin}", bits[0]))
        for port in self.reset_ports:
            if not self.synchronizers[port] and not self.clocked[port]:
                raise Failure(f"no {SYNCHRONIZER} takes reset {port}")

    # values with one reset asserted and the others released, edge after edge
    def asserted_values(self, port):
        netlist = self.netlist
        values = {}
        fixed = {}
        for other in self.reset_ports:
            for _, bit in self.synchronizers[other] + self.clocked[other]:
                if other == port:
                    fixed[bit] = "0"
                else:
                    fixed.setdefault(bit, "1")
        logic = [name for name, cell in netlist.cells.items() if netlist.kind(cell) == "logic"]
        flops = [name for name, cell in netlist.cells.items() if netlist.kind(cell) == "flop"]

        def bit_value(bit):
            if isinstance(bit, str):
                return bit if bit in ("0", "1") else "x"
            if bit in fixed:
                return fixed[bit]
            return values.get(bit, "x")

        def pin_values(cell):
            return {pin: [bit_value(bit) for bit in bits] for pin, bits in cell["connections"].items()}

        def settle(queue):
            queued = set(queue)
            queue = deque(queue)
            while queue:
                name = queue.popleft()
                queued.discard(name)
                cell = netlist.cells[name]
                outputs = evaluate(cell, pin_values(cell))
                for pin, result in outputs.items():
                    for bit, new in zip(cell["connections"][pin], result):
                        if not isinstance(bit, int) or bit in fixed or values.get(bit, "x") == new:
                            continue
                        values[bit] = new
                        for reader, _, _ in netlist.readers.get(bit, []):
                            if reader not in queued and netlist.kind(netlist.cells[reader]) == "logic":
                                queued.add(reader)
                                queue.append(reader)

        settle(logic)
        for _ in range(CLEAR_EDGES):
            changed = []
            updates = []
            for name in flops:
                cell = netlist.cells[name]
                current = pin_values(cell)
                result = next_state(cell, lambda pin: current.get(pin, ["x"]))
                for bit, new in zip(cell["connections"]["Q"], result):
                    if isinstance(bit, int) and bit not in fixed and values.get(bit, "x") == "x" and new != "x":
                        updates.append((bit, new))
            for bit, new in updates:
                values[bit] = new
                for reader, _, _ in netlist.readers.get(bit, []):
                    if netlist.kind(netlist.cells[reader]) == "logic":
                        changed.append(reader)
            if not updates:
                break
            settle(changed)
        return bit_value

    # bit-level reach of a reset net through logic, with one path kept per bit
    def reach(self, start_bits):
        netlist = self.netlist
        previous = {bit: None for bit in start_bits}
        queue = deque(start_bits)
        endpoints = []
        while queue:
            bit = queue.popleft()
            for name, pin, index in netlist.readers.get(bit, []):
                cell = netlist.cells[name]
                kind = netlist.kind(cell)
                if kind == "logic":
                    for out in self.cell_outputs(cell, pin, index):
                        if isinstance(out, int) and out not in previous:
                            previous[out] = bit
                            queue.append(out)
                elif kind in ("flop", "memory", "clock_gate", "macro"):
                    endpoints.append((name, pin, index, bit))
        return endpoints, previous

    def cell_outputs(self, cell, pin, index):
        cell_type = cell["type"]
        directions = self.netlist.directions(cell)
        outputs = [name for name, direction in directions.items() if direction == "output"]
        y = cell["connections"].get("Y", [])
        if cell_type in BITWISE or (cell_type == "$mux" and pin in ("A", "B")):
            return [y[index]] if index < len(y) else []
        if cell_type == "$pmux" and pin in ("A", "B"):
            width = len(y)
            return [y[index % width]]
        bits = []
        for name in outputs:
            bits.extend(cell["connections"][name])
        return bits

    # named nets only, from the endpoint back to the synchronizer output
    def path(self, previous, bit):
        names = []
        while bit is not None:
            label = self.netlist.name(bit)
            if not label.startswith("$") and (not names or names[-1] != label):
                names.append(label)
            bit = previous[bit]
        return " <- ".join(names)

    def gated_loads(self, gate_name):
        netlist = self.netlist
        gated = netlist.cells[gate_name]["connections"].get("GCLK", [])
        loads = []
        for bit in gated:
            for name, pin, _ in netlist.readers.get(bit, []):
                if netlist.kind(netlist.cells[name]) in ("flop", "macro", "memory", "clock_gate"):
                    loads.append(name)
        return loads

    def check(self, port):
        netlist = self.netlist
        start = [bit for _, bit in self.synchronizers[port]]
        endpoints, previous = self.reach(start)
        value = self.asserted_values(port)
        found = {}

        def flop_cleared(name, bits=None):
            q = netlist.cells[name]["connections"]["Q"]
            chosen = q if bits is None else [q[index] for index in bits if index < len(q)]
            return all(value(bit) != "x" for bit in chosen)

        def flop_label(name, bits=None):
            q = netlist.cells[name]["connections"]["Q"]
            chosen = q if bits is None else [q[index] for index in bits if index < len(q)]
            labels = sorted({netlist.name(bit).split("[")[0] for bit in chosen if isinstance(bit, int)})
            return ", ".join(labels) if labels else name

        for name, pin, index, bit in endpoints:
            cell = netlist.cells[name]
            kind = netlist.kind(cell)
            if kind == "flop":
                bits = [index] if pin in ("D", "AD") else None
                if flop_cleared(name, bits):
                    continue
                key = (flop_label(name, bits), f"flop {pin}")
            elif kind == "clock_gate":
                loads = [load for load in self.gated_loads(name)
                         if netlist.kind(netlist.cells[load]) != "flop" or not flop_cleared(load)]
                if not loads:
                    continue
                labels = sorted({flop_label(load) if netlist.kind(netlist.cells[load]) == "flop" else load
                                 for load in loads})
                key = (", ".join(labels), f"clock gate {name} {pin}")
            else:
                key = (name, f"{'memory' if kind == 'memory' else 'macro'} {pin}")
            found.setdefault(key, self.path(previous, bit))
        return found


def main():
    parser = argparse.ArgumentParser(description="Flops and memories that a reset does not clear must not take "
                                                 "its asynchronous assertion through logic.")
    parser.add_argument("--rtl-list", required=True, help="design description with top, files and resets")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    name = Path(args.rtl_list).stem
    try:
        top, files, ports = read_design(args.rtl_list)
        name = top
        netlist = Netlist(run_yosys(top, files, work), top)
        checker = Checker(netlist, ports)
        for port in ports:
            names = ", ".join(sync for sync, _ in checker.synchronizers[port]) or "none"
            clocked = ", ".join(sync for sync, _ in checker.clocked[port]) or "none"
            print(f"reset {port}: asserted without a clock edge at {names}; at a clock edge at {clocked}")
        total = 0
        for port in ports:
            found = checker.check(port)
            for (endpoint, where), path in sorted(found.items()):
                print(f"VIOLATION {port}: {endpoint} ({where}) through {path}")
            total += len(found)
    except Failure as error:
        print(f"FAIL {error}")
        print(f"reset structure {name}: FAIL")
        return 1
    if total:
        print(f"reset structure {name}: {total} endpoints take a reset's asynchronous assertion through logic")
        print(f"reset structure {name}: FAIL")
        return 1
    print(f"reset structure {name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
