#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import json
import os
import random
import re
import subprocess
import sys
import tempfile

HELD_LOW = ("scan_en", "scan_mode")
WORDS = 32  # simulation patterns, in 64-bit words
MASK = (1 << (64 * WORDS)) - 1

# Yosys gates of the patch and the spare masters that implement them, pins in Yosys order
SPARE_GATES = {
    "$_NOT_": ("INVx1_ASAP7_75t_L", ["A"], "Y"),
    "$_BUF_": ("BUFx2_ASAP7_75t_L", ["A"], "Y"),
    "$_NAND_": ("NAND2xp5_ASAP7_75t_L", ["A", "B"], "Y"),
    "$_NOR_": ("NOR2xp33_ASAP7_75t_L", ["A", "B"], "Y"),
    "$_XOR_": ("XOR2xp5_ASAP7_75t_L", ["A", "B"], "Y"),
    "$_AOI3_": ("AOI21xp5_ASAP7_75t_L", ["A1", "A2", "B"], "Y"),
    "$_OAI3_": ("OAI21xp5_ASAP7_75t_L", ["A1", "A2", "B"], "Y"),
    "$_AOI4_": ("AOI22xp5_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], "Y"),
}
SPARE_FLOP = "DFFHQNx1_ASAP7_75t_L"


def fail(message):
    print(f"metal_patch: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    fail("unbalanced braces in a Liberty file")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cell = {"pins": {}, "state": None}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                cell["pins"][pin.group(1)] = {
                    "direction": direction.group(1) if direction else None,
                    "function": function.group(1) if function else None,
                }
            flop = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{', body)
            latch = re.search(r'\blatch\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{', body)
            if flop:
                flop_body = group_body(body, flop.end() - 1)
                next_state = re.search(r'\bnext_state\s*:\s*"([^"]*)"', flop_body)
                cell["state"] = (flop.group(1), flop.group(2), next_state.group(1) if next_state else None)
            elif latch:
                cell["state"] = (latch.group(1), latch.group(2), None)
            cell["gate"] = "clock_gating_integrated_cell" in body
            cells[name] = cell
    return cells


# Liberty expressions to Python over bit-parallel integers, and to SMT-LIB
def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[()!'*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                fail(f"unbalanced expression {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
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

    tree = disjunction()
    if position != len(tokens):
        fail(f"cannot parse Liberty function {text}")
    return tree


def evaluate(tree, values, mask=MASK):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values, mask) ^ mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return f"({operator} {smt(tree[1], names)} {smt(tree[2], names)})"


# NETLIST
class Netlist:
    """A flat gate netlist from Yosys's JSON, with every net bit's driver and function."""

    def __init__(self, path, top, library, liberty_files, work):
        json_path = os.path.join(work, os.path.basename(path) + ".json")
        script = "".join(f"read_liberty -lib {lib}\n" for lib in liberty_files)
        script += f"read_verilog -defer {path}\nhierarchy -top {top}\nwrite_json {json_path}\n"
        script_path = json_path + ".ys"
        with open(script_path, "w") as handle:
            handle.write(script)
        result = subprocess.run(["yosys", "-q", "-s", script_path], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"yosys could not read {path}: {result.stderr.strip()[-400:]}")
        with open(json_path) as handle:
            module = json.load(handle)["modules"][top]
        self.path = path
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}    # bit -> (kind, name, pin, index)
        self.loads = {}     # bit -> [(cell, pin, index)]
        self.function = {}  # bit -> (cell, output pin) for combinational drivers
        self.endpoints = {}  # endpoint name -> bit
        self.free = {}      # bit -> free variable name
        self.constant = {}  # bit -> 0 or 1
        self.library = library
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = f"{name}[{index}]" if len(port["bits"]) > 1 else name
                if port["direction"] == "input":
                    if isinstance(bit, str):
                        continue
                    self.driver[bit] = ("port", name, None, index)
                    if name in HELD_LOW:
                        self.constant[bit] = 0
                    else:
                        self.free[bit] = f"port:{label}"
                else:
                    self.endpoints[f"port:{label}"] = bit
        for name, cell in list(self.cells.items()):
            kind = cell["type"]
            # Fill and taps have no signal pin and no Liberty cell
            if kind not in library and not cell["connections"]:
                del self.cells[name]
                continue
            if kind not in library:
                fail(f"{path}: no Liberty cell for {kind} ({name})")
            model = library[kind]
            opaque = model["state"] or model["gate"] or self.is_macro(kind)
            for pin, bits in cell["connections"].items():
                info = model["pins"].get(pin)
                direction = info["direction"] if info else cell["port_directions"].get(pin)
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    label = f"{name}/{pin}" + (f"[{index}]" if len(bits) > 1 else "")
                    if direction == "output":
                        self.driver[bit] = ("cell", name, pin, index)
                        if opaque:
                            self.free[bit] = f"out:{label}"
                        else:
                            self.function[bit] = (name, pin)
                        continue
                    self.loads.setdefault(bit, []).append((name, pin, index))
                    # Data pins of registers, clock gates and macros are compared. Clock and scan pins
                    # are not, since scan is held off and both netlists share the clock ports.
                    if opaque and pin not in ("CLK", "SE", "SI"):
                        self.endpoints[f"in:{label}"] = bit
        self.trees = {}
        for bit, (name, pin) in self.function.items():
            kind = self.cells[name]["type"]
            key = (kind, pin)
            if key not in self.trees:
                self.trees[key] = parse_expression(self.library[kind]["pins"][pin]["function"])

    def is_macro(self, kind):
        model = self.library[kind]
        return not model["state"] and not model["gate"] and all(
            info["function"] is None for info in model["pins"].values() if info["direction"] == "output")

    def inputs_of(self, bit):
        name, pin = self.function[bit]
        cell = self.cells[name]
        return {input_pin: cell["connections"][input_pin][0] for input_pin in cell["connections"]
                if input_pin != pin and self.library[cell["type"]]["pins"].get(input_pin, {}).get("direction") == "input"}

    def value(self, bit, values, mask=MASK):
        if isinstance(bit, str):
            return mask if bit == "1" else 0
        return values[bit]

    def simulate(self, variables, mask=MASK):
        values = {}
        for bit, constant in self.constant.items():
            values[bit] = mask if constant else 0
        for bit, name in self.free.items():
            values[bit] = variables(name)
        order = self.order()
        for bit in order:
            name, pin = self.function[bit]
            kind = self.cells[name]["type"]
            pins = {input_pin: self.value(input_bit, values, mask) for input_pin, input_bit in self.inputs_of(bit).items()}
            values[bit] = evaluate(self.trees[(kind, pin)], pins, mask)
        return values

    def add_pattern(self, values, slot, assignment, fallback):
        """Pattern slot of every signature set to one more input assignment, such as a counterexample."""
        single = self.simulate(lambda name: int(assignment[name]) if name in assignment
                               else (fallback(name) >> slot) & 1, 1)
        keep = MASK ^ (1 << slot)
        for bit, value in single.items():
            values[bit] = (values.get(bit, 0) & keep) | (value << slot)

    def order(self):
        if hasattr(self, "_order"):
            return self._order
        done = set(self.free) | set(self.constant)
        order = []
        for start in self.function:
            if start in done:
                continue
            stack = [(start, False)]
            while stack:
                bit, expanded = stack.pop()
                if bit in done:
                    continue
                if expanded:
                    done.add(bit)
                    order.append(bit)
                    continue
                stack.append((bit, True))
                for input_bit in self.inputs_of(bit).values():
                    if isinstance(input_bit, str) or input_bit in done:
                        continue
                    if input_bit not in self.function:
                        fail(f"{self.path}: net bit {input_bit} has no driver")
                    stack.append((input_bit, False))
        self._order = order
        return order

    def cone(self, bit, cuts):
        """Bits of the combinational cone of bit, down to free variables, constants and cuts."""
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if isinstance(current, str) or current in seen:
                continue
            seen.add(current)
            if current in cuts or current not in self.function:
                continue
            stack.extend(self.inputs_of(current).values())
        return seen


# SIMULATION
def random_patterns(seed):
    """Each free variable gets 2,048 patterns, dense and sparse ones mixed, so that narrow decodes are met."""
    generator = random.Random(seed)
    cache = {}

    def word(density):
        bits = generator.getrandbits(64)
        for _ in range(density):
            bits &= generator.getrandbits(64)
        return bits

    def variable(name):
        if name not in cache:
            value = 0
            for index in range(WORDS):
                density = (0, 0, 2, 2, 4, 4, 6, 1)[index % 8]
                bits = word(density)
                if index % 16 >= 8:
                    bits ^= (1 << 64) - 1
                value |= bits << (64 * index)
            cache[name] = value
        return cache[name]

    return variable


# PROOF
class Prover:
    """z3 over SMT-LIB, one query a miter of two cones with shared free and cut variables."""

    def __init__(self, timeout_ms):
        try:
            self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                            text=True, bufsize=1)
        except FileNotFoundError:
            fail("z3 is not installed")
        self.declared = set()
        self.send(f"(set-option :timeout {timeout_ms})\n")
        self.queries = 0

    def send(self, text):
        self.process.stdin.write(text)
        self.process.stdin.flush()

    def declare(self, names):
        fresh = [name for name in names if name not in self.declared]
        if fresh:
            self.send("".join(f"(declare-const {name} Bool)\n" for name in fresh))
            self.declared.update(fresh)

    def check(self, shared, local, goal, model=None):
        """sat, unsat or unknown. On sat, model (a dict) gets the free variables' values."""
        self.declare(shared)
        self.send("(push 1)\n" + "".join(local) + f"(assert {goal})\n(check-sat)\n")
        self.queries += 1
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            fail(f"z3 answered {answer!r}")
        free = sorted(name for name in shared if name.startswith("|v:"))
        if answer == "sat" and model is not None and free:
            self.send(f"(get-value ({' '.join(free)}))\n")
            text = ""
            while text.count("(") == 0 or text.count("(") != text.count(")"):
                text += self.process.stdout.readline()
            for name, value in re.findall(r"\(\|v:([^|]*)\|\s+(true|false)\)", text):
                model[name] = value == "true"
        self.send("(pop 1)\n")
        return answer


