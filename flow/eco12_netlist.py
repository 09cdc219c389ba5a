#!/usr/bin/env python3
# ============================================================================
# eco12_netlist.py    Release 1.2 netlist change, derived and checked
# ============================================================================

import argparse
import collections
import json
import os
import re
import subprocess
import sys

PREFIX = "eco12"

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

REGISTER_SUFFIX = re.compile(r"\$_[A-Z]+(?:_[A-Z0-9]+)?_$")


def escape(component):
    return component.replace("[", "\\[").replace("]", "\\]")


def database_name(path):
    return "/".join(escape(component) for component in path)


# Registers are matched on this key, so a flop whose yosys suffix changes
# (an enable added, say) or whose module is flattened into its parent keeps
# its match.
def instance_key(name):
    name = name.replace("\\", "").replace("/", ".")
    return REGISTER_SUFFIX.sub("", name)


def fail(message):
    print(f"eco12_netlist: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Library:
    GROUP = re.compile(r'^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^")]*)"?')
    ATTRIBUTE = re.compile(r'^\s*(direction|function|clock|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')

    def __init__(self, paths):
        self.functions = {}
        self.sequential = set()
        self.gating = set()
        self.clocks = collections.defaultdict(set)
        self.pins = collections.defaultdict(dict)
        for path in paths:
            self.read(path)

    def read(self, path):
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = -1
        with open(path) as handle:
            for line in handle:
                group = self.GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    if kind == "cell":
                        cell, cell_depth = name, depth
                    elif kind in ("pin", "bus") and cell and pin is None:
                        pin, pin_depth = name, depth
                    elif kind in ("ff", "latch", "statetable") and cell:
                        self.sequential.add(cell)
                attribute = self.ATTRIBUTE.match(line)
                if attribute and cell:
                    key, value = attribute.groups()
                    if key == "clock_gating_integrated_cell":
                        self.gating.add(cell)
                    elif pin is not None and key == "direction":
                        self.pins[cell][pin] = value.strip()
                    elif pin is not None and key == "function":
                        self.functions[(cell, pin)] = value.strip()
                    elif pin is not None and key == "clock" and value.strip() == "true":
                        self.clocks[cell].add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None

    def kind(self, cell_type):
        if cell_type in self.gating:
            return "gate"
        if cell_type in self.sequential:
            return "seq"
        if cell_type in self.pins and cell_type.startswith("sky130_fd_sc_hd__"):
            return "comb"
        return "macro"


# Liberty function to a Verilog expression, with implicit AND between operands
def verilog_expression(function, operand):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!&|+^()]|\S", function)
    if any(re.fullmatch(r"[^A-Za-z0-9_!&|+^()]", token) for token in tokens):
        fail(f"cannot read the Liberty function {function}")
    out = []
    previous_operand = False
    for token in tokens:
        starts_operand = token in ("(", "!") or re.match(r"[A-Za-z_01]", token)
        if previous_operand and starts_operand:
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "+":
            out.append("|")
        elif token in ("0", "1"):
            out.append(f"1'b{token}")
        elif re.match(r"[A-Za-z_]", token):
            out.append(operand(token))
        else:
            out.append(token)
        previous_operand = token == ")" or re.match(r"[A-Za-z_01]", token) is not None
    return " ".join(out)


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def yosys_json(verilog, libraries, work, tag):
    target = os.path.join(work, f"{tag}.json")
    script = "".join(f"read_liberty -lib {path}\n" for path in libraries)
    script += f"read_verilog {verilog}\nhierarchy -top pma_rx\nwrite_json {target}\n"
    script_path = target + ".ys"
    with open(script_path, "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-s", script_path], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not read {verilog}:\n{result.stdout}{result.stderr}")
    return target


def bit_labels(name, port):
    bits = port["bits"]
    if len(bits) == 1 and port.get("offset", 0) == 0 and not port.get("upto"):
        return [name]
    offset = port.get("offset", 0)
    indices = range(len(bits))
    if port.get("upto"):
        return [f"{name}[{offset + len(bits) - 1 - index}]" for index in indices]
    return [f"{name}[{offset + index}]" for index in indices]


class Cell:
    __slots__ = ("name", "key", "type", "kind", "inputs", "outputs")

    def __init__(self, name, cell_type, kind):
        self.name = name
        self.key = instance_key(name)
        self.type = cell_type
        self.kind = kind
        self.inputs = {}
        self.outputs = {}


