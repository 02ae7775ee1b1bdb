#!/usr/bin/env python3
"""Functional difference between the released netlist and a new synthesis.

Registers, macros, clock gates and ports carry the same names in both
netlists. Every net is given a signature by bit-parallel simulation of the
logic between those points, with the same random values on the same
register outputs and inputs. A register, macro pin, clock gate enable or
output port whose input signature differs is a changed point. Its new fan-in
is copied from the new netlist up to the nets that the released netlist
already has (equal signature), and released cells that no longer reach a
point are removed. The result is written as a patch for the ECO stage.
"""

import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

WORDS = 8
SEGMENT = 512
WIDTH = WORDS * SEGMENT
MASK = (1 << WIDTH) - 1

# register, clock gate and macro masters
REGISTER = re.compile(r"^(DFFHQN|DFFASRHQN|SDFH)x\d_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\d+_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fake")
SCAN_FLOP = "SDFHx{drive}_ASAP7_75t_{flavour}"


def fail(message, status=2):
    print(f"netlist_diff: FAIL {message}")
    sys.exit(status)


# liberty functions
class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while self.peek() in ("*", "&") or (self.peek() not in (None, ")", "+", "|", "^", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            node = ("not", self.parse_not())
        else:
            node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return node
        if token in ("0", "1"):
            return ("const", MASK if token == "1" else 0)
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected {token!r}")
        return ("pin", token)

    def pins(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.pins(child) for child in node[1:]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return self.evaluate(values, node[1]) ^ MASK
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


def group_end(text, start, what):
    """Index just past the brace that closes the group opened before start."""
    depth = 1
    braces = re.compile(r"[{}]")
    index = start
    while depth:
        brace = braces.search(text, index)
        if brace is None:
            fail(f"{what} is not closed")
        depth += 1 if brace.group() == "{" else -1
        index = brace.end()
    return index


def read_liberty(paths):
    """Output functions and input pins of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*{", text):
            name = match.group(1)
            end = group_end(text, match.end(), f"{path}: cell {name}")
            body = text[match.end():end]
            functions = {}
            inputs = []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*{", body):
                pin_name = pin.group(1)
                pin_body = body[pin.end():group_end(body, pin.end(), f"{path}: pin {name}/{pin_name}")]
                # attributes of the pin itself, ahead of its first group
                head = pin_body.split("{", 1)[0]
                direction = re.search(r"direction\s*:\s*(\w+)", head)
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin_name)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                if direction.group(1) == "output" and function:
                    functions[pin_name] = function.group(1)
            cells.setdefault(name, (functions, inputs))
    return cells


# netlists
def plain(name):
    # the router's netlist escapes brackets inside escaped names
    return name.replace("\\", "").strip()


def net_name(text):
    text = text.strip()
    constant = re.fullmatch(r"1'b([01])", text)
    if constant:
        return "@const" + constant.group(1)
    return plain(text)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if module is None:
        fail(f"{path}: no module")
    body = module.group(3)
    ports = {}
    for direction, msb, lsb, names in re.findall(r"\b(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body):
        for name in names.replace(",", " ").split():
            if msb:
                for bit in range(int(lsb), int(msb) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s|{[^{}]*}|[^(){}\s])*)\s*\)", connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
            elif net:
                pins[pin] = net_name(net)
        instances[plain(name)] = (master, pins)
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path}: assign statements are not read")
    if not instances:
        fail(f"{path}: no instances")
    return ports, instances


class Design:
    def __init__(self, path, library, ignored=()):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.instances = {name: cell for name, cell in self.instances.items()
                          if not any(pattern.fullmatch(name) for pattern in ignored)}
        self.library = library
        self.macro_pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if master not in library and not MACRO.match(master):
                fail(f"{path}: {name} is a {master}, which no Liberty file gives")
            outputs = self.outputs(master)
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.register_by_key = {register_key(name): name for name in self.instances if self.kind(name) == "register"}
        for constant in ("@const0", "@const1"):
            self.driver[constant] = ("@port", constant)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("@port", port)
            else:
                self.loads[port].append(("@port", port))

    def outputs(self, master):
        if MACRO.match(master):
            return self.macro_outputs(master)
        functions, inputs = self.library[master]
        if REGISTER.match(master):
            return {"QN", "Q"}
        if CLOCK_GATE.match(master):
            return {"GCLK"}
        return set(functions)

    def macro_outputs(self, master):
        # the memories' outputs are their read data buses
        if master not in self.macro_pins:
            self.macro_pins[master] = {pin for cell, pins in self.instances.values() if cell == master
                                       for pin in pins if pin.split("[")[0].endswith("_out")}
        return self.macro_pins[master]

    def kind(self, name):
        master = self.instances[name][0]
        if REGISTER.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "clock_gate"
        if MACRO.match(master):
            return "macro"
        return "logic"


def register_key(name):
    """A register's RTL name, without the suffix that tells its flop kind."""
    return re.sub(r"\$_\w+_$", "", name)


def leaf_value(name, constants):
    if name in constants:
        return MASK if constants[name] else 0
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    # segments with a bias, so that wide ANDs and ORs also see both values
    for segment, ones in enumerate((1, 1, 3, -3, 5, -5, 2, -2)):
        bits = generator.getrandbits(SEGMENT)
        for _ in range(abs(ones) - 1):
            more = generator.getrandbits(SEGMENT)
            bits = bits & more if ones > 0 else bits | more
        value |= bits << (segment * SEGMENT)
    return value


def simulate(design, constants, compiled):
    """Signature of every net."""
    values = {}
    pending = {}
    ready = []
    constants = dict(constants, **{"@const0": 0, "@const1": 1})
    for net, (name, pin) in design.driver.items():
        if name == "@port":
            values[net] = leaf_value(pin, constants)
            continue
        kind = design.kind(name)
        master, pins = design.instances[name]
        if kind == "register":
            state = leaf_value("reg:" + register_key(name), {})
            values[net] = state if pin == "Q" else state ^ MASK
        elif kind in ("clock_gate", "macro"):
            values[net] = leaf_value(f"out:{name}/{pin}", {})
        else:
            expression = compiled[(master, pin)]
            needed = [pins.get(input_pin) for input_pin in expression.pins()]
            if None in needed:
                fail(f"{design.path}: {name}/{pin} has an open input")
            pending[(name, pin)] = [expression, needed]
    waiting = defaultdict(list)
    count = {}
    for key, (expression, needed) in pending.items():
        missing = [net for net in set(needed) if net not in values]
        count[key] = len(missing)
        for net in missing:
            waiting[net].append(key)
        if not missing:
            ready.append(key)
    while ready:
        key = ready.pop()
        name, pin = key
        expression, needed = pending[key]
        master, pins = design.instances[name]
        inputs = {input_pin: values[pins[input_pin]] for input_pin in expression.pins()}
        net = pins[pin]
        values[net] = expression.evaluate(inputs)
        for other in waiting.pop(net, ()):
            count[other] -= 1
            if count[other] == 0:
                ready.append(other)
    unresolved = [key for key, left in count.items() if left]
    if unresolved:
        fail(f"{design.path}: {len(unresolved)} cells in a loop or behind an undriven net, first {unresolved[0]}")
    return values


def compile_functions(library, designs):
    compiled = {}
    for design in designs:
        for name, (master, pins) in design.instances.items():
            if design.kind(name) != "logic":
                continue
            functions, _ = library[master]
            for pin in functions:
                if (master, pin) not in compiled:
                    try:
                        compiled[(master, pin)] = Expression(functions[pin])
                    except ValueError as error:
                        fail(f"{master}/{pin}: {error}")
    return compiled


def points(design):
    """Compare points: data pins of registers, clock gates and macros, and output ports."""
    result = {}
    for name, (master, pins) in design.instances.items():
        kind = design.kind(name)
        if kind == "register":
            result[(register_key(name), "D")] = pins.get("D")
        elif kind == "clock_gate":
            result[(name, "ENA")] = pins.get("ENA")
        elif kind == "macro":
            for pin, net in pins.items():
                if pin not in design.outputs(master) and "clk" not in pin:
                    result[(name, pin)] = net
    for port, direction in design.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            result[("@port", port)] = port
    return result


def clock_root(design, net):
    """The cell that drives a register's clock, through buffers and inverters."""
    for _ in range(64):
        name, pin = design.driver.get(net, (None, None))
        if name is None:
            return None
        if name == "@port":
            return pin
        master = design.instances[name][0]
        if re.match(r"^(BUF|HB|INV)", master):
            net = design.instances[name][1]["A"]
            continue
        return name
    return None


def live_cells(design, sinks):
    """Cells whose outputs reach one of the sink nets."""
    live = set()
    stack = list(sinks)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        name, pin = design.driver.get(net, (None, None))
        if name is None or name == "@port":
            continue
        if design.kind(name) != "logic" or name in live:
            if design.kind(name) == "logic":
                continue
            live.add(name)
            continue
        live.add(name)
        master, pins = design.instances[name]
        for input_pin, input_net in pins.items():
            if input_net != net and design.driver.get(input_net) != (name, input_pin):
                stack.append(input_net)
    return live


def sink_nets(design, replaced):
    nets = []
    for name, (master, pins) in design.instances.items():
        if design.kind(name) == "logic":
            continue
        outputs = design.outputs(master)
        for pin, net in pins.items():
            if pin not in outputs:
                nets.append(replaced.get((name, pin), net))
    for port, direction in design.ports.items():
        if direction == "output":
            nets.append(replaced.get(("@port", port), port))
    return nets


class Blif:
    """Both netlists' logic between the points, as one network of small gates."""

    def __init__(self):
        self.lines = []
        self.inputs = {}
        self.count = 0

    def node(self, inputs, cover):
        self.count += 1
        name = f"n{self.count}"
        self.lines.append(".names " + " ".join(inputs + [name]))
        self.lines.extend(cover)
        return name

    def leaf(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"i{len(self.inputs)}"
        return self.inputs[key]

    def constant(self, value):
        return self.node([], ["1"] if value else [])

    def expression(self, tree, pins):
        kind = tree[0]
        if kind == "pin":
            return pins[tree[1]]
        if kind == "const":
            return self.constant(tree[1])
        if kind == "not":
            return self.node([self.expression(tree[1], pins)], ["0 1"])
        left = self.expression(tree[1], pins)
        right = self.expression(tree[2], pins)
        cover = {"and": ["11 1"], "or": ["1- 1", "-1 1"], "xor": ["10 1", "01 1"]}[kind]
        return self.node([left, right], cover)

    def design(self, design, constants, compiled):
        """Nodes for every net of a design."""
        names = {}
        for net, (name, pin) in design.driver.items():
            if name == "@port":
                if pin in constants or pin.startswith("@const"):
                    value = constants.get(pin, pin == "@const1")
                    names[net] = self.constant(value)
                else:
                    names[net] = self.leaf("port:" + pin)
            elif design.kind(name) == "register":
                state = self.leaf("reg:" + register_key(name))
                names[net] = state if pin == "Q" else self.node([state], ["0 1"])
            elif design.kind(name) in ("clock_gate", "macro"):
                names[net] = self.leaf(f"out:{name}/{pin}")

        def resolve(net):
            if net in names:
                return names[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in names:
                    stack.pop()
                    continue
                name, pin = design.driver[current]
                master, pins = design.instances[name]
                expression = compiled[(master, pin)]
                waiting = [pins[input_pin] for input_pin in expression.pins() if pins[input_pin] not in names]
                if waiting:
                    if len(stack) > 200000:
                        fail(f"{design.path}: a loop through {name}")
                    stack.extend(waiting)
                    continue
                names[current] = self.expression(expression.tree, {input_pin: names[pins[input_pin]]
                                                                   for input_pin in expression.pins()})
                stack.pop()
            return names[net]
        return resolve


def run_abc(work, stem, blif, outputs, commands):
    os.makedirs(work, exist_ok=True)
    miter = os.path.join(work, stem + ".blif")
    with open(miter, "w") as handle:
        handle.write(".model miter\n.inputs " + " ".join(blif.inputs.values() or ["unused"]) + "\n")
        handle.write(".outputs " + " ".join(outputs) + "\n")
        handle.write("\n".join(blif.lines) + "\n.end\n")
    script = commands(miter)
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    log = os.path.join(work, stem + ".log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"the miter did not run, see {log}")
    return result.stdout


def compare_nets(released, new, pairs, constants, compiled, work, stem, bulk):
    """For each (released net, new net): equal, differ or unknown.

    bulk sweeps all pairs at once and can only prove; otherwise each pair is
    given to the SAT solver alone, which also finds a difference."""
    blif = Blif()
    old_net = blif.design(released, constants, compiled)
    new_net = blif.design(new, constants, compiled)
    outputs = []
    for index, (left, right) in enumerate(pairs):
        blif.lines.append(f".names {old_net(left)} {new_net(right)} d{index}")
        blif.lines.extend(["10 1", "01 1"])
        outputs.append(f"d{index}")
    if not outputs:
        return []
    if bulk:
        reduced = os.path.join(work, stem + "_reduced.blif")
        if os.path.exists(reduced):
            os.remove(reduced)
        run_abc(work, stem, blif, outputs,
                lambda miter: f"read_blif {miter}; strash; fraig -C 1000; write_blif {reduced}")
        if not os.path.exists(reduced):
            fail(f"the miter wrote no result, see {work}/{stem}.log")
        with open(reduced) as handle:
            text = handle.read()
        zero = set()
        for match in re.finditer(r"^\.names (d\d+)\n((?:[ 01-]*\n)*)", text, re.M):
            cover = [line.strip() for line in match.group(2).splitlines() if line.strip()]
            if not cover or cover == ["0"]:
                zero.add(match.group(1))
        return ["equal" if output in zero else "unknown" for output in outputs]
    output = run_abc(work, stem, blif, outputs, lambda miter: " ".join(
        f"read_blif {miter}; strash; cone -O {index}; sat -C 100000;" for index in range(len(outputs))))
    answers = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", output, re.M)
    if len(answers) != len(outputs):
        fail(f"the solver gave {len(answers)} answers for {len(outputs)} pairs, see {work}/{stem}.log")
    return [{"UNSATISFIABLE": "equal", "SATISFIABLE": "differ", "UNDECIDED": "unknown"}[answer] for answer in answers]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-exclude", nargs="*", default=[], help="register patterns that stay plain flops")
    parser.add_argument("--ignore", nargs="*", default=[], help="instance patterns left out of both netlists")
    parser.add_argument("--work", required=True, help="folder for the miter")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", help="also write the released netlist with the patch applied")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    ignored = [re.compile(pattern.replace(".", r"\.").replace("*", ".*")) for pattern in arguments.ignore]
    released = Design(arguments.released, library, ignored)
    new = Design(arguments.new, library, ignored)
    compiled = compile_functions(library, [released, new])

    # functional mode
    # only scan_en is held, as in the sign-off's comparison; test_mode stays free
    constants = {"scan_en": 0}
    old_values = simulate(released, constants, compiled)
    new_values = simulate(new, constants, compiled)

    old_points = points(released)
    new_points = points(new)
    missing = sorted(point for point in old_points if point not in new_points)
    if missing:
        fail(f"the new netlist lacks {len(missing)} points of the released one, first {missing[0]}")

    # Random values miss rare conditions, so a point is changed unless a proof says equal. A sweep of all
    # points proves most, the solver takes the rest one by one, and a point that it cannot decide (wide
    # XOR trees built two ways) is left to the equivalence proof of the final netlist, and listed.
    changed = []
    added_points = []
    common = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            added_points.append(point)
        elif net is None or old_points[point] is None:
            if net != old_points[point]:
                changed.append(point)
        elif new_values[net] != old_values[old_points[point]]:
            changed.append(point)
        else:
            common.append(point)
    swept = compare_nets(released, new, [(old_points[point], new_points[point]) for point in common],
                         constants, compiled, arguments.work, "sweep", bulk=True)
    left = [point for point, answer in zip(common, swept) if answer != "equal"]
    solved = compare_nets(released, new, [(old_points[point], new_points[point]) for point in left],
                          constants, compiled, arguments.work, "points", bulk=False)
    undecided = []
    for point, answer in zip(left, solved):
        if answer == "differ":
            changed.append(point)
        elif answer == "unknown":
            undecided.append(point)
    changed.sort()
    print(f"netlist_diff: {len(common) - len(left)} points proved by the sweep, {len(left)} given to the solver, "
          f"{len(undecided)} undecided")

    # released nets by signature, cell-driven nets first, then by fewest loads
    by_signature = defaultdict(list)
    for net, value in old_values.items():
        by_signature[value].append(net)
    for nets in by_signature.values():
        nets.sort(key=lambda net: (released.driver[net][0] == "@port", len(released.loads[net]), net))

    def released_name(point):
        name, pin = point
        return (released.register_by_key.get(name, name), pin)

    def build(rejected):
        """Cells to add, with each new net mapped to a released net where one has its signature."""
        mapped = {}
        added = {}
        order = []
        proposals = {}

        def old_candidate(net):
            value = new_values[net]
            name, pin = new.driver[net]
            if name != "@port" and new.kind(name) == "register":
                # a register output maps only to the same register's output
                old_name = released.register_by_key.get(register_key(name))
                if old_name is not None:
                    return released.instances[old_name][1].get(pin)
                return None
            if value in (0, MASK):
                # a constant signature can come from a rare condition, so a tie is proved like any net
                wanted = "TIEHI" if value else "TIELO"
                for candidate in by_signature.get(value, []):
                    driver = released.driver[candidate][0]
                    if driver != "@port" and released.instances[driver][0].startswith(wanted):
                        if (candidate, net) in rejected:
                            return None
                        proposals[(candidate, net)] = None
                        return candidate
                return None
            for candidate in by_signature.get(value, []):
                if (candidate, net) not in rejected:
                    proposals[(candidate, net)] = None
                    return candidate
            return None

        def map_net(net):
            if net in mapped:
                return mapped[net]
            name, pin = new.driver[net]
            if name == "@port" or new.kind(name) != "register" or register_key(name) in released.register_by_key:
                candidate = old_candidate(net)
                if candidate is not None:
                    mapped[net] = candidate
                    return candidate
            if name == "@port":
                fail(f"input port {pin} has no net in the released netlist")
            if new.kind(name) in ("macro", "clock_gate"):
                fail(f"{name}/{pin} would have to be added, which the ECO does not do")
            eco_net = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")
            mapped[net] = eco_net
            if name not in added:
                master, pins = new.instances[name]
                added[name] = None
                connections = {}
                for cell_pin, cell_net in pins.items():
                    if cell_pin in new.outputs(master):
                        connections[cell_pin] = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", cell_net).strip("_")
                for cell_pin, cell_net in pins.items():
                    if cell_pin not in new.outputs(master) and cell_pin != "CLK":
                        connections[cell_pin] = map_net(cell_net)
                if new.kind(name) == "register":
                    connections["CLK"] = "@clock:" + str(clock_root(new, pins["CLK"]))
                added[name] = (master, connections)
                order.append(name)
            return eco_net

        replaced = {}
        for point in changed:
            name, pin = point
            if name == "@port":
                fail(f"output port {pin} changes, which the ECO does not do")
            replaced[released_name(point)] = map_net(new_points[point])
        for point in added_points:
            key, pin = point
            name = new.register_by_key.get(key)
            if name is None:
                fail(f"new point {key}/{pin} is not a register")
            map_net(new_points[point])
            if name not in added:
                map_net(new.instances[name][1].get("QN") or new.instances[name][1].get("Q"))
        return added, order, replaced, list(proposals)

    # A released net is taken for a new one only when the solver proves them equal. A refused pair
    # sends the copy one level deeper, until every reuse is proved.
    rejected = set()
    proved = set()
    for round_number in range(1, 50):
        added, order, replaced, proposals = build(rejected)
        unproved = [pair for pair in proposals if pair not in proved]
        if not unproved:
            break
        answers = compare_nets(released, new, unproved, constants, compiled, arguments.work,
                               f"reuse_{round_number}", bulk=False)
        for pair, answer in zip(unproved, answers):
            if answer == "equal":
                proved.add(pair)
            else:
                rejected.add(pair)
        print(f"netlist_diff: reuse round {round_number}: {len(unproved)} pairs, "
              f"{sum(answer == 'equal' for answer in answers)} proved")
    else:
        fail("the reuse of released nets did not settle in 50 rounds")
    replaced = {point: net for point, net in replaced.items() if released.instances[point[0]][1].get(point[1]) != net}

    # registers in released and new flops
    for name in list(added):
        master, connections = added[name]
        match = REGISTER.match(master)
        if match and master.startswith("DFFHQN"):
            excluded = any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), name)
                           for pattern in arguments.scan_exclude)
            if not excluded:
                drive = re.search(r"x(\d)", master).group(1)
                connections["SE"] = "@scan_enable"
                connections["SI"] = "@scan_chain"
                added[name] = (SCAN_FLOP.format(drive=drive, flavour=match.group(2)), connections)

    # released cells that no longer reach a point
    before = live_cells(released, sink_nets(released, {}))
    # The new cells' inputs on released nets keep those nets' drivers. A released
    # net can itself carry the prefix of new nets, from an earlier ECO.
    new_nets = {net for master, connections in added.values() for pin, net in connections.items()
                if pin in library.get(master, ({}, []))[0] or pin in ("QN", "Q")}
    reused = [net for master, connections in added.values() for net in connections.values()
              if net not in new_nets and not net.startswith("@")]
    after_sinks = [net for net in sink_nets(released, replaced) + reused if net in released.driver]
    after = live_cells(released, after_sinks)
    removed = sorted(before - after)

    # check: the patched released netlist gives the new signatures
    patched_values = dict(old_values)
    pending = list(order)
    for name in pending:
        master, connections = added[name]
        if REGISTER.match(master):
            state = leaf_value("reg:" + register_key(name), {})
            for pin, net in connections.items():
                if pin in ("QN", "Q"):
                    patched_values[net] = state if pin == "Q" else state ^ MASK
    progress = True
    while pending and progress:
        progress = False
        for name in list(pending):
            master, connections = added[name]
            if REGISTER.match(master):
                pending.remove(name)
                continue
            functions, _ = library[master]
            inputs = {}
            for pin, net in connections.items():
                if pin not in functions:
                    inputs[pin] = patched_values.get(net)
            if None in inputs.values():
                continue
            for pin in functions:
                patched_values[connections[pin]] = Expression(functions[pin]).evaluate(inputs)
            pending.remove(name)
            progress = True
    if pending:
        fail(f"added cells in a loop: {pending[:3]}")
    for point, net in new_points.items():
        if point in old_points:
            patched_net = replaced.get(released_name(point), old_points[point])
            if patched_net is not None and patched_values.get(patched_net) != new_values[net]:
                fail(f"after the patch {point[0]}/{point[1]} still differs")

    with open(arguments.out, "w") as handle:
        handle.write(f"# generated by eco/netlist_diff.py from {arguments.released} and {arguments.new}\n")
        handle.write(f"# changed points {len(changed)}, new registers {len(added_points)}, "
                     f"cells added {len(added)}, cells removed {len(removed)}\n")
        for point in changed:
            handle.write(f"# changed {point[0]}/{point[1]}\n")
        for point in undecided:
            handle.write(f"# undecided, equal on {WIDTH} random vectors {point[0]}/{point[1]}\n")
        for name in removed:
            handle.write(f"remove {name} {released.instances[name][0]}\n")
        # registers keep their RTL names, other new cells take the prefix of the new nets
        def cell_name(name):
            return name if REGISTER.match(added[name][0]) else "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
        for name in order:
            master, connections = added[name]
            handle.write(f"add {cell_name(name)} {master}\n")
        for name in order:
            master, connections = added[name]
            for pin, net in sorted(connections.items()):
                handle.write(f"connect {cell_name(name)} {pin} {net}\n")
        for (name, pin), net in sorted(replaced.items()):
            handle.write(f"reconnect {name} {pin} {released.instances[name][1].get(pin)} {net}\n")
    if arguments.netlist:
        write_patched(arguments.released, arguments.netlist, released, added, order, replaced, removed, cell_name)
    print(f"netlist_diff: {len(changed)} changed points, {len(added_points)} new points, "
          f"{len(added)} cells added, {len(removed)} removed")
    for point in changed:
        print(f"  changed {point[0]}/{point[1]}")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", name) else "\\" + name + " "


def write_patched(source, path, released, added, order, replaced, removed, cell_name):
    """The released netlist with the patch applied, for a netlist without scan or clock tree."""
    with open(source) as handle:
        text = handle.read()
    end = text.rindex("endmodule")
    body = text[:end]
    spelled = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;\n?", re.S | re.M)
    for match in pattern.finditer(body):
        for net in re.findall(r"\.\w+\s*\(\s*((?:\\\S+\s|[^(){}\s,])*)\s*\)", match.group(3)):
            spelled.setdefault(net_name(net), net.strip() + (" " if net.startswith("\\") else ""))

    def net_text(net):
        if net.startswith("@clock:"):
            root = net[len("@clock:"):]
            if root in released.instances:
                master, pins = released.instances[root]
                outputs = [pins[pin] for pin in released.outputs(master) if pin in pins]
                if len(outputs) != 1:
                    fail(f"clock root {root} has no single output")
                net = outputs[0]
            else:
                net = root
        if net.startswith("@const"):
            return "1'b" + net[-1]
        if net.startswith("@"):
            fail(f"{net} cannot be written into a netlist without scan")
        return spelled.get(net, verilog_name(net))

    rewired = defaultdict(dict)
    for (name, pin), net in replaced.items():
        rewired[name][pin] = net
    gone = set(removed)
    pieces = []
    last = 0
    for match in pattern.finditer(body):
        master, name = match.group(1), plain(match.group(2))
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        if name in gone:
            pieces.append(body[last:match.start()])
            last = match.end()
        elif name in rewired:
            block = match.group(0)
            for pin, net in rewired[name].items():
                block, count = re.subn(r"(\.%s\s*\()\s*(?:\\\S+\s|[^(){}\s])*\s*(\))" % pin,
                                       lambda found: found.group(1) + net_text(net) + found.group(2), block)
                if count != 1:
                    fail(f"{name}/{pin} not found once in {source}")
            pieces.append(body[last:match.start()] + block)
            last = match.end()
    pieces.append(body[last:])
    lines = ["", "  // cells of the engineering change"]
    wires = sorted({net for name in order for net in added[name][1].values() if net.startswith("eco_")})
    lines += [f"  wire {verilog_name(net)};" for net in wires]
    for name in order:
        master, connections = added[name]
        pins = ",\n".join(f"    .{pin}({net_text(net)})" for pin, net in sorted(connections.items()))
        lines.append(f"  {master} {verilog_name(cell_name(name))} (\n{pins}\n  );")
    with open(path, "w") as handle:
        handle.write("".join(pieces).rstrip() + "\n" + "\n".join(lines) + "\n" + text[end:])


if __name__ == "__main__":
    main()