def symbol(text):
    return "|" + text.replace("|", "_").replace("\\", "_") + "|"


def encode(netlist, bit, cuts, prefix, shared, local, names=None):
    """SMT name of bit, with its cone's definitions added to local. names holds the bits already
    defined in this query."""
    if isinstance(bit, str):
        return "true" if bit == "1" else "false"
    if bit in cuts:
        name, inverted = cuts[bit]
        shared.add(name)
        return f"(not {name})" if inverted else name
    if bit in netlist.constant:
        return "true" if netlist.constant[bit] else "false"
    if bit in netlist.free:
        name = symbol("v:" + netlist.free[bit])
        shared.add(name)
        return name
    if names is None:
        names = {}
    if bit in names:
        return names[bit]
    stack = [bit]
    while stack:
        current = stack[-1]
        inputs = netlist.inputs_of(current)
        pending = [input_bit for input_bit in inputs.values()
                   if not isinstance(input_bit, str) and input_bit not in names and input_bit not in cuts
                   and input_bit not in netlist.constant and input_bit not in netlist.free]
        if pending:
            stack.extend(pending)
            continue
        stack.pop()
        if current in names:
            continue
        pin_names = {}
        for pin, input_bit in inputs.items():
            pin_names[pin] = encode(netlist, input_bit, cuts, prefix, shared, local) \
                if (isinstance(input_bit, str) or input_bit in cuts or input_bit in netlist.constant
                    or input_bit in netlist.free) else names[input_bit]
        cell, pin = netlist.function[current]
        tree = netlist.trees[(netlist.cells[cell]["type"], pin)]
        names[current] = f"{prefix}{current}"
        local.append(f"(declare-const {names[current]} Bool)\n(assert (= {names[current]} {smt(tree, pin_names)}))\n")
    return names[bit]


