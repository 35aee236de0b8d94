#!/usr/bin/env python3
# Functional patch by register cone

"""Compare the frozen final netlist with the netlist of the patched RTL, register by register, and write the
cells to add and the pins to reconnect. With --check, compare a patched netlist and fail on any difference."""

import argparse
import gzip
import json
import re
import sys
import zlib
from collections import defaultdict

import numpy as np
from pysat.solvers import Solver

WORDS = 256
SALT = ""
CONSTANT_INPUTS = {"scan_en": 0, "test_mode": 0}
SKIPPED_OUTPUTS = re.compile(r"^scan_out")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def say(text):
    print(f"faw_patch: {text}", flush=True)


def fail(text):
    print(f"faw_patch: FAIL {text}", flush=True)
    sys.exit(1)


# Liberty functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            cells[name] = parse_cell(body)
    return cells


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "sequential": False, "clocks": [], "next_state": None}
    if re.search(r"\n\s*(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
        cell["sequential"] = True
    state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", body)
    if state:
        cell["next_state"] = state.group(1)
    for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
        name = pin.group(1)
        start = pin.end()
        depth = 1
        position = start
        while depth and position < len(body):
            if body[position] == "{":
                depth += 1
            elif body[position] == "}":
                depth -= 1
            position += 1
        pin_body = body[start:position]
        direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
        direction = direction.group(1) if direction else "input"
        if re.search(r"clock\s*:\s*true", pin_body):
            cell["clocks"].append(name)
        if direction == "output":
            function = re.search(r"\n\s*function\s*:\s*\"([^\"]+)\"", pin_body)
            cell["outputs"][name] = function.group(1) if function else None
        elif direction == "input":
            cell["inputs"].append(name)
    for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
        cell["sequential"] = True
        direction = re.search(r"direction\s*:\s*(\w+)", body[bus.end():bus.end() + 400])
        if direction and direction.group(1) == "output":
            cell["outputs"][bus.group(1)] = None
        else:
            cell["inputs"].append(bus.group(1))
    return cell


def compile_function(function):
    if function.strip() in ("0", "1"):
        return compile("ONES" if function.strip() == "1" else "ZERO", function, "eval")
    expression = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"pins['\1']", expression)
    expression = re.sub(r"\bpins\['([01])'\]", r"\1", expression)
    expression = expression.replace("1'b0", "ZERO").replace("1'b1", "ONES")
    return compile(expression.strip(), function, "eval")


# Proofs