class Netlist:
    def __init__(self, json_path, library, label):
        self.label = label
        self.library = library
        with open(json_path) as handle:
            modules = json.load(handle)["modules"]
        self.parent = {}
        self.constant = {}
        self.cells = {}
        self.input_ports = {}
        self.output_ports = {}
        self.flatten(modules)
        self.index()

    # Union of bits joined through module ports, constants bound to a root
    def find(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def join(self, first, second):
        if isinstance(first, str) and isinstance(second, str):
            return
        if isinstance(first, str):
            first, second = second, first
        root = self.find(first)
        if isinstance(second, str):
            self.constant[root] = second
            return
        other = self.find(second)
        if other != root:
            self.parent[other] = root
            if other in self.constant:
                self.constant[root] = self.constant.pop(other)

    def resolve(self, net):
        if isinstance(net, str):
            return net
        root = self.find(net)
        return self.constant.get(root, root)

    def flatten(self, modules):
        counter = [0]

        def fresh():
            counter[0] += 1
            return counter[0]

        raw = []
        top = modules["pma_rx"]
        top_map = {}
        for name, port in top["ports"].items():
            nets = []
            for bit in port["bits"]:
                if isinstance(bit, str):
                    nets.append(bit)
                else:
                    nets.append(top_map.setdefault(bit, fresh()))
            for label, net in zip(bit_labels(name, port), nets):
                if port["direction"] == "input":
                    self.input_ports[label] = net
                else:
                    self.output_ports[label] = net

        stack = [("pma_rx", (), top_map)]
        while stack:
            module_name, path, bit_map = stack.pop()
            module = modules[module_name]

            def mapped(bit, bit_map=bit_map):
                if isinstance(bit, str):
                    return bit
                if bit not in bit_map:
                    bit_map[bit] = fresh()
                return bit_map[bit]

            for cell_name, cell in module["cells"].items():
                cell_type = cell["type"]
                child = modules.get(cell_type)
                if child is not None and not child.get("attributes", {}).get("blackbox"):
                    child_map = {}
                    for port_name, port in child["ports"].items():
                        connection = cell["connections"].get(port_name)
                        if connection is None:
                            continue
                        for inner, outer in zip(port["bits"], connection):
                            outer = mapped(outer)
                            if isinstance(inner, str):
                                self.join(outer, inner)
                            elif inner in child_map:
                                self.join(child_map[inner], outer)
                            elif isinstance(outer, str):
                                child_map[inner] = fresh()
                                self.join(child_map[inner], outer)
                            else:
                                child_map[inner] = outer
                    stack.append((cell_type, path + (cell_name,), child_map))
                    continue
                pins = []
                for port_name, connection in cell["connections"].items():
                    direction = cell.get("port_directions", {}).get(port_name)
                    if direction is None:
                        fail(f"{self.label}: no direction for {cell_type} pin {port_name}")
                    for label, bit in zip(bit_labels(port_name, child["ports"][port_name]), connection):
                        pins.append((label, direction, mapped(bit)))
                raw.append((database_name(path + (cell_name,)), cell_type, pins))

        for name, cell_type, pins in raw:
            cell = Cell(name, cell_type, self.library.kind(cell_type))
            for label, direction, net in pins:
                net = self.resolve(net)
                if direction == "output":
                    cell.outputs[label] = net
                else:
                    cell.inputs[label] = net
            if name in self.cells:
                fail(f"{self.label}: two cells named {name}")
            self.cells[name] = cell
        self.input_ports = {label: self.resolve(net) for label, net in self.input_ports.items()}
        self.output_ports = {label: self.resolve(net) for label, net in self.output_ports.items()}

    def index(self):
        self.driver = {}
        for label, net in self.input_ports.items():
            if not isinstance(net, str):
                self.driver[net] = ("port", label)
        for cell in self.cells.values():
            for pin, net in cell.outputs.items():
                if isinstance(net, str):
                    continue
                if net in self.driver:
                    fail(f"{self.label}: net of {cell.name}/{pin} has a second driver")
                self.driver[net] = (cell, pin)
        self.by_key = collections.defaultdict(list)
        for cell in self.cells.values():
            if cell.kind != "comb":
                self.by_key[(cell.kind, cell.key)].append(cell)

    def registers(self):
        found = {}
        for cell in self.cells.values():
            if cell.kind == "seq":
                if cell.key in found:
                    fail(f"{self.label}: registers {found[cell.key].name} and {cell.name} share the key {cell.key}")
                found[cell.key] = cell
        return found

    def of_kind(self, kind):
        return {cell.key: cell for cell in self.cells.values() if cell.kind == kind}

    def clock_pins(self, cell):
        clocks = self.library.clocks.get(cell.type, set())
        if cell.kind == "macro":
            return {pin for pin in cell.inputs if re.match(r"clk\d*$", pin)}
        return {pin for pin in cell.inputs if pin in clocks}

    def data_pins(self, cell):
        clocks = self.clock_pins(cell)
        return sorted(pin for pin in cell.inputs if pin not in clocks)

    def function(self, cell, pin):
        return self.library.functions.get((cell.type, pin))

    def is_buffer(self, cell):
        if cell.kind != "comb" or len(cell.outputs) != 1 or len(cell.inputs) != 1:
            return False
        (pin,) = cell.outputs
        (source,) = cell.inputs
        return (self.function(cell, pin) or "").replace(" ", "") in (source, f"({source})")

    def is_inverter(self, cell):
        if cell.kind != "comb" or len(cell.outputs) != 1 or len(cell.inputs) != 1:
            return False
        (pin,) = cell.outputs
        (source,) = cell.inputs
        return (self.function(cell, pin) or "").replace(" ", "") in (f"!{source}", f"(!{source})")

    # Clock port or clock gate behind a clock pin, with the inversions on the way
    def clock_source(self, net):
        inverted = 0
        while True:
            if isinstance(net, str):
                return ("const", net, inverted)
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", None, inverted)
            if driver[0] == "port":
                return ("port", driver[1], inverted)
            cell, pin = driver
            if cell.kind == "gate":
                return ("gate", cell.key, inverted)
            if self.is_buffer(cell) or self.is_inverter(cell):
                inverted ^= self.is_inverter(cell)
                net = next(iter(cell.inputs.values()))
                continue
            return ("logic", cell.name, inverted)

    def root_clock(self, net):
        kind, name, inverted = self.clock_source(net)
        while kind == "gate":
            gate = self.by_key[("gate", name)][0]
            clock = next(iter(self.clock_pins(gate)))
            kind, name, more = self.clock_source(gate.inputs[clock])
            inverted ^= more
        return kind, name, inverted


# ----------------------------------------------------------------------------
# Structural signatures
# ----------------------------------------------------------------------------

# Each net gets the number of its cone's structure, with leaves named by
# register key, port or macro pin, buffers skipped and cells known by their
# Liberty function, so that a resized or rebuffered cone keeps its number.
# Equal numbers prove equal functions, unequal ones prove nothing.
class Signatures:
    def __init__(self):
        self.table = {}

    def number(self, node):
        return self.table.setdefault(node, len(self.table))

    def leaf(self, netlist, net):
        if isinstance(net, str):
            return ("const", net)
        driver = netlist.driver.get(net)
        if driver is None:
            return ("undriven", netlist.label, net)
        if driver[0] == "port":
            return ("port", driver[1])
        cell, pin = driver
        if cell.kind == "seq":
            return ("reg", cell.key, pin)
        if cell.kind == "macro":
            return ("macro", cell.key, pin)
        if cell.kind == "gate":
            return ("gate", cell.key)
        function = netlist.function(cell, pin)
        if not function:
            return ("opaque", netlist.label, cell.name, pin)
        if function in ("0", "1"):
            return ("const", function)
        return None

    def of(self, netlist, net, memo):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(netlist, current)
            if leaf is not None:
                memo[current] = self.number(leaf)
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            pending = [source for source in cell.inputs.values() if source not in memo]
            if pending:
                stack.extend(pending)
                continue
            if netlist.is_buffer(cell):
                memo[current] = memo[next(iter(cell.inputs.values()))]
            else:
                inputs = tuple(memo[cell.inputs[name]] for name in sorted(cell.inputs))
                memo[current] = self.number(("cell", netlist.function(cell, pin), inputs))
            stack.pop()
        return memo[net]


# ----------------------------------------------------------------------------
# Equivalence by yosys
# ----------------------------------------------------------------------------

class ConeWriter:
    def __init__(self, netlist, wire_prefix, leaf_names):
        self.netlist = netlist
        self.prefix = wire_prefix
        self.leaf_names = leaf_names
        self.wires = {}
        self.lines = []
        self.signatures = Signatures()

    def name(self, net):
        leaf = self.signatures.leaf(self.netlist, net)
        if leaf is not None:
            if leaf[0] == "const":
                return "1'bx" if leaf[1] not in ("0", "1") else f"1'b{leaf[1]}"
            return self.leaf_names.setdefault(leaf, f"leaf{len(self.leaf_names)}")
        if net in self.wires:
            return self.wires[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.wires:
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            pending = [source for source in cell.inputs.values()
                       if self.signatures.leaf(self.netlist, source) is None and source not in self.wires]
            if pending:
                stack.extend(pending)
                continue
            wire = f"{self.prefix}{len(self.wires)}"
            function = self.netlist.function(cell, pin)
            expression = verilog_expression(function, lambda source_pin: self.name(cell.inputs[source_pin]))
            self.lines.append(f"  wire {wire};\n  assign {wire} = {expression};\n")
            self.wires[current] = wire
            stack.pop()
        return self.wires[net]


# Pairs of (label, gold netlist, net, gate netlist, net), of which the labels
# that yosys cannot prove equal are returned. Only the leaves are shared
# between the two modules, because equiv_make pairs every wire of the same
# name and the netlists' own net names mean different things.
def equivalent(pairs, work, tag):
    if not pairs:
        return set()
    leaf_names = {}
    gold_writers = {}
    gate_writers = {}
    outputs = []
    differing = set()
    for index, (label, gold, gold_net, gate, gate_net) in enumerate(pairs):
        gold_writer = gold_writers.setdefault(id(gold), ConeWriter(gold, "gold_w", leaf_names))
        gate_writer = gate_writers.setdefault(id(gate), ConeWriter(gate, "gate_w", leaf_names))
        gold_name = gold_writer.name(gold_net)
        gate_name = gate_writer.name(gate_net)
        if gold_name.startswith("1'b") and gate_name.startswith("1'b"):
            if gold_name != gate_name or gold_name == "1'bx":
                differing.add(label)
            continue
        outputs.append((f"sink{len(outputs)}", gold_name, gate_name, label))
    if not outputs:
        return differing
    (gold_writer,) = gold_writers.values()
    (gate_writer,) = gate_writers.values()
    ports = sorted(leaf_names.values()) + [output for output, _, _, _ in outputs]
    path = os.path.join(work, f"{tag}_cones.v")
    with open(path, "w") as handle:
        for module, writer, column in (("gold", gold_writer, 1), ("gate", gate_writer, 2)):
            handle.write(f"module {module} ({', '.join(ports)});\n")
            for leaf in sorted(leaf_names.values()):
                handle.write(f"  input {leaf};\n")
            for output in outputs:
                handle.write(f"  output {output[0]};\n")
            handle.writelines(writer.lines)
            for output in outputs:
                handle.write(f"  assign {output[0]} = {output[column]};\n")
            handle.write("endmodule\n\n")
    script = (f"read_verilog {path}\nequiv_make gold gate {tag}_equiv\nhierarchy -top {tag}_equiv\n"
              "equiv_simple\nequiv_status\n")
    log = os.path.join(work, f"{tag}_equiv.log")
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or "Found " not in result.stdout:
        fail(f"the equivalence run did not finish, see {log}")
    unproven = set(re.findall(r"Unproven \$equiv .*?: \\(sink\d+)_gold \\\1_gate", result.stdout))
    summary = re.search(r"Found (\d+) \$equiv cells.*?Of those cells (\d+) are proven and (\d+) are unproven",
                        result.stdout, re.S)
    if summary is None or int(summary.group(1)) != len(outputs):
        fail(f"the equivalence run compared an unexpected number of points, see {log}")
    if int(summary.group(3)) != len(unproven):
        fail(f"could not read the unproven points from {log}")
    names = {output[0]: output[3] for output in outputs}
    return differing | {names[sink] for sink in unproven}


# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every input that a change can reach: register and latch data pins, clock
# gate enables, SRAM inputs and output ports
def sinks(netlist):
    found = {}
    for cell in netlist.cells.values():
        if cell.kind in ("seq", "gate", "macro"):
            for pin in netlist.data_pins(cell):
                found[(cell.kind, cell.key, pin)] = cell.inputs[pin]
    for label, net in netlist.output_ports.items():
        found[("port", label, "")] = net
    return found


def clock_sinks(netlist):
    found = {}
    for cell in netlist.cells.values():
        if cell.kind in ("seq", "gate", "macro"):
            for pin in netlist.clock_pins(cell):
                found[(cell.kind, cell.key, pin)] = netlist.clock_source(cell.inputs[pin])
    return found


def scan_master(cell_type, library):
    twin = re.sub(r"__(e?df)", r"__s\1", cell_type)
    if twin == cell_type or twin not in library.pins:
        fail(f"no scan twin for {cell_type}")
    return twin


# ----------------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------------

def derive(arguments):
    started = os.times().elapsed
    os.makedirs(arguments.out, exist_ok=True)
    work = os.path.join(arguments.out, "work")
    os.makedirs(work, exist_ok=True)
    library = Library(arguments.liberty)
    old = Netlist(yosys_json(arguments.old, arguments.liberty, work, "old"), library, "release 1.1")
    new = Netlist(yosys_json(arguments.new, arguments.liberty, work, "new"), library, "release 1.2")
    problems = []

    # Registers, clock gates and SRAMs by name
    old_registers = old.registers()
    new_registers = new.registers()
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    for key in removed:
        problems.append(f"register {old_registers[key].name} is gone from the new netlist")
    for kind in ("gate", "macro"):
        old_cells = old.of_kind(kind)
        new_cells = new.of_kind(kind)
        for key in sorted(set(old_cells) ^ set(new_cells)):
            side = "old" if key in old_cells else "new"
            problems.append(f"{'clock gate' if kind == 'gate' else 'macro'} {key} is only in the {side} netlist")
    for key in sorted(set(old_registers) & set(new_registers)):
        old_type = re.sub(r"_\d+$", "", old_registers[key].type)
        new_type = re.sub(r"_\d+$", "", new_registers[key].type)
        if old_type != new_type:
            problems.append(f"register {key} changes from {old_type} to {new_type}")

    # Sinks compared, by structure first and by yosys where that differs
    old_sinks = sinks(old)
    new_sinks = sinks(new)
    signatures = Signatures()
    old_memo, new_memo = {}, {}
    differing = []
    for sink in sorted(set(old_sinks) & set(new_sinks)):
        if signatures.of(old, old_sinks[sink], old_memo) != signatures.of(new, new_sinks[sink], new_memo):
            differing.append(sink)
    for sink in sorted(set(old_sinks) ^ set(new_sinks)):
        kind, key, pin = sink
        if kind == "seq" and (key in added or key in removed):
            continue
        problems.append(f"input {key} {pin} exists in one netlist only")
    pairs = [(sink, old, old_sinks[sink], new, new_sinks[sink]) for sink in differing]
    changed_sinks = sorted(equivalent(pairs, work, "derive"))
    proven_by_sat = len(differing) - len(changed_sinks)

    changed_registers = collections.defaultdict(list)
    changed_gates = []
    for kind, key, pin in changed_sinks:
        if kind == "seq":
            changed_registers[key].append(pin)
        elif kind == "gate" and pin == "GATE":
            changed_gates.append(key)
        else:
            problems.append(f"{kind} {key} {pin} changes function, which this change does not handle")

    # Clock sources of matched registers, gates and SRAMs
    old_clocks = clock_sinks(old)
    new_clocks = clock_sinks(new)
    for sink in sorted(set(old_clocks) & set(new_clocks)):
        if old_clocks[sink] != new_clocks[sink]:
            problems.append(f"clock of {sink[1]} {sink[2]} moves from {old_clocks[sink]} to {new_clocks[sink]}")

    if problems:
        for problem in problems:
            print(f"eco12_netlist: {problem}", file=sys.stderr)
        fail(f"{len(problems)} problems, no change written")

    # Points of the new netlist that take a new cone
    targets = []
    for key in added:
        cell = new_registers[key]
        for pin in new.data_pins(cell):
            targets.append(("flop", cell.name, pin, cell.inputs[pin]))
    for key in sorted(changed_registers):
        for pin in changed_registers[key]:
            targets.append(("pin", old_registers[key].name, pin, new_registers[key].inputs[pin]))
    for key in sorted(changed_gates):
        gate = new.by_key[("gate", key)][0]
        targets.append(("gate", old.by_key[("gate", key)][0].name, "GATE", gate.inputs["GATE"]))

    # Cones in the new netlist, buffers left out
    skipped_buffers = set()

    def through_buffers(net):
        while not isinstance(net, str):
            driver = new.driver.get(net)
            if driver is None or driver[0] == "port" or not new.is_buffer(driver[0]):
                return net
            skipped_buffers.add(driver[0].name)
            net = next(iter(driver[0].inputs.values()))
        return net

    symbols = {}
    net_lines = []
    cone = {}
    cone_group = {}
    ties = {}

    # A net that also drives the reset pin of a matched register whose pins
    # all compared equal has that pin's function in the database too, so the
    # new flops take the released reset tree there. Copied, the reset
    # synchronizer's test multiplexer became a second reset root beside the
    # test_mode port.
    def root_net(net):
        while not isinstance(net, str):
            driver = new.driver.get(net)
            if driver is None or driver[0] == "port" or not new.is_buffer(driver[0]):
                return net
            net = next(iter(driver[0].inputs.values()))
        return net

    released_resets = {}
    for (kind, key, pin), net in sorted(new_sinks.items()):
        if kind == "seq" and pin in ("RESET_B", "SET_B") and key in old_registers and key not in changed_registers:
            released_resets.setdefault(root_net(net), (old_registers[key].name, pin))

    def symbol(kind, *fields):
        key = (kind,) + fields
        if key not in symbols:
            symbols[key] = f"{PREFIX}_n{len(symbols)}"
            net_lines.append("\t".join(("net", symbols[key], kind) + fields))
        return symbols[key]

    def leaf_symbol(net):
        if isinstance(net, str):
            if net not in ("0", "1"):
                fail(f"a cone reaches the undefined constant {net}")
            if net not in ties:
                ties[net] = f"{PREFIX}_tie{net}"
            return symbol("new", "tie", net)
        driver = new.driver.get(net)
        if driver is None:
            fail(f"a cone reaches an undriven net in the new netlist ({net})")
        if driver[0] == "port":
            return symbol("port", driver[1])
        if net in released_resets:
            return symbol("reg", *released_resets[net])
        cell, pin = driver
        if cell.kind == "seq":
            if cell.key in old_registers:
                return symbol("reg", old_registers[cell.key].name, pin)
            return symbol("new", "flop", cell.name, pin)
        if cell.kind == "macro":
            return symbol("macro", old.by_key[("macro", cell.key)][0].name, pin)
        if cell.kind == "gate":
            fail(f"a data cone reaches the gated clock of {cell.name}")
        return None

    def cone_symbol(net, group):
        net = through_buffers(net)
        leaf = leaf_symbol(net)
        if leaf is not None:
            return leaf
        stack = [net]
        while stack:
            current = stack[-1]
            cell, pin = new.driver[current]
            if cell.name in cone:
                stack.pop()
                continue
            pending = []
            for source in cell.inputs.values():
                source = through_buffers(source)
                if leaf_symbol(source) is None and new.driver[source][0].name not in cone:
                    pending.append(source)
            if pending:
                stack.extend(pending)
                continue
            pins = {}
            for input_pin, source in sorted(cell.inputs.items()):
                source = through_buffers(source)
                pins[input_pin] = leaf_symbol(source) or symbol("new", "cell", new.driver[source][0].name,
                                                                new.driver[source][1])
            for output_pin in sorted(cell.outputs):
                pins[output_pin] = symbol("new", "cell", cell.name, output_pin)
            cone[cell.name] = (f"{PREFIX}_c{len(cone)}", cell.type, pins)
            cone_group[cell.name] = group
            stack.pop()
        cell, pin = new.driver[net]
        return symbol("new", "cell", cell.name, pin)

    target_lines = []
    for kind, name, pin, net in targets:
        target_lines.append((kind, name, pin, cone_symbol(net, kind)))
    group_sizes = collections.Counter(cone_group.values())

    # Plan for the OpenROAD edit
    flops = collections.defaultdict(dict)
    for kind, name, pin, net_symbol in target_lines:
        if kind == "flop":
            flops[name][pin] = net_symbol
    body = []
    for value, name in sorted(ties.items()):
        output = "HI" if value == "1" else "LO"
        body.append(f"cell\t{name}\tsky130_fd_sc_hd__conb_1\t{output}={symbols[('new', 'tie', value)]}\t-")
    for key in added:
        cell = new_registers[key]
        pins = dict(flops[cell.name])
        for output_pin in sorted(cell.outputs):
            pins[output_pin] = symbol("new", "flop", cell.name, output_pin)
        body.append("\t".join(["flop", cell.name, scan_master(cell.type, library), cell.type] +
                              [f"{pin}={net}" for pin, net in sorted(pins.items())]))
    for source_name, (name, cell_type, pins) in cone.items():
        body.append("\t".join(["cell", name, cell_type] + [f"{pin}={net}" for pin, net in pins.items()] +
                              [source_name]))
    for kind, name, pin, net_symbol in target_lines:
        if kind in ("pin", "gate"):
            body.append(f"{kind}\t{name}\t{pin}\t{net_symbol}")
    with open(os.path.join(arguments.out, "plan.tsv"), "w") as handle:
        handle.write("\n".join(net_lines + body) + "\n")

    # New flops and their clocks
    with open(os.path.join(arguments.out, "new_flops.tsv"), "w") as handle:
        handle.write("instance\tmaster\troot_clock\tclock_source\n")
        for key in added:
            cell = new_registers[key]
            clock_pin = next(iter(new.clock_pins(cell)))
            kind, source, inverted = new.clock_source(cell.inputs[clock_pin])
            root_kind, root, root_inverted = new.root_clock(cell.inputs[clock_pin])
            if root_kind != "port" or inverted or root_inverted or kind not in ("port", "gate"):
                fail(f"new register {cell.name} takes its clock from {kind} {source}, inverted {inverted}")
            if kind == "gate":
                source = old.by_key[("gate", source)][0].name
            handle.write(f"{cell.name}\t{scan_master(cell.type, library)}\t{root}\t{source}\n")

    # Change listing
    compared = len(set(old_sinks) & set(new_sinks))
    seconds = os.times().elapsed - started
    figures = [
        ("Registers matched", len(set(old_registers) & set(new_registers))),
        ("Registers added", len(added)),
        ("Registers changed", len(changed_registers)),
        ("Registers removed", len(removed)),
        ("Clock gate enables changed", len(changed_gates)),
        ("Inputs compared", compared),
        ("  equal in structure", compared - len(differing)),
        ("  proven equal by yosys", proven_by_sat),
        ("  changed", len(changed_sinks)),
        ("Cone cells copied", len(cone) + len(ties)),
        ("  first reached from new registers", group_sizes["flop"]),
        ("  first reached from changed registers", group_sizes["pin"]),
        ("  first reached from clock gate enables", group_sizes["gate"]),
        ("  tie cells for bare constants", len(ties)),
        ("Buffers left out of the cones", len(skipped_buffers)),
        ("Derivation time, s", round(seconds)),
    ]
    cone_types = collections.Counter(re.sub(r"^sky130_fd_sc_hd__", "", cell_type) for _, cell_type, _ in cone.values())
    with open(os.path.join(arguments.out, "change.txt"), "w") as handle:
        handle.write(f"Release 1.2 netlist change of pma_rx\n\n")
        handle.write(f"Old netlist  {arguments.old}\nNew netlist  {arguments.new}\n\n")
        for label, value in figures:
            handle.write(f"{label:<42}{value:>8}\n")
        handle.write("\nCone cells by type\n")
        for cell_type, count in sorted(cone_types.items(), key=lambda item: (-item[1], item[0])):
            handle.write(f"  {cell_type:<40}{count:>8}\n")
        sections = [
            ("Registers added", [new_registers[key].name for key in added]),
            ("Registers changed, with their changed pins",
             [f"{old_registers[key].name}  {' '.join(changed_registers[key])}" for key in sorted(changed_registers)]),
            ("Registers removed", [old_registers[key].name for key in removed]),
            ("Clock gate enables changed", [old.by_key[("gate", key)][0].name for key in sorted(changed_gates)]),
        ]
        for title, names in sections:
            handle.write(f"\n{title}\n")
            handle.writelines(f"  {name}\n" for name in names)
    print(f"eco12_netlist: {len(added)} registers added, {len(changed_registers)} changed, {len(removed)} removed, "
          f"{len(changed_gates)} clock gate enables changed, {len(cone) + len(ties)} cone cells ({seconds:.0f} s)")


# ----------------------------------------------------------------------------
# Check of the edited database
# ----------------------------------------------------------------------------

def read_plan(path):
    plan = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            plan[fields[0]].append(fields[1:])
    return plan


def break_connection(netlist, spec):
    name, pin = spec.rsplit(":", 1)
    cell = netlist.cells.get(name)
    if cell is None or pin not in cell.inputs:
        fail(f"--break: no input {pin} on {name}")
    others = [cell.inputs[other] for other in netlist.data_pins(cell)
              if other != pin and cell.inputs[other] != cell.inputs[pin]]
    cell.inputs[pin] = others[0] if others else ("1" if cell.inputs[pin] == "0" else "0")
    print(f"eco12_netlist: {name} {pin} moved to another net for the bad case")


def check(arguments):
    started = os.times().elapsed
    work = os.path.join(os.path.dirname(os.path.abspath(arguments.after)),
                        "check_bad" if arguments.break_pin else "check")
    os.makedirs(work, exist_ok=True)
    library = Library(arguments.liberty)
    plan = read_plan(arguments.plan)
    new = Netlist(yosys_json(arguments.new, arguments.liberty, work, "new"), library, "release 1.2")
    before = Netlist(yosys_json(arguments.before, arguments.liberty, work, "before"), library, "database before")
    after = Netlist(yosys_json(arguments.after, arguments.liberty, work, "after"), library, "database after")
    if arguments.break_pin:
        break_connection(after, arguments.break_pin)
    misses = []

    # New and changed points against the new netlist
    new_flops = {fields[0]: fields for fields in plan["flop"]}
    changed = [(fields[0], fields[1]) for fields in plan["pin"]]
    gates = [fields[0] for fields in plan["gate"]]
    new_registers = new.registers()
    pairs = []
    for name, fields in new_flops.items():
        key = instance_key(name)
        cell = after.cells.get(name)
        if cell is None:
            misses.append(f"new flop {name} is missing")
            continue
        if cell.type != fields[1]:
            misses.append(f"new flop {name} is a {cell.type}, not {fields[1]}")
        for pin in ("CLK", "SCD"):
            if pin in cell.inputs:
                misses.append(f"new flop {name} {pin} is connected")
        sce = after.clock_source(cell.inputs.get("SCE", "x"))
        if sce[:2] != ("port", "scan_en") or sce[2]:
            misses.append(f"new flop {name} SCE does not reach scan_en through buffers")
        for pin in new.data_pins(new_registers[key]):
            if pin not in cell.inputs:
                misses.append(f"new flop {name} {pin} is open")
                continue
            pairs.append(((name, pin), new, new_registers[key].inputs[pin], after, cell.inputs[pin]))
    for name, pin in changed:
        key = instance_key(name)
        cell = after.cells.get(name)
        if cell is None or pin not in cell.inputs:
            misses.append(f"changed register {name} {pin} is missing or open")
            continue
        pairs.append(((name, pin), new, new_registers[key].inputs[pin], after, cell.inputs[pin]))
    gate_clones = collections.defaultdict(list)
    for cell in after.cells.values():
        if cell.kind == "gate":
            gate_clones[re.sub(r"_\d+$", "", cell.name)].append(cell)
    for name in gates:
        source = new.by_key[("gate", instance_key(name))][0]
        if not gate_clones[name]:
            misses.append(f"clock gate {name} is missing")
        for clone in gate_clones[name]:
            pairs.append(((clone.name, "GATE"), new, source.inputs["GATE"], after, clone.inputs.get("GATE", "x")))
    unproven = equivalent(pairs, work, "check")
    for name, pin in sorted(unproven):
        misses.append(f"{name} {pin} differs from the new netlist")
    print(f"eco12_netlist: {len(pairs) - len(unproven)} of {len(pairs)} new and changed inputs proven equal "
          f"to the new netlist")

    # Everything else against the database before the edit
    touched = {(instance_key(name), pin) for name, pin in changed}
    touched |= {(clone.key, "GATE") for name in gates for clone in gate_clones[name]}
    before_sinks = sinks(before)
    after_sinks = sinks(after)
    signatures = Signatures()
    before_memo, after_memo = {}, {}
    kept = 0
    for sink, net in sorted(before_sinks.items()):
        kind, key, pin = sink
        if (key, pin) in touched:
            continue
        if sink not in after_sinks:
            misses.append(f"{kind} {key} {pin} is gone")
            continue
        if signatures.of(before, net, before_memo) != signatures.of(after, after_sinks[sink], after_memo):
            misses.append(f"{kind} {key} {pin} changed although the change does not touch it")
            continue
        kept += 1
    new_keys = {instance_key(name) for name in new_flops}
    for sink in sorted(set(after_sinks) - set(before_sinks)):
        if sink[1] not in new_keys:
            misses.append(f"{sink[0]} {sink[1]} {sink[2]} is new but not in the change")
    before_clocks = clock_sinks(before)
    after_clocks = clock_sinks(after)
    for sink, source in sorted(before_clocks.items()):
        if after_clocks.get(sink) != source:
            misses.append(f"clock of {sink[1]} {sink[2]} changed")
    print(f"eco12_netlist: {kept} other inputs keep their release 1.1 cone, "
          f"{len(before_clocks)} clock pins keep their source")

    seconds = os.times().elapsed - started
    for miss in misses[:40]:
        print(f"  {miss}")
    print(f"eco12_netlist check: {len(misses)} misses ({seconds:.0f} s)")
    sys.exit(1 if misses else 0)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Release 1.2 netlist change of pma_rx")
    commands = parser.add_subparsers(dest="command", required=True)
    derive_parser = commands.add_parser("derive")
    derive_parser.add_argument("--old", required=True)
    derive_parser.add_argument("--new", required=True)
    derive_parser.add_argument("--out", required=True)
    derive_parser.add_argument("--liberty", action="append", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--plan", required=True)
    check_parser.add_argument("--new", required=True)
    check_parser.add_argument("--before", required=True)
    check_parser.add_argument("--after", required=True)
    check_parser.add_argument("--liberty", action="append", required=True)
    check_parser.add_argument("--break", dest="break_pin")
    arguments = parser.parse_args()
    if arguments.command == "derive":
        derive(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