def prove_equal(prover, new, new_bit, base, base_bit, inverted, new_cuts, base_cuts):
    shared = set()
    local = []
    left = encode(new, new_bit, new_cuts, "n", shared, local)
    right = encode(base, base_bit, base_cuts, "b", shared, local)
    if inverted:
        right = f"(not {right})"
    return prover.check(shared, local, f"(not (= {left} {right}))")


# MATCHING
def match_nets(new, base, prover, report):
    """Every net bit of the new netlist with a base net bit of the same function, proved, as cuts."""
    variables = random_patterns(1)
    new_values = new.simulate(variables)
    base_values = base.simulate(variables)

    # Base bits by pattern, the ones nearest the inputs first
    depth = {}
    for bit in base.order():
        depth[bit] = 1 + max([depth.get(input_bit, 0) for input_bit in base.inputs_of(bit).values()
                              if not isinstance(input_bit, str)], default=0)
    by_pattern = {}
    for bit, value in base_values.items():
        by_pattern.setdefault(value, []).append(bit)
    for bits in by_pattern.values():
        bits.sort(key=lambda bit: depth.get(bit, 0))

    new_cuts = {}
    base_cuts = {}
    matched = {}  # new bit -> (base bit, inverted)
    base_free = {name: bit for bit, name in base.free.items()}
    for bit, name in new.free.items():
        if name in base_free:
            matched[bit] = (base_free[name], False)
    counts = {"unsat": 0, "sat": 0, "unknown": 0}
    for bit in new.order():
        value = new_values[bit]
        candidates = [(base_bit, False) for base_bit in by_pattern.get(value, [])]
        candidates += [(base_bit, True) for base_bit in by_pattern.get(value ^ MASK, [])]
        for base_bit, inverted in candidates[:4]:
            answer = prove_equal(prover, new, bit, base, base_bit, inverted, new_cuts, base_cuts)
            if answer == "sat":
                # The cuts may hide a real match, so the whole cones decide
                answer = prove_equal(prover, new, bit, base, base_bit, inverted, {}, {})
            counts[answer] += 1
            if answer == "unsat":
                matched[bit] = (base_bit, inverted)
                if base_bit in base_cuts:
                    cut, base_inverted = base_cuts[base_bit]
                    new_cuts[bit] = (cut, base_inverted != inverted)
                else:
                    cut = symbol(f"c:{bit}")
                    new_cuts[bit] = (cut, False)
                    base_cuts[base_bit] = (cut, inverted)
                break
    report.append(f"matching: {len(new.order())} gate outputs of the new netlist, {len(matched)} bits with a "
                  f"proved base net (free variables included), {prover.queries} proofs "
                  f"({counts['unsat']} equal, {counts['sat']} differ, {counts['unknown']} undecided)")
    return matched, new_values, base_values, new_cuts, base_cuts