def parse_function(function):
    """A Liberty function as a tree of ("not", a), ("and", a, b), ("xor", a, b), ("or", a, b), pins and constants"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            inner = expression()
            if take() != ")":
                fail(f"unbalanced function {function}")
            return inner
        if token in ("0", "1"):
            return ("const", token == "1")
        return ("pin", token)

    def conjunction():
        node = unary()
        while peek() == "*":
            take()
            node = ("and", node, unary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek() == "+":
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position[0] != len(tokens):
        fail(f"cannot parse function {function}")
    return tree


class Prover:
    """Proves two nets equal with a SAT solver, the registers and inputs being shared free variables"""

    def __init__(self, library):
        self.library = library
        self.trees = {}
        self.solver = Solver(name="cadical153")
        self.count = 1
        self.true = self.new_variable()
        self.solver.add_clause([self.true])
        self.free = {}
        self.encoded = {}
        self.proofs = 0
        self.undecided = 0

    def new_variable(self):
        self.count += 1
        return self.count

    def gate_and(self, a, b):
        out = self.new_variable()
        self.solver.add_clause([-out, a])
        self.solver.add_clause([-out, b])
        self.solver.add_clause([out, -a, -b])
        return out

    def gate_xor(self, a, b):
        out = self.new_variable()
        self.solver.add_clause([-out, a, b])
        self.solver.add_clause([-out, -a, -b])
        self.solver.add_clause([out, -a, b])
        self.solver.add_clause([out, a, -b])
        return out

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(self.library[master]["outputs"][pin])
        return self.trees[key]

    def literal(self, design, net):
        """The literal of a net of a design, encoding its cone down to the free variables"""
        key = (design.label, net)
        if key in self.encoded:
            return self.encoded[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (design.label, current) in self.encoded:
                stack.pop()
                continue
            free = self.free_key(design, current)
            if free is not None:
                if free in ("const:0", "const:1"):
                    value = self.true if free == "const:1" else -self.true
                else:
                    if free not in self.free:
                        self.free[free] = self.new_variable()
                    value = self.free[free]
                self.encoded[(design.label, current)] = value
                stack.pop()
                continue
            inst, pin = design.driver[current]
            master, pins = design.instances[inst]
            missing = [pins[name] for name in self.library[master]["inputs"] if name in pins and (design.label, pins[name]) not in self.encoded]
            if missing:
                stack.extend(missing)
                continue
            values = {name: self.encoded[(design.label, pins[name])] for name in self.library[master]["inputs"] if name in pins}
            self.encoded[(design.label, current)] = self.build(self.tree(master, pin), values)
            stack.pop()
        return self.encoded[key]

    def free_key(self, design, net):
        if net in ("1'b0", "1'h0"):
            return "const:0"
        if net in ("1'b1", "1'h1"):
            return "const:1"
        if design.ports.get(net) == "input":
            base = net.split("[")[0]
            if base in CONSTANT_INPUTS:
                return "const:1" if CONSTANT_INPUTS[base] else "const:0"
            return "port:" + net
        if net not in design.driver:
            fail(f"{design.label}: net {net} has no driver")
        inst, pin = design.driver[net]
        master, _ = design.instances[inst]
        if self.library[master]["sequential"]:
            return f"state:{register_key(inst)}:{pin}"
        return None

    def build(self, node, values):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return self.true if node[1] else -self.true
        if kind == "not":
            return -self.build(node[1], values)
        left = self.build(node[1], values)
        right = self.build(node[2], values)
        if kind == "and":
            return self.gate_and(left, right)
        if kind == "or":
            return -self.gate_and(-left, -right)
        return self.gate_xor(left, right)

    def equal(self, left, right):
        """True if two literals are equal for every value of the free variables; an undecided proof is not equal"""
        if left == right:
            return True
        difference = self.gate_xor(left, right)
        self.solver.conf_budget(200000)
        result = self.solver.solve_limited(assumptions=[difference])
        self.proofs += 1
        if result is None:
            self.undecided += 1
            return False
        return not result


# Netlists

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(2)
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    aliases = []
    for left, right in re.findall(r"\bassign\s+(.+?)\s*=\s*(.+?)\s*;", body):
        aliases.append((clean(left), clean(right)))
    instances = {}
    statement = re.compile(r"(?:^|(?<=;))\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*?)\)\s*;", re.S)
    for match in statement.finditer(body):
        master = match.group(1)
        if master in ("input", "output", "wire", "assign", "reg"):
            continue
        name = clean(match.group(2))
        pins = {}
        for pin, value in re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", match.group(3), re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                parts = [clean(part) for part in split_concatenation(value[1:-1])]
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = part
            else:
                pins[pin] = clean(value)
        instances[name] = (master, pins)
    return ports, aliases, instances


def split_concatenation(text):
    parts = []
    for part in re.split(r",(?=(?:[^\\]|\\\S+\s)*$)", text):
        if part.strip():
            parts.append(part)
    if any("," in part and not part.strip().startswith("\\") for part in parts):
        parts = [part for chunk in parts for part in chunk.split(",") if part.strip()]
    return parts


def clean(name):
    """Give a Verilog name as the database writes it, with the brackets of an escaped name escaped"""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return name


def read_locations(path):
    """Each placed instance's location in a DEF, in its units"""
    locations = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return locations


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def write_netlist(design, path):
    """Write a design back as a flat Verilog netlist"""
    def name(text):
        return "\\" + text.replace("\\[", "[").replace("\\]", "]") + " " if "\\" in text or "." in text or "$" in text else text

    nets = set()
    for master, pins in design.instances.values():
        nets.update(pins.values())
    with open(path, "w") as handle:
        ports = sorted({port.split("[")[0] for port in design.ports})
        handle.write(f"module dcc ({', '.join(ports)});\n")
        widths = defaultdict(list)
        kinds = {}
        for port, kind in design.ports.items():
            base = port.split("[")[0]
            kinds[base] = kind
            if "[" in port:
                widths[base].append(int(port.split("[")[1][:-1]))
        for base in ports:
            bits = widths.get(base)
            handle.write(f"  {kinds[base]} [{max(bits)}:{min(bits)}] {base};\n" if bits else f"  {kinds[base]} {base};\n")
        for net in sorted(nets - set(design.ports)):
            if not net.startswith("1'"):
                handle.write(f"  wire {name(net)};\n")
        for left, right in design.alias.items():
            handle.write(f"  assign {name(left)} = {name(right)};\n")
        for inst, (master, pins) in design.instances.items():
            connections = ", ".join(f".{pin}({name(net)})" for pin, net in sorted(pins.items()) if "[" not in pin)
            buses = defaultdict(dict)
            for pin, net in pins.items():
                if "[" in pin:
                    buses[pin.split("[")[0]][int(pin.split("[")[1][:-1])] = net
            for bus, bits in sorted(buses.items()):
                joined = ", ".join(name(bits[index]) for index in sorted(bits, reverse=True))
                connections += (", " if connections else "") + f".{bus}({{{joined}}})"
            handle.write(f"  {master} {name(inst)} ({connections});\n")
        handle.write("endmodule\n")