# CHANGES
def changed_endpoints(new, base, matched, new_values, base_values, prover):
    changed = []
    added = []
    for name, bit in sorted(new.endpoints.items()):
        if name not in base.endpoints:
            added.append(name)
            continue
        base_bit = base.endpoints[name]
        if isinstance(bit, str) or isinstance(base_bit, str):
            if new.value(bit, new_values) != base.value(base_bit, base_values):
                changed.append(name)
            continue
        if new_values.get(bit) != base_values.get(base_bit):
            changed.append(name)
            continue
        if matched.get(bit) == (base_bit, False):
            continue
        answer = prove_equal(prover, new, bit, base, base_bit, False, {}, {})
        if answer == "unknown":
            fail(f"the proof that {name} is unchanged is undecided")
        if answer == "sat":
            changed.append(name)
    removed = sorted(set(base.endpoints) - set(new.endpoints))
    return changed, added, removed


# PATCH
class Patch:
    """Gates of the new netlist between the changed endpoints and the nets that the base already has. An
    unmatched gate output is first sought as an AND or OR of a few base nets, which a proof then confirms."""

    def __init__(self, new, base, matched, new_values, base_values, prover, new_cuts, base_cuts):
        self.new = new
        self.base = base
        self.matched = matched
        self.new_values = new_values
        self.base_values = base_values
        self.prover = prover
        self.new_cuts = new_cuts
        self.base_cuts = base_cuts
        self.base_free = {name: bit for bit, name in base.free.items()}
        self.nodes = set()   # new bits kept as gates of the new netlist
        self.pairs = {}      # new bit -> (operation, [(base bit, inverted), ...])
        self.leaves = {}     # new bit -> ("base", base bit, inverted) or ("register", name)
        self.base_bits = [bit for bit in base_values if bit in base.function or bit in base.free]
        # New registers' outputs may join a cover too, under negative numbers
        self.registers = {}
        for new_bit, name in new.free.items():
            if name not in self.base_free and name.startswith("out:"):
                self.registers[-1 - len(self.registers)] = new_bit
        self.cover_tries = 0
        self.patterns_added = 0
        self.index_patterns = None
        self.variables = random_patterns(1)

    def leaf_of(self, bit):
        if bit in self.matched:
            base_bit, inverted = self.matched[bit]
            return ("base", base_bit, inverted)
        if bit in self.new.free:
            name = self.new.free[bit]
            if name in self.base_free:
                return ("base", self.base_free[name], False)
            if name.startswith("out:"):
                return ("register", name[4:])
            fail(f"the new netlist's input {name} is not in the base")
        return None

    def find_cover(self, bit):
        """A cover that a proof confirms. Each counterexample becomes a new simulation pattern, so that
        the next choice avoids it."""
        for attempt in range(6):
            cover = self.choose_cover(bit)
            if cover is None:
                return None
            self.cover_tries += 1
            model = {}
            if self.prove_cover(bit, *cover, model):
                return cover
            if not model:
                return None
            slot = 64 * WORDS - 1 - (self.patterns_added % 64)
            self.patterns_added += 1
            self.new.add_pattern(self.new_values, slot, model, self.variables)
            self.base.add_pattern(self.base_values, slot, model, self.variables)
        return None

    def value_of(self, net):
        return self.base_values[net] if net >= 0 else self.new_values[self.registers[net]]

    def pool(self):
        """Every base net, and every new register's output, with its pattern in both polarities."""
        items = []
        for net in self.base_bits + list(self.registers):
            value = self.value_of(net)
            for inverted in (False, True):
                signal = value ^ MASK if inverted else value
                if signal not in (0, MASK):
                    items.append((net, inverted, signal))
        return items

    def local_nets(self, bit):
        """Base nets, and new registers, whose free variables all lie below bit, one for each pattern."""
        if not hasattr(self, "base_support"):
            self.supports()
        support = self.new_support[bit]
        found = {}
        for net in self.base_bits:
            if self.base_support.get(net, 0) & ~support == 0:
                value = self.base_values[net]
                if value not in (0, MASK):
                    found.setdefault(value, net)
        for net, new_bit in self.registers.items():
            if self.new_support[new_bit] & ~support == 0:
                found.setdefault(self.new_values[new_bit], net)
        return [(net, value) for value, net in found.items()]

    def xor_items(self, nets, care, wanted):
        """XOR and XNOR of two nets whose value on the care patterns is wanted there."""
        groups = {}
        for net, value in nets:
            groups.setdefault(value & care, []).append((net, value))
        items = []
        for key, group in groups.items():
            partners = groups.get(key ^ wanted, [])
            for first, (net_a, value_a) in enumerate(group[:300]):
                for net_b, value_b in partners[:300]:
                    if wanted == 0 and net_b <= net_a:
                        continue
                    if net_a == net_b:
                        continue
                    items.append((("xor", [("net", net_a, False), ("net", net_b, False)]), value_a ^ value_b))
            if len(items) > 200000:
                break
            if wanted:
                continue
            # XNOR: the two nets differ on every care pattern
            for net_a, value_a in group[:300]:
                for net_b, value_b in groups.get(key ^ care, [])[:300]:
                    if net_b <= net_a:
                        continue
                    items.append((("xor", [("net", net_a, True), ("net", net_b, False)]), value_a ^ value_b ^ MASK))
        return items

    def choose_cover(self, bit):
        """The target as one net, the XOR of two, an AND of nets that it implies (with at most one OR term
        for what they let through), or an OR of nets that imply it (with at most one AND term for what
        they miss), chosen greedily by their patterns."""
        target = self.new_values[bit]
        if target in (0, MASK):
            return None
        if self.index_patterns != self.patterns_added:
            self.by_pattern = {}
            for net in self.base_bits + list(self.registers):
                self.by_pattern.setdefault(self.value_of(net), net)
            self.index_patterns = self.patterns_added
        for net in self.base_bits + list(self.registers):
            other = self.by_pattern.get(target ^ self.value_of(net))
            if other is not None and other != net:
                return ("xor", [("net", net, False), ("net", other, False)])
        items = self.pool()
        above = sorted((item for item in items if target & ~item[2] & MASK == 0), key=lambda item: item[2].bit_count())
        below = sorted((item for item in items if item[2] & ~target & MASK == 0), key=lambda item: -item[2].bit_count())

        # AND of nets, or XORs of two nets, that the target implies
        local = self.local_nets(bit)
        above = [(("net", net, inverted), signal) for net, inverted, signal in above[:3000]]
        above += self.xor_items(local, target, target)
        cover = MASK
        terms = []
        while cover != target and len(terms) < 6:
            best = min(above, key=lambda item: (cover & item[1]).bit_count(), default=None)
            if best is None or cover & best[1] == cover:
                break
            terms.append(best[0])
            cover &= best[1]
        if cover != target and terms:
            # What they still let through is removed by an OR of terms that never hold there
            residue = cover & ~target & MASK
            useful = [(("net", net, inverted), signal) for net, inverted, signal in items
                      if signal & residue == 0 and signal & target]
            useful += [item for item in self.xor_items(local, residue, 0) if item[1] & target]
            union = 0
            options = []
            while union & target != target and len(options) < 8:
                best = max(useful, key=lambda item: ((union | item[1]) & target).bit_count(), default=None)
                if best is None or (union | best[1]) & target == union & target:
                    break
                options.append(best[0])
                union |= best[1]
            if union & target == target:
                terms.append(("or", options))
                cover &= union
        if cover == target:
            return ("and", terms)

        # OR of nets that imply the target
        cover = 0
        terms = []
        while cover != target and len(terms) < 6:
            best = max(below[:3000], key=lambda item: (cover | item[2]).bit_count(), default=None)
            if best is None or cover | best[2] == cover:
                break
            terms.append(("net", best[0], best[1]))
            cover |= best[2]
        if cover != target:
            missing = target & ~cover & MASK
            product = MASK
            factors = []
            useful = [item for item in items if missing & ~item[2] & MASK == 0]
            while product & ~target & MASK and len(factors) < 8:
                best = min(useful, key=lambda item: (product & item[2] & ~target & MASK).bit_count(), default=None)
                if best is None or product & best[2] == product:
                    break
                factors.append(("net", best[0], best[1]))
                product &= best[2]
            if product & ~target & MASK == 0:
                terms.append(("and", factors))
                cover |= product
        if cover == target and terms:
            return ("or", terms)
        return None

    def prove_cover(self, bit, operation, terms, model):
        # Whole cones, without cuts, so that a counterexample is one of the free variables alone
        shared = set()
        local = []
        new_names = {}
        left = encode(self.new, bit, {}, "n", shared, local, new_names)
        names = {}

        def term_of(term):
            if term[0] != "net":
                return f"({term[0]} {' '.join(term_of(inner) for inner in term[1])})"
            _, net, inverted = term
            if net >= 0:
                name = encode(self.base, net, {}, "b", shared, local, names)
            else:
                name = encode(self.new, self.registers[net], {}, "n", shared, local, new_names)
            return f"(not {name})" if inverted else name

        right = term_of((operation, terms))
        return self.prover.check(shared, local, f"(not (= {left} {right}))", model) == "unsat"

    def supports(self):
        """Free variables below every net of both netlists, as bit masks over one index."""
        index = {}
        masks = []
        for netlist in (self.base, self.new):
            mask = {}
            for bit, name in netlist.free.items():
                mask[bit] = 1 << index.setdefault(name, len(index))
            for bit in netlist.order():
                mask[bit] = 0
                for input_bit in netlist.inputs_of(bit).values():
                    if not isinstance(input_bit, str):
                        mask[bit] |= mask.get(input_bit, 0)
            masks.append(mask)
        self.base_support, self.new_support = masks

    def unmatched_cone(self, bit, limit):
        """Gates of the new netlist below bit that no base net matches, counted up to limit."""
        seen = set()
        stack = [bit]
        while stack and len(seen) <= limit:
            current = stack.pop()
            if isinstance(current, str) or current in seen or current in self.matched or current not in self.new.function:
                continue
            seen.add(current)
            stack.extend(self.new.inputs_of(current).values())
        return len(seen)

    def find_function(self, bit):
        """The target as a function of at most eight base nets within its support, chosen greedily so that
        the nets separate every pair of patterns on which the target differs, and confirmed by a proof."""
        if not hasattr(self, "base_support"):
            self.supports()
        support = self.new_support[bit]
        for attempt in range(64):
            table = self.choose_function(bit, support)
            if table is None:
                return None
            self.cover_tries += 1
            model = {}
            if self.prove_cover(bit, *table, model):
                return table
            if not model:
                return None
            slot = 64 * WORDS - 1 - (self.patterns_added % 64)
            self.patterns_added += 1
            self.new.add_pattern(self.new_values, slot, model, self.variables)
            self.base.add_pattern(self.base_values, slot, model, self.variables)
        return None

    def choose_function(self, bit, support):
        target = self.new_values[bit]
        if target in (0, MASK):
            return None
        candidates = {}
        for net in self.base_bits:
            if self.base_support.get(net, 0) & ~support == 0:
                value = self.base_values[net]
                if value not in (0, MASK) and value not in candidates and value ^ MASK not in candidates:
                    candidates[value] = net
        for net, new_bit in self.registers.items():
            if self.new_support[new_bit] & ~support == 0:
                candidates.setdefault(self.new_values[new_bit], net)
        blocks = [MASK]
        chosen = []

        def conflicts(parts):
            return sum((part & target).bit_count() * (part & ~target & MASK).bit_count() for part in parts)

        left = conflicts(blocks)
        while left and len(chosen) < 8:
            best = None
            for value, net in candidates.items():
                split = [part & value for part in blocks] + [part & ~value & MASK for part in blocks]
                score = conflicts(split)
                if best is None or score < best[0]:
                    best = (score, net, value, split)
            if best is None or best[0] >= left:
                return None
            left, net, value, split = best
            chosen.append((net, value))
            blocks = [part for part in split if part]
        if left:
            return None
        # One product term for every block in which the target holds
        terms = []
        for part in blocks:
            if part & target:
                pattern = (part & -part).bit_length() - 1
                literals = [("net", net, not (value >> pattern) & 1) for net, value in chosen]
                terms.append(("and", literals))
        return ("or", terms)

    def add(self, targets):
        stack = [bit for bit in targets if not isinstance(bit, str)]
        while stack:
            bit = stack.pop()
            if bit in self.nodes or bit in self.leaves or bit in self.pairs or bit in self.new.constant:
                continue
            leaf = self.leaf_of(bit)
            if leaf:
                self.leaves[bit] = leaf
                continue
            pair = self.find_cover(bit)
            if pair is None and self.unmatched_cone(bit, 12) > 12:
                pair = self.find_function(bit)
            if pair:
                self.pairs[bit] = pair
                continue
            self.nodes.add(bit)
            stack.extend(input_bit for input_bit in self.new.inputs_of(bit).values() if not isinstance(input_bit, str))


def verilog_expression(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~({verilog_expression(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], names)} {operator} {verilog_expression(tree[2], names)})"


def remap(patch, outputs, work):
    """The patch as a module of its own, mapped by ABC onto the gate types that the spares offer."""
    new = patch.new
    inputs = {}

    def base_input(base_bit, inverted):
        name = f"b{base_bit}"
        inputs[name] = ("base", base_bit)
        return f"(~{name})" if inverted else name

    def name_of(bit):
        if isinstance(bit, str):
            return "1'b1" if bit == "1" else "1'b0"
        if bit in new.constant:
            return "1'b1" if new.constant[bit] else "1'b0"
        if bit in patch.leaves:
            leaf = patch.leaves[bit]
            if leaf[0] == "base":
                return base_input(leaf[1], leaf[2])
            name = "r" + re.sub(r"\W", "_", leaf[1])
            inputs[name] = leaf
            return name
        if bit in patch.pairs:
            return f"p{bit}"
        return f"n{bit}"

    body = []
    def term_of(term):
        if term[0] != "net":
            joint = {"and": " & ", "or": " | ", "xor": " ^ "}[term[0]]
            return "(" + joint.join(term_of(inner) for inner in term[1]) + ")"
        _, net, inverted = term
        if net >= 0:
            return base_input(net, inverted)
        register = new.free[patch.registers[net]][4:]
        name = "r" + re.sub(r"\W", "_", register)
        inputs[name] = ("register", register)
        return f"(~{name})" if inverted else name

    for bit in sorted(patch.pairs):
        body.append(f"  assign p{bit} = {term_of(patch.pairs[bit])};")
    for bit in sorted(patch.nodes):
        cell, pin = new.function[bit]
        tree = new.trees[(new.cells[cell]["type"], pin)]
        names = {input_pin: name_of(input_bit) for input_pin, input_bit in new.inputs_of(bit).items()}
        body.append(f"  assign n{bit} = {verilog_expression(tree, names)};")
    for index, bit in enumerate(outputs):
        body.append(f"  assign o{index} = {name_of(bit)};")
    wires = [f"  wire p{bit};" for bit in sorted(patch.pairs)] + [f"  wire n{bit};" for bit in sorted(patch.nodes)]
    ports = [f"  input  wire {name}" for name in sorted(inputs)] + [f"  output wire o{index}" for index in range(len(outputs))]
    source = os.path.join(work, "patch.v")
    with open(source, "w") as handle:
        handle.write("module patch (\n" + ",\n".join(ports) + "\n);\n" + "\n".join(wires + body) + "\nendmodule\n")

    mapped = os.path.join(work, "patch_mapped.json")
    script = (f"read_verilog {source}\nsynth -top patch -flatten -noabc\n"
              f"abc -g NAND,NOR,XOR,AOI3,OAI3,AOI4\nopt_clean -purge\nwrite_json {mapped}\n"
              f"write_verilog -noattr {os.path.join(work, 'patch_mapped.v')}\n")
    script_path = os.path.join(work, "patch.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-s", script_path], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not map the patch: {result.stderr.strip()[-400:]}")
    with open(mapped) as handle:
        module = json.load(handle)["modules"]["patch"]
    return module, inputs