class Design:
    """One flat netlist, with each net's driver and loads"""

    def __init__(self, path, library, label, netlist=None):
        self.label = label
        ports, aliases, instances = netlist if netlist else read_netlist(path)
        self.ports = ports
        self.instances = {}
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = right
        for name, (master, pins) in instances.items():
            if PHYSICAL.match(master):
                continue
            if master not in library:
                fail(f"{label}: no Liberty for {master} ({name})")
            self.instances[name] = (master, {pin: self.resolve(net) for pin, net in pins.items()})
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = library[master]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if pin in cell["outputs"] or base in cell["outputs"]:
                    if net in self.driver:
                        fail(f"{label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            cell = library[master]
            if cell["sequential"] and "D" in pins and ("QN" in pins or "Q" in pins) and not master.startswith("DLL"):
                key = register_key(name)
                if key in self.registers:
                    fail(f"{label}: two registers named {key}")
                self.registers[key] = name
        say(f"{label}: {len(self.instances)} cells, {len(self.registers)} registers, {len(self.ports)} port bits")

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 10:
            net = self.alias[net]
            seen += 1
        return net


# Simulation

def random_words(key, rng_kind):
    seed = zlib.crc32((SALT + key).encode())
    generator = np.random.default_rng(seed)
    draws = generator.integers(0, 2**64, size=(4, WORDS), dtype=np.uint64, endpoint=False)
    words = draws[0].copy()

    # Bias groups of patterns towards 0 or 1 (one in 2 to one in 16), so that wide AND and OR terms and
    # priority chains toggle
    group = WORDS // 8
    for index, depth in enumerate((2, 3, 4, -2, -3, -4)):
        columns = slice((index + 1) * group, (index + 2) * group)
        combined = draws[0, columns].copy()
        for level in range(1, abs(depth)):
            combined = (combined & draws[level, columns]) if depth > 0 else (combined | draws[level, columns])
        words[columns] = combined
    return words


ZERO = np.zeros(WORDS, dtype=np.uint64)
ONES = ~ZERO


def simulate(design, compiled, fixed=None):
    """Give every net a signature, with registers, macros and inputs as free variables, or fixed where named"""
    fixed = fixed or {}
    values = {}
    for port, kind in design.ports.items():
        if kind == "input":
            base = port.split("[")[0]
            if base in CONSTANT_INPUTS:
                values[port] = ONES.copy() if CONSTANT_INPUTS[base] else ZERO.copy()
            else:
                values[port] = random_words("port:" + port, 0)
    values["1'b0"] = ZERO
    values["1'b1"] = ONES
    values["1'h0"] = ZERO
    values["1'h1"] = ONES
    order = []
    pending = {}
    waiting = defaultdict(list)
    for name, (master, pins) in design.instances.items():
        cell = design.library[master]
        if cell["sequential"]:
            key = register_key(name)
            for pin, net in pins.items():
                if pin in cell["outputs"] or pin.split("[")[0] in cell["outputs"]:
                    if name in fixed:
                        values[net] = ONES.copy() if fixed[name] else ZERO.copy()
                    else:
                        values[net] = random_words(f"state:{key}:{pin}", 0)
            continue
        inputs = [net for pin, net in pins.items() if pin in cell["inputs"]]
        pending[name] = len(set(inputs))
        for net in set(inputs):
            waiting[net].append(name)
    ready = [name for name, count in pending.items() if count == 0]
    known = set(values)
    for net in list(known):
        for name in waiting.get(net, []):
            pending[name] -= 1
            if pending[name] == 0:
                ready.append(name)
    while ready:
        name = ready.pop()
        order.append(name)
        master, pins = design.instances[name]
        cell = design.library[master]
        arguments = {pin: values[net] for pin, net in pins.items() if pin in cell["inputs"]}
        for pin, net in pins.items():
            if pin in cell["outputs"]:
                code = compiled.get((master, pin))
                if code is None:
                    fail(f"{design.label}: {master}/{pin} has no function")
                values[net] = np.asarray(eval(code, {"ZERO": ZERO, "ONES": ONES}, {"pins": arguments}), dtype=np.uint64) & ONES
                for waiter in waiting.get(net, []):
                    pending[waiter] -= 1
                    if pending[waiter] == 0:
                        ready.append(waiter)
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        fail(f"{design.label}: {len(stuck)} cells are in a loop or read an undriven net, for example {stuck[:3]}")
    return values, order


def compare_points(design):
    """Each register's D, each other sequential input and macro input, and each output port"""
    points = {}
    for name, (master, pins) in design.instances.items():
        cell = design.library[master]
        if not cell["sequential"]:
            continue
        key = register_key(name)
        if key in design.registers:
            if "D" in pins:
                points[f"register:{key}"] = pins["D"]
            continue
        if master.startswith("DLL"):
            continue
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base in cell["inputs"] or pin in cell["inputs"]:
                if base in cell["clocks"] or pin in cell["clocks"] or base in ("rclk", "wclk", "CLK"):
                    continue
                points[f"pin:{name}/{pin}"] = net
    for port, kind in design.ports.items():
        if kind == "output" and not SKIPPED_OUTPUTS.match(port):
            points[f"port:{port}"] = design.resolve(port)
    return points


def signature(values, net):
    if net not in values:
        return None
    return values[net].tobytes()


def is_constant(words):
    return not words.any() or not (~words).any()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="release 1.3's final netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesised netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", help="release 1.3's final DEF, for the places of the frozen cells")
    parser.add_argument("--edits", help="JSON file of cells to add and pins to reconnect")
    parser.add_argument("--check", action="store_true", help="fail on any compare point that differs")
    parser.add_argument("--substitute", action="store_true", help="substitute new nets for frozen ones before rectifying")
    parser.add_argument("--draws", type=int, default=4, help="fresh draws of patterns that the patch must pass")
    arguments = parser.parse_args()

    # A check draws patterns of its own, so that it does not repeat the draw that found the patch
    global SALT
    if arguments.check:
        SALT = "check:"

    say("reading Liberty")
    library = read_liberty(arguments.liberty)
    compiled = {}
    for master, cell in library.items():
        for pin, function in cell["outputs"].items():
            if function and not cell["sequential"]:
                compiled[(master, pin)] = compile_function(function)
    frozen = Design(arguments.frozen, library, "frozen")
    patched = Design(arguments.patched, library, "patched")

    say("simulating both netlists")
    frozen_values, _ = simulate(frozen, compiled)
    patched_values, patched_order = simulate(patched, compiled)
    frozen_points = compare_points(frozen)
    patched_points = compare_points(patched)

    # find the compare points whose function differs or that are new
    changed = []
    new = []
    for point, net in sorted(patched_points.items()):
        if point not in frozen_points:
            new.append(point)
        elif signature(patched_values, net) != signature(frozen_values, frozen_points[point]):
            changed.append(point)
    gone = sorted(set(frozen_points) - set(patched_points))
    say(f"{len(patched_points)} compare points: {len(changed)} changed, {len(new)} new, {len(gone)} only in the frozen netlist")
    for point in changed[:400]:
        say(f"changed {point}")
    for point in gone[:40]:
        say(f"only frozen {point}")

    if arguments.check:
        missing_new = [point for point in new if point.startswith("register:")]
        if changed or gone or missing_new:
            fail(f"{len(changed)} compare points differ, {len(new)} are missing and {len(gone)} are extra")
        say("PASS every compare point agrees")
        return

    # mark every patched net that a new register reaches
    new_registers = {name for key, name in patched.registers.items() if key not in frozen.registers}
    reaches_new = set()
    work = []
    for name in new_registers:
        master, pins = patched.instances[name]
        for pin, net in pins.items():
            if pin in library[master]["outputs"]:
                work.append(net)
    while work:
        net = work.pop()
        if net in reaches_new:
            continue
        reaches_new.add(net)
        for inst, pin in patched.loads.get(net, []):
            master, pins = patched.instances[inst]
            if library[master]["sequential"]:
                continue
            for out_pin, out_net in pins.items():
                if out_pin in library[master]["outputs"]:
                    work.append(out_net)
    # Rank each such net by its distance from the new registers, so that a decomposition takes the smallest new term
    distance = {net: 0 for net in reaches_new if net in patched.driver and patched.driver[net][0] in new_registers}
    for name in patched_order:
        master, pins = patched.instances[name]
        inputs = [distance[value] for pin, value in pins.items() if pin in library[master]["inputs"] and value in distance]
        if inputs:
            for pin, value in pins.items():
                if pin in library[master]["outputs"]:
                    distance[value] = max(inputs) + 1
    structural = sorted(point for point, net in patched_points.items() if point in frozen_points and net in reaches_new)
    unexplained = sorted(set(changed) - set(structural))
    if unexplained:
        fail(f"{len(unexplained)} compare points differ without a new register in their cone, for example {unexplained[:3]}")
    say(f"{len(structural)} compare points read a new register, {len(changed)} of them differ in simulation")
    changed = structural

    # index the frozen nets by signature, preferring the net nearest its source
    depth = {}

    def buffer_depth(net):
        if net in depth:
            return depth[net]
        level = 0
        current = net
        while current in frozen.driver and level < 20:
            inst, _ = frozen.driver[current]
            master, pins = frozen.instances[inst]
            if not re.match(r"^(BUF|HB)", master):
                break
            source = [value for pin, value in pins.items() if pin == "A"]
            if not source:
                break
            current = source[0]
            level += 1
        depth[net] = level
        return level

    clock_nets = set()
    for name, (master, pins) in frozen.instances.items():
        cell = library[master]
        for pin, net in pins.items():
            if pin in cell["clocks"]:
                clock_nets.add(net)
    by_signature = defaultdict(list)
    for net, words in frozen_values.items():
        if net in clock_nets or net.startswith("clknet") or is_constant(words):
            continue
        if net not in frozen.driver and frozen.ports.get(net) != "input":
            continue
        by_signature[words.tobytes()].append(net)
    say(f"{len(by_signature)} distinct frozen net functions")

    # place each frozen net at its driver
    if not arguments.def_file:
        fail("--def is needed to find the patch")
    locations = read_locations(arguments.def_file)
    say(f"{len(locations)} placed instances in {arguments.def_file}")

    def net_place(net):
        if net in frozen.driver:
            return locations.get(frozen.driver[net][0])
        return None

    def place_cost(net):
        """Distance of a net's driver from the place being patched, then its depth behind buffers"""
        place = net_place(net)
        near = here[0]
        if near is None or place is None:
            return (0, buffer_depth(net))
        return (abs(place[0] - near[0]) + abs(place[1] - near[1]), buffer_depth(net))

    def nearest(nets, near):
        """The net nearest the place being patched, nearest its source among equals"""
        return min(nets, key=place_cost)

    prover = Prover(library)

    def same(patched_literal, frozen_literal):
        return prover.equal(patched_literal, frozen_literal)

    # copy each changed cone back to the first nets that the frozen netlist has
    cells = []
    made = {}
    counter = [0]

    def new_net():
        counter[0] += 1
        return f"eco_faw_net_{counter[0]}"

    def new_register(key, name):
        master, pins = patched.instances[name]
        return master, pins

    here = [None]

    def provide(net):
        if net in made:
            return made[net]
        words = patched_values.get(net)
        if words is None:
            fail(f"patched net {net} has no value")
        if not is_constant(words) and net not in reaches_new:
            matches = by_signature.get(words.tobytes())
            if matches:
                ordered = sorted(matches, key=place_cost)
                for match in ordered[:6]:
                    if same(prover.literal(patched, net), prover.literal(frozen, match)):
                        made[net] = match
                        return match
        if net in patched.ports and patched.ports[net] == "input":
            made[net] = net
            return net
        if net not in patched.driver:
            fail(f"patched net {net} has no driver and no match")
        inst, out_pin = patched.driver[net]
        master, pins = patched.instances[inst]
        cell = library[master]
        output = new_net()
        made[net] = output
        if cell["sequential"]:
            key = register_key(inst)
            if key in frozen.registers:
                fail(f"register {key} exists in the frozen netlist but its output {net} matches no frozen net")
            entry = {"name": inst, "master": master, "kind": "register", "pins": {}, "key": key}
            cells.append(entry)
            for pin, value in pins.items():
                if pin in cell["outputs"]:
                    entry["pins"][pin] = output if value == net else new_net()
            for pin, value in pins.items():
                if pin in cell["clocks"]:
                    entry["clock_net"] = value
                    entry["clock_pin"] = pin
            registers_to_feed.append((entry, pins["D"]))
            return output
        counter[0] += 1
        entry = {"name": f"eco_faw_cell_{counter[0]}", "master": master, "kind": "logic", "pins": {out_pin: output}}
        cells.append(entry)
        for pin, value in pins.items():
            if pin in cell["outputs"] and pin != out_pin:
                other = new_net()
                made[value] = other
                entry["pins"][pin] = other
        for pin, value in pins.items():
            if pin in cell["inputs"]:
                entry["pins"][pin] = provide(value)
        return output

    def new_cone(net, limit=3000):
        """Patched nets that read a new register in the cone of net, nearest first"""
        found = []
        visited = set()
        queue = [net]
        while queue and len(visited) < limit:
            current = queue.pop(0)
            if current in visited or current not in reaches_new:
                continue
            visited.add(current)
            found.append(current)
            if current in patched.driver:
                inst, _ = patched.driver[current]
                master, pins = patched.instances[inst]
                if library[master]["sequential"]:
                    continue
                queue.extend(value for pin, value in pins.items() if pin in library[master]["inputs"])
        return found

    def decompose(net, old_net):
        """Find a new net g with which the new function is the old one ANDed or ORed with g or its complement"""
        target = patched_values[net]
        old = frozen_values[old_net]
        target_literal = None
        for candidate in sorted(new_cone(net)[1:], key=lambda value: distance.get(value, 0)):
            words = patched_values[candidate]
            for form, value in (("and", old & words), ("and_not", old & ~words), ("or", old | words), ("or_not", old | ~words)):
                if not np.array_equal(value, target):
                    continue
                if target_literal is None:
                    target_literal = prover.literal(patched, net)
                    old_literal = prover.literal(frozen, old_net)
                term = prover.literal(patched, candidate)
                if form.endswith("_not"):
                    term = -term
                combined = prover.gate_and(old_literal, term) if form.startswith("and") else -prover.gate_and(-old_literal, -term)
                if same(target_literal, combined):
                    return form, candidate
        return None

    def frozen_cone(net, limit=3000):
        """Frozen nets in the cone of a frozen net, nearest first, without constants and clocks"""
        found = []
        visited = set()
        queue = [net]
        while queue and len(found) < limit:
            current = queue.pop(0)
            if current in visited:
                continue
            visited.add(current)
            words = frozen_values.get(current)
            if words is not None and not is_constant(words) and current not in clock_nets:
                found.append(current)
            if current in frozen.driver:
                inst, _ = frozen.driver[current]
                master, pins = frozen.instances[inst]
                if library[master]["sequential"]:
                    continue
                queue.extend(value for pin, value in pins.items() if pin in library[master]["inputs"])
        return found

    def decompose_two(net, old_net):
        """Find a new net g and a frozen net c with which the new function is old | (g & c) or old & (g | c)"""
        target = patched_values[net]
        old = frozen_values[old_net]
        grows = not (old & ~target).any()
        shrinks = not (target & ~old).any()
        if not grows and not shrinks:
            return None
        candidates = sorted(new_cone(net)[1:], key=lambda value: distance.get(value, 0))[:60]
        frozen_names = frozen_cone(old_net)
        frozen_matrix = np.stack([frozen_values[name] for name in frozen_names])

        for candidate in candidates:
            for inverted in (False, True):
                term = ~patched_values[candidate] if inverted else patched_values[candidate]
                if grows:
                    added = target & ~old
                    if (added & ~term).any():
                        continue
                    outside = term & ~target
                    plain = np.nonzero(((frozen_matrix & added) == added).all(1) & ((frozen_matrix & outside) == 0).all(1))[0]
                    for found in sorted((frozen_names[row] for row in plain), key=place_cost)[:4]:
                        term_literal = prover.literal(patched, candidate)
                        term_literal = -term_literal if inverted else term_literal
                        inner = prover.gate_and(term_literal, prover.literal(frozen, found))
                        combined = -prover.gate_and(-prover.literal(frozen, old_net), -inner)
                        if same(prover.literal(patched, net), combined):
                            return "or_and", candidate, inverted, found
                else:
                    removed = old & ~target
                    if (term & removed).any():
                        continue
                    needed = target & ~term
                    plain = np.nonzero(((frozen_matrix & removed) == 0).all(1) & ((frozen_matrix & needed) == needed).all(1))[0]
                    for found in sorted((frozen_names[row] for row in plain), key=place_cost)[:4]:
                        term_literal = prover.literal(patched, candidate)
                        term_literal = -term_literal if inverted else term_literal
                        inner = -prover.gate_and(-term_literal, -prover.literal(frozen, found))
                        combined = prover.gate_and(prover.literal(frozen, old_net), inner)
                        if same(prover.literal(patched, net), combined):
                            return "and_or", candidate, inverted, found
        return None

    def gate(master, pins):
        counter[0] += 1
        output = new_net()
        entry = {"name": f"eco_faw_cell_{counter[0]}", "master": master, "kind": "logic", "pins": dict(pins, Y=output)}
        cells.append(entry)
        return output

    def rectify(net, old_net, label):
        """Give the new function from the old net and one new term where that serves, else copy the cone"""
        found = decompose(net, old_net)
        if found is None:
            two = decompose_two(net, old_net)
            if two is not None:
                form, term, inverted, frozen_net = two
                before = len(cells)
                term_net = provide(term)
                if inverted:
                    term_net = gate("INVx1_ASAP7_75t_R", {"A": term_net})
                if form == "or_and":
                    inner = gate("AND2x2_ASAP7_75t_R", {"A": term_net, "B": frozen_net})
                    output = gate("OR2x2_ASAP7_75t_R", {"A": old_net, "B": inner})
                else:
                    inner = gate("OR2x2_ASAP7_75t_R", {"A": term_net, "B": frozen_net})
                    output = gate("AND2x2_ASAP7_75t_R", {"A": old_net, "B": inner})
                decomposed.append(form)
                say(f"{label} is the old net {form.replace('_', ' ')} {term} and {frozen_net}: {len(cells) - before} cells")
                return output
            before = len(cells)
            output = provide(net)
            say(f"copied the cone of {label}: {len(cells) - before} cells")
            return output
        form, term = found
        before = len(cells)
        term_net = provide(term)
        if len(cells) > before:
            say(f"built the term {term} of {label}: {len(cells) - before} cells")
        if form.endswith("_not"):
            term_net = gate("INVx1_ASAP7_75t_R", {"A": term_net})
        master = "AND2x2_ASAP7_75t_R" if form.startswith("and") else "OR2x2_ASAP7_75t_R"
        decomposed.append(form)
        say(f"{label} is the old net {form.replace('_', ' ')} {term}")
        return gate(master, {"A": old_net, "B": term_net})

    registers_to_feed = []
    reconnect = []
    decomposed = []

    # Substitute new nets for frozen ones at the cut nearest the new registers
    # With every new register at its reset value the patched netlist behaves as the frozen one, so a new net that then
    # equals a frozen net is that net's new version. The nearest such net to the new registers takes every load of the
    # frozen net, provided that every compare point the frozen net reaches is a changed one, and the changed points are
    # proved or rectified afterwards.
    neutral = {}
    for name in new_registers:
        reset = re.search(r"\$_S?DFF[A-Z]*_[PN]{2}([01])", name)
        neutral[name] = 0 if reset and reset.group(1) == "1" else 1
    neutral_values, _ = simulate(patched, compiled, neutral)
    changed_set = set(changed)
    point_of_pin = {}
    for point, net in frozen_points.items():
        kind, key = point.split(":", 1)
        if kind == "register":
            point_of_pin[(frozen.registers[key], "D")] = point
        elif kind == "pin":
            inst, pin = key.rsplit("/", 1)
            point_of_pin[(inst, pin)] = point

    output_nets = {frozen.resolve(port) for port, kind in frozen.ports.items() if kind == "output"}

    def reaches_only_changed(net, limit=20000):
        """True if every compare point that a frozen net reaches is a changed one"""
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit or current in output_nets:
                return False
            for inst, pin in frozen.loads.get(current, []):
                master, pins = frozen.instances[inst]
                if library[master]["sequential"]:
                    point = point_of_pin.get((inst, pin))
                    if point is not None and point not in changed_set:
                        return False
                    continue
                queue.extend(value for out_pin, value in pins.items() if out_pin in library[master]["outputs"])
        return True

    covered = set()
    substitutions = []
    for net in sorted(reaches_new, key=lambda value: distance.get(value, 0)) if arguments.substitute else []:
        if net in covered or net not in patched.driver or library[patched.instances[patched.driver[net][0]][0]]["sequential"]:
            continue
        words = neutral_values.get(net)
        if words is None or is_constant(words):
            continue
        matches = [match for match in by_signature.get(words.tobytes(), []) if reaches_only_changed(match)]
        if not matches:
            continue
        match = min(matches, key=buffer_depth)
        substitutions.append((match, net))
        queue = [net]
        while queue:
            current = queue.pop()
            if current in covered:
                continue
            covered.add(current)
            for inst, pin in patched.loads.get(current, []):
                master, pins = patched.instances[inst]
                if not library[master]["sequential"]:
                    queue.extend(value for out_pin, value in pins.items() if out_pin in library[master]["outputs"])
    substituted = []
    for old_net, net in substitutions:
        here[0] = net_place(old_net)
        new_net_name = provide(net)
        for inst, pin in frozen.loads.get(old_net, []):
            substituted.append({"inst": inst, "pin": pin, "net": new_net_name})
        say(f"substituted {net} for the frozen {old_net} at {len(frozen.loads.get(old_net, []))} loads")
    say(f"{len(substitutions)} substitutions, {len(cells)} cells so far")

    # Rebuild the frozen side with the substitutions, and find what still differs
    first_cells = len(cells)
    instances = {name: (master, dict(pins)) for name, (master, pins) in frozen.instances.items()}
    for entry in cells:
        instances[entry["name"]] = (entry["master"], dict(entry["pins"]))
    for edit in substituted:
        instances[edit["inst"]][1][edit["pin"]] = edit["net"]
    original = frozen
    frozen = Design(None, library, "substituted", (frozen.ports, list(frozen.alias.items()), instances))
    frozen_values, _ = simulate(frozen, compiled)
    frozen_points = compare_points(frozen)
    depth.clear()
    by_signature = defaultdict(list)
    for net, words in frozen_values.items():
        if net in clock_nets or net.startswith("clknet") or is_constant(words):
            continue
        if net not in frozen.driver and frozen.ports.get(net) != "input":
            continue
        by_signature[words.tobytes()].append(net)
    remaining = []
    for point in changed:
        if point in frozen_points and same(prover.literal(patched, patched_points[point]), prover.literal(frozen, frozen_points[point])):
            continue
        remaining.append(point)
    say(f"after the substitutions {len(remaining)} of the {len(changed)} changed compare points still differ")

    for point in remaining:
        kind, key = point.split(":", 1)
        net = patched_points[point]
        if kind == "register":
            inst = frozen.registers[key]
            here[0] = locations.get(inst)
            reconnect.append({"inst": inst, "pin": "D", "net": rectify(net, frozen_points[point], point)})
        elif kind == "pin":
            inst, pin = key.rsplit("/", 1)
            reconnect.append({"inst": inst, "pin": pin, "net": provide(net)})
        else:
            fail(f"output port {key} changed, which this stage does not patch")
    for point in new:
        kind, key = point.split(":", 1)
        if kind != "register":
            fail(f"new compare point {point} is not a register")
        name = patched.registers[key]
        master, pins = patched.instances[name]
        provide(pins.get("QN") or pins.get("Q"))
    def unit_middle(key):
        unit = key.split(".")[0]
        places = [locations[name] for other, name in frozen.registers.items() if other.split(".")[0] == unit and name in locations]
        return (sum(place[0] for place in places) // len(places), sum(place[1] for place in places) // len(places))

    while registers_to_feed:
        entry, d_net = registers_to_feed.pop()
        here[0] = unit_middle(entry["key"])
        before = len(cells)
        entry["pins"]["D"] = provide(d_net)
        say(f"copied the cone of new register {entry['key']}: {len(cells) - before} cells")

    # find the frozen cells that lose every load
    removed = set()
    load_count = {net: len(frozen.loads.get(net, [])) for net in frozen.driver}
    for edit in reconnect:
        master, pins = frozen.instances[edit["inst"]]
        old = pins[edit["pin"]]
        load_count[old] -= 1
    used = set()
    for entry in cells:
        for pin, net in entry["pins"].items():
            used.add(net)
    # An output port's net may carry another name through an assign, so each port is followed to its net
    port_nets = {frozen.resolve(port) for port, kind in frozen.ports.items() if kind == "output"}
    work = [net for net, count in load_count.items() if count == 0]
    while work:
        net = work.pop()
        if net in used or net in port_nets or net not in frozen.driver:
            continue
        inst, _ = frozen.driver[net]
        master, pins = frozen.instances[inst]
        cell = library[master]
        if cell["sequential"] or inst in removed or inst.startswith("eco_faw_cell_"):
            continue
        outputs = [value for pin, value in pins.items() if pin in cell["outputs"]]
        if any(load_count.get(value, 0) > 0 or value in used or value in port_nets for value in outputs):
            continue
        removed.add(inst)
        for pin, value in pins.items():
            if pin in cell["inputs"]:
                if value in load_count:
                    load_count[value] -= 1
                    if load_count[value] == 0:
                        work.append(value)

    # name the frozen registers of each new register's unit that share its clock, for its leaf and its chain
    clock_of = {}
    for key, name in patched.registers.items():
        master, pins = patched.instances[name]
        clock_of[key] = pins.get("CLK")
    for entry in cells:
        if entry["kind"] != "register":
            continue
        unit = entry["key"].split(".")[0]
        entry["neighbours"] = sorted(frozen.registers[key] for key in frozen.registers
                                     if key.split(".")[0] == unit and clock_of.get(key) == entry.get("clock_net"))
        if not entry["neighbours"]:
            fail(f"new register {entry['key']} has no frozen register of its unit on clock {entry.get('clock_net')}")
    # apply the patch to the frozen netlist in memory and compare it with the patched synthesis on fresh patterns
    instances = {name: (master, dict(pins)) for name, (master, pins) in original.instances.items()}
    for entry in cells:
        instances[entry["name"]] = (entry["master"], dict(entry["pins"]))
    for edit in substituted + reconnect:
        instances[edit["inst"]][1][edit["pin"]] = edit["net"]
    for name in removed:
        del instances[name]
    aliases = list(frozen.alias.items())
    applied = Design(None, library, "patched frozen", (original.ports, aliases, instances))
    patched_keys = set(patched.registers)
    applied_points = compare_points(applied)
    reference_points = compare_points(patched)
    unproved = []
    for point in changed + new:
        if point not in applied_points or not same(prover.literal(patched, reference_points[point]), prover.literal(applied, applied_points[point])):
            unproved.append(point)
    say(f"proved {len(changed) + len(new) - len(unproved)} of the {len(changed) + len(new)} changed and new compare points equal "
        f"to the patched synthesis ({prover.proofs} proofs, {prover.undecided} undecided)")
    if unproved:
        fail(f"{len(unproved)} compare points not proved, for example {unproved[:3]}")
    failures = 0
    for draw in range(arguments.draws):
        SALT = f"draw{draw}:"
        applied_values, _ = simulate(applied, compiled)
        reference_values, _ = simulate(patched, compiled)
        applied_points = compare_points(applied)
        reference_points = compare_points(patched)
        differ = [point for point, net in reference_points.items()
                  if point not in applied_points or signature(reference_values, net) != signature(applied_values, applied_points[point])]
        say(f"draw {draw}: {len(differ)} compare points differ after the patch")
        for point in differ[:20]:
            say(f"differs {point}")
        failures += len(differ)
    SALT = ""
    if failures:
        fail(f"the patch leaves {failures} differences over {arguments.draws} fresh draws")

    registers = [entry for entry in cells if entry["kind"] == "register"]
    say(f"patch: {len(cells)} cells ({len(registers)} registers), {len(reconnect)} pins reconnected, {len(decomposed)} of them "
        f"through one gate on the old net, {len(removed)} frozen cells lose every load")
    if arguments.edits:
        with open(arguments.edits, "w") as handle:
            json.dump({"cells": cells, "reconnect": substituted + reconnect, "remove": sorted(removed), "changed": changed, "new": new}, handle, indent=1)
        say(f"wrote {arguments.edits}")


if __name__ == "__main__":
    main()