# OUTPUT
def tcl_word(text):
    return "{" + text + "}"


def base_reference(base, bit):
    kind, name, pin, index = base.driver[bit]
    if kind == "port":
        width = len(base.ports[name]["bits"])
        return ["port", f"{name}[{index}]" if width > 1 else name]
    width = len(base.cells[name]["connections"][pin])
    return ["pin", name, f"{pin}[{index}]" if width > 1 else pin]


def main():
    parser = argparse.ArgumentParser(description="functional patch of a routed netlist, for spare cells")
    parser.add_argument("--base", required=True, help="netlist of the database to change")
    parser.add_argument("--new", required=True, help="synthesis netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", required=True, help="the patch, as Tcl lists for the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that only the base drives, such as scan outputs (fnmatch patterns)")
    parser.add_argument("--timeout-ms", type=int, default=20000)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    library = read_liberty(args.liberty)
    base = Netlist(args.base, args.top, library, args.liberty, args.work)
    new = Netlist(args.new, args.top, library, args.liberty, args.work)
    report = [f"base {args.base}: {len(base.cells)} cells", f"new  {args.new}: {len(new.cells)} cells"]
    prover = Prover(args.timeout_ms)

    for netlist in (base, new):
        for name in list(netlist.endpoints):
            if name.startswith("port:") and any(fnmatch.fnmatch(name[5:], pattern) for pattern in args.inserted):
                del netlist.endpoints[name]

    matched, new_values, base_values, new_cuts, base_cuts = match_nets(new, base, prover, report)
    changed, added, removed = changed_endpoints(new, base, matched, new_values, base_values, prover)
    report.append(f"endpoints: {len(new.endpoints)} in the new netlist, {len(changed)} changed, {len(added)} new, "
                  f"{len(removed)} only in the base (scan and spares)")
    for name in changed:
        report.append(f"  changed  {name}")
    for name in added:
        report.append(f"  new      {name}")

    # New registers go on spare flip-flops. Any other new endpoint needs a cell that the spares lack.
    registers = []
    for name in added:
        match = re.fullmatch(r"in:(.+)/D", name)
        if not match or not new.library[new.cells[match.group(1)]["type"]]["state"]:
            fail(f"new endpoint {name} is not a register's D pin")
        registers.append(match.group(1))
    for name in changed:
        if not name.startswith("in:"):
            fail(f"changed endpoint {name} is a port, which a metal-only change cannot move")

    targets = [new.endpoints[name] for name in changed + added]
    patch = Patch(new, base, matched, new_values, base_values, prover, new_cuts, base_cuts)
    patch.add(targets)
    report.append(f"patch before mapping: {len(patch.nodes)} gates of the new netlist, {len(patch.pairs)} covers by "
                  f"base nets ({patch.cover_tries} tried), {len(patch.leaves)} inputs")
    module, inputs = remap(patch, targets, args.work)

    # Bits of the mapped patch: its inputs are base nets and new registers, its outputs the endpoints
    reference = {}
    for port, info in module["ports"].items():
        if port in inputs:
            leaf = inputs[port]
            reference[info["bits"][0]] = base_reference(base, leaf[1]) if leaf[0] == "base" \
                else ["flop", leaf[1].rsplit("/", 1)[0]]
    lines = []
    counts = {}
    for index, register in enumerate(registers):
        lines.append(["flop", register])
    for index, (name, cell) in enumerate(sorted(module["cells"].items())):
        if cell["type"] not in SPARE_GATES:
            fail(f"the mapped patch holds {cell['type']}, which no spare offers")
        master, inputs, output = SPARE_GATES[cell["type"]]
        gate = f"g{index}"
        counts[master] = counts.get(master, 0) + 1
        lines.append(["gate", gate, master])
        yosys_pins = sorted(pin for pin in cell["connections"] if pin != "Y")
        reference[cell["connections"]["Y"][0]] = ["gate", gate]
        cell["gate"] = gate
        cell["pins"] = dict(zip(yosys_pins, inputs))
    for name, cell in sorted(module["cells"].items()):
        for yosys_pin, pin in cell["pins"].items():
            bit = cell["connections"][yosys_pin][0]
            if bit in ("0", "1"):
                fail(f"the mapped patch ties {cell['gate']}/{pin} to {bit}")
            lines.append(["connect", cell["gate"], pin] + reference[bit])
    for index, name in enumerate(changed + added):
        bit = module["ports"][f"o{index}"]["bits"][0]
        if bit in ("0", "1"):
            fail(f"{name} is constant {bit} in the new netlist")
        source = reference[bit]
        if name in added:
            lines.append(["connect", name[3:].rsplit("/", 1)[0], "D"] + source)
        else:
            instance, pin = name[3:].rsplit("/", 1)
            lines.append(["endpoint", instance, pin] + source)
    report.append(f"patch after mapping: {len(registers)} flip-flops, "
                  + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))
    with open(args.patch, "w") as handle:
        for line in lines:
            handle.write(" ".join(tcl_word(word) for word in line) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
