#!/usr/bin/env python3
"""Functional patch between two flat synthesis netlists, written for the layout's ECO stage."""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)

# Pins that carry a clock and stay out of the cones
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}

def read_lef(paths):
    """Class and pin directions of every macro."""
    classes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pin = None
            elif macro and words[0] == "CLASS" and pin is None:
                classes.setdefault(macro, words[1])
            elif macro and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return classes, directions


def read_liberty(paths):
    """Library cells with a flop, a latch or an integrated clock gate, and the output functions of the rest."""
    sequential = set()
    functions = defaultdict(dict)
    for path in paths:
        cell = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if cell and pin and found:
                functions[cell][pin] = found.group(1)
            elif cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|\s*clock_gating_integrated_cell", line):
                sequential.add(cell)
    return sequential, functions


def compile_function(text):
    """A Liberty function as a Python function of its pins' words, with every bit of a word a pattern."""
    inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    body = text.replace("!", "~").replace("*", "&").replace("+", "|")
    body = re.sub(r"\b1\b", "mask", body)
    return eval(f"lambda mask, {', '.join(inputs)}: ({body}) & mask" if inputs else f"lambda mask: ({body}) & mask"), inputs


def db_name(name):
    """Instance name as the layout database holds it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def read_aliases(path):
    """Registers of the start netlist that the layout database holds under another name."""
    aliases = {}
    if path:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and not line.startswith("#"):
                aliases[words[0]] = words[1]
    return aliases


class Budget(Exception):
    pass


class Diagrams:
    """Reduced ordered decision diagrams, shared by both netlists."""

    def __init__(self, limit):
        self.var = [1 << 30, 1 << 30]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.cache = {}
        self.limit = limit
        self.count = 0

    def node(self, var, low, high):
        if low == high:
            return low
        key = (var, low, high)
        found = self.unique.get(key)
        if found is None:
            self.count += 1
            if self.count > self.limit:
                raise Budget()
            found = len(self.var)
            self.var.append(var)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = found
        return found

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        found = self.cache.get(key)
        if found is not None:
            return found
        top = min(self.var[f], self.var[g], self.var[h])
        parts = []
        for side in (self.low, self.high):
            parts.append(self.ite(*[side[x] if self.var[x] == top else x for x in (f, g, h)]))
        result = self.node(top, parts[0], parts[1])
        self.cache[key] = result
        return result


class Function:
    """A diagram node with the operators of a compiled Liberty function."""

    diagrams = None

    def __init__(self, node):
        self.node = node

    def __and__(self, other):
        return Function(self.diagrams.ite(self.node, other.node, 0))

    def __or__(self, other):
        return Function(self.diagrams.ite(self.node, 1, other.node))

    def __xor__(self, other):
        return Function(self.diagrams.ite(self.node, self.diagrams.ite(other.node, 0, 1), other.node))

    def __invert__(self):
        return Function(self.diagrams.ite(self.node, 0, 1))


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """Cells, their pin connections, and the driver of every net."""

    def __init__(self, path, directions):
        self.cells = {}
        self.pins = {}
        tokens = [t for t in TOKEN.findall(Path(path).read_text()) if not t.startswith(("/*", "//"))]
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("module", "input", "output", "inout", "wire", "assign"):
                if token == "assign":
                    raise SystemExit(f"{path}: assign statements are not supported")
                while tokens[index] != ";":
                    index += 1
                index += 1
                continue
            if token == "endmodule":
                break
            master, name = token, net_name(tokens[index + 1])
            index += 3
            connections = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                pin = tokens[index + 1]
                index += 3
                bits = []
                depth = 0
                while True:
                    token = tokens[index]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    elif token not in ("{", "}", ","):
                        bits.append(self.bit(tokens, index))
                        if tokens[index + 1] == "[" and not token.startswith("\\"):
                            index += 3
                    index += 1
                index += 1
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for position, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - position}]"] = bit
            index += 2
            self.cells[name] = master
            self.pins[name] = connections
        self.driver = {}
        self.loads = defaultdict(list)
        for name, connections in self.pins.items():
            master = self.cells[name]
            for pin, net in connections.items():
                if net is None:
                    continue
                direction = directions.get(master, {}).get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise SystemExit(f"{path}: no direction for {master}/{pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def bit(tokens, index):
        token = tokens[index]
        if re.match(r"\d+'", token):
            value = token.split("'")[1][1:]
            return f"1'b{int(value, 16) & 1}" if value not in "xzXZ" else None
        if tokens[index + 1] == "[" and not token.startswith("\\"):
            return f"{token}[{tokens[index + 2]}]"
        return net_name(token)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="synthesis netlist of the layout's database")
    parser.add_argument("--patched", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patch description for the layout")
    parser.add_argument("--unproven", help="list of the kept pins that the diagrams could not prove equal")
    parser.add_argument("--budget", type=int, default=50000, help="decision diagram nodes for one register's proof")
    parser.add_argument("--prefix", default="eco1_", help="start of the names of the copied cells and nets")
    parser.add_argument("--aliases", help="register names of the start netlist and the database's names for them")
    args = parser.parse_args()
    aliases = read_aliases(args.aliases)

    # A register's synthesis name carries a suffix after '$', which an alias may leave out
    def layout_name(instance):
        name = aliases.get(instance, aliases.get(instance.split("$")[0], instance))
        return db_name(name) if name == instance else name

    classes, directions = read_lef(args.lef)
    sequential, functions = read_liberty(args.liberty)
    old = Netlist(args.release, directions)
    new = Netlist(args.patched, directions)

    def combinational(master):
        return classes.get(master) == "CORE" and master not in sequential and not master.startswith("sg13g2_tie")

    # Buffers and delay cells leave the function as it is, and synthesis places them anew each run
    def buffer(master):
        return re.match(r"sg13g2_(buf_|dlygate)", master) is not None

    def constant(master):
        return master.startswith("sg13g2_tie")

    # Structural signature of a net: the cells back to the leaves, with their pins
    def signatures(netlist):
        memo = {}

        def leaf(net):
            if net is None:
                return "open"
            if net.startswith("1'b"):
                return "const " + net[3]
            if net not in netlist.driver:
                return "port " + net
            instance, pin = netlist.driver[net]
            master = netlist.cells[instance]
            if constant(master):
                return "const " + ("1" if "hi" in master[len("sg13g2_tie"):] else "0")
            if not combinational(master):
                return f"leaf {instance}/{pin}"
            return None

        def signature(start):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                text = leaf(net)
                if text is not None:
                    memo[net] = text
                    stack.pop()
                    continue
                instance, pin = netlist.driver[net]
                if buffer(netlist.cells[instance]):
                    source = netlist.pins[instance]["A"]
                    if source not in memo:
                        stack.append(source)
                        continue
                    memo[net] = memo[source]
                    stack.pop()
                    continue
                inputs = sorted((p, n) for p, n in netlist.pins[instance].items() if (instance, p) != (instance, pin)
                                and directions[netlist.cells[instance]].get(p) != "OUTPUT")
                waiting = [n for _, n in inputs if n not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                text = netlist.cells[instance] + "/" + pin + "(" + ",".join(f"{p}={memo[n]}" for p, n in inputs) + ")"
                memo[net] = hashlib.sha1(text.encode()).hexdigest()
                stack.pop()
            return memo[start]

        return signature, leaf

    def endpoints(netlist):
        """Input pins of every cell that is not combinational, keyed by instance and pin."""
        result = {}
        for instance, master in netlist.cells.items():
            if combinational(master) or constant(master):
                continue
            for pin, net in netlist.pins[instance].items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if directions[master].get(base) == "INPUT" and base not in CLOCK_PINS:
                    result[(instance, pin)] = net
        return result

    def registers(netlist):
        return {name for name, master in netlist.cells.items() if master in sequential and classes.get(master) == "CORE"
                and "gcp" not in master}

    # Values of a net in random patterns
    # Synthesis of the patched RTL also restructures logic that the patch leaves alone, so a cone
    # that differs in its cells is compared by value as well. Each chunk of the patterns sets the
    # leaves with its own bias, so that wide AND and OR terms see both of their values.
    chunk = 512
    biases = [(0, 0)] * 6 + [(2, 0), (0, 2), (3, 0), (0, 3), (5, 0), (0, 5), (7, 0), (0, 7), (10, 0), (0, 10)]
    mask = (1 << (chunk * len(biases))) - 1
    compiled = {}

    def leaf_value(key):
        generator = random.Random(hashlib.sha1(key.encode()).digest())
        value = 0
        for index, (ands, ors) in enumerate(biases):
            word = generator.getrandbits(chunk)
            for _ in range(ands):
                word &= generator.getrandbits(chunk)
            for _ in range(ors):
                word |= generator.getrandbits(chunk)
            value |= word << (index * chunk)
        return value

    def simulator(netlist, leaf):
        memo = {}

        def value(start):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                text = leaf(net)
                if text is not None:
                    memo[net] = mask if text == "const 1" else 0 if text == "const 0" else leaf_value(text)
                    stack.pop()
                    continue
                instance, pin = netlist.driver[net]
                master = netlist.cells[instance]
                if (master, pin) not in compiled:
                    compiled[(master, pin)] = compile_function(functions[master][pin])
                function, inputs = compiled[(master, pin)]
                nets = [netlist.pins[instance][name] for name in inputs]
                waiting = [n for n in nets if n not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                memo[net] = function(mask, *(memo[n] for n in nets))
                stack.pop()
            return memo[start]

        return value

    # Exact comparison of the cones that the patterns found equal
    sys.setrecursionlimit(100000)
    leaf_order = {}

    def prover(netlist, leaf, signature):
        def function(start):
            stack = [start]
            memo = proven
            while stack:
                net = stack[-1]
                key = signature(net)
                if key in memo:
                    stack.pop()
                    continue
                text = leaf(net)
                if text is not None:
                    if text in ("const 0", "const 1"):
                        memo[key] = int(text[-1])
                    else:
                        memo[key] = Function.diagrams.node(leaf_order[text], 0, 1)
                    stack.pop()
                    continue
                instance, pin = netlist.driver[net]
                master = netlist.cells[instance]
                if (master, pin) not in compiled:
                    compiled[(master, pin)] = compile_function(functions[master][pin])
                compute, inputs = compiled[(master, pin)]
                nets = [netlist.pins[instance][name] for name in inputs]
                waiting = [n for n in nets if signature(n) not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                memo[key] = compute(Function(1), *(Function(memo[signature(n)]) for n in nets)).node
                stack.pop()
            return memo[signature(start)]

        return function

    proven = {}

    old_signature, old_leaf = signatures(old)
    new_signature, new_leaf = signatures(new)
    old_value = simulator(old, old_leaf)
    new_value = simulator(new, new_leaf)
    old_endpoints = endpoints(old)
    new_endpoints = endpoints(new)
    old_registers = registers(old)
    new_registers = registers(new)

    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    for name in set(new.cells) - set(old.cells):
        if not combinational(new.cells[name]) and not constant(new.cells[name]) and name not in new_registers:
            raise SystemExit(f"new cell {name} ({new.cells[name]}) is neither logic nor a register")

    changed_pins = []
    restructured = 0
    candidates = []
    for key, net in sorted(new_endpoints.items()):
        instance = key[0]
        if instance in added or key not in old_endpoints:
            changed_pins.append(key)
        elif old_signature(old_endpoints[key]) != new_signature(net):
            if old_value(old_endpoints[key]) != new_value(net):
                changed_pins.append(key)
            else:
                candidates.append(key)

    # Leaf order of one comparison: first reached in a depth-first walk of the patched cone, then the
    # release cone, which keeps the bits of an adder's operands together
    def order_leaves(pairs):
        leaf_order.clear()
        for netlist, leaf, start in pairs:
            stack = [(start, False)]
            seen = set()
            while stack:
                net, expanded = stack.pop()
                if expanded or net in seen:
                    continue
                seen.add(net)
                text = leaf(net)
                if text is not None:
                    if not text.startswith("const") and text not in leaf_order:
                        leaf_order[text] = len(leaf_order)
                    continue
                instance, _ = netlist.driver[net]
                master = netlist.cells[instance]
                inputs = [n for p, n in sorted(netlist.pins[instance].items()) if directions[master].get(p) != "OUTPUT"]
                stack.extend((n, False) for n in reversed(inputs))

    old_function = prover(old, old_leaf, old_signature)
    new_function = prover(new, new_leaf, new_signature)
    # Support of a cone: the leaves that its cells reach
    def support(netlist, leaf, start):
        found = set()
        stack = [start]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            text = leaf(net)
            if text is not None:
                if not text.startswith("const"):
                    found.add(text)
                continue
            instance, _ = netlist.driver[net]
            master = netlist.cells[instance]
            stack.extend(n for p, n in netlist.pins[instance].items() if directions[master].get(p) != "OUTPUT")
        return found

    # A cone beyond the budget counts as changed if it reads a leaf that it did not read before,
    # and is otherwise kept for the equivalence check to prove. Synthesis of the patched RTL may
    # drop a redundant leaf (mean_span[24] from mean_span[17] in the first trial).
    unproven = []
    for key in candidates:
        Function.diagrams = Diagrams(args.budget)
        proven.clear()
        order_leaves([(new, new_leaf, new_endpoints[key]), (old, old_leaf, old_endpoints[key])])
        try:
            equal = old_function(old_endpoints[key]) == new_function(new_endpoints[key])
        except Budget:
            equal = support(new, new_leaf, new_endpoints[key]) <= support(old, old_leaf, old_endpoints[key])
            if equal:
                unproven.append(key)
        if equal:
            restructured += 1
        else:
            changed_pins.append(key)
    changed_pins.sort()
    changed = sorted({instance for instance, _ in changed_pins if instance not in added})

    # Cone cells of the patched netlist behind the changed pins
    cone = set()
    leaves = {}
    stack = [new_endpoints[key] for key in changed_pins]
    while stack:
        net = stack.pop()
        if net is None or net in leaves:
            continue
        if net.startswith("1'b"):
            leaves[net] = ("const", net[3])
            continue
        if net not in new.driver:
            raise SystemExit(f"net {net} of the patched netlist has no driver")
        instance, pin = new.driver[net]
        master = new.cells[instance]
        if constant(master):
            leaves[net] = ("const", "1" if "hi" in master[len("sg13g2_tie"):] else "0")
        elif instance in added:
            leaves[net] = ("new", instance, pin)
        elif not combinational(master):
            if instance not in old.cells:
                raise SystemExit(f"leaf {instance}/{pin} is not in the release netlist")
            leaves[net] = ("leaf", instance, pin)
        elif instance not in cone:
            cone.add(instance)
            for input_pin, input_net in new.pins[instance].items():
                if directions[master].get(input_pin) != "OUTPUT":
                    stack.append(input_net)

    # Fresh names for the copy
    cell_names = {instance: f"{args.prefix}{number}" for number, instance in enumerate(sorted(cone))}
    net_names = {}

    def eco_net(net):
        if net in leaves and leaves[net][0] == "leaf":
            return None
        if net not in net_names:
            net_names[net] = f"{args.prefix}n{len(net_names)}"
        return net_names[net]

    # Clock of each new register: a register of the release on the same clock net
    clock_of = {}
    for instance in added:
        net = new.pins[instance].get("CLK")
        siblings = sorted(name for name, pin in new.loads.get(net, []) if pin == "CLK" and name in old_registers
                          and name not in removed)
        if not siblings:
            raise SystemExit(f"new register {instance} shares its clock with no register of the release")
        clock_of[instance] = siblings[0]

    lines = []
    for instance in removed:
        lines.append(f"removed {layout_name(instance)}")
    for instance in changed:
        lines.append(f"changed {layout_name(instance)}")
    for instance in added:
        lines.append(f"register {db_name(instance)} {new.cells[instance]} {layout_name(clock_of[instance])}")
    for instance in sorted(cone):
        lines.append(f"cell {cell_names[instance]} {new.cells[instance]} {instance}")
    for net, leaf in sorted(leaves.items()):
        if leaf[0] == "leaf":
            continue
        if leaf[0] == "const":
            lines.append(f"constant {eco_net(net)} {leaf[1]}")
    for instance in sorted(cone) + added:
        name = cell_names.get(instance, db_name(instance))
        for pin, net in sorted(new.pins[instance].items()):
            if pin in CLOCK_PINS or net is None:
                continue
            if net in leaves and leaves[net][0] == "leaf":
                lines.append(f"tap {name} {pin} {layout_name(leaves[net][1])} {leaves[net][2]}")
            else:
                lines.append(f"pin {name} {pin} {eco_net(net)}")
    for instance, pin in changed_pins:
        if instance in added:
            continue
        net = new_endpoints[(instance, pin)]
        if net in leaves and leaves[net][0] == "leaf":
            lines.append(f"retap {layout_name(instance)} {pin} {layout_name(leaves[net][1])} {leaves[net][2]}")
        else:
            lines.append(f"reconnect {layout_name(instance)} {pin} {eco_net(net)}")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")

    endpoint_pins = [key for key in changed_pins if key[0] not in added]
    print(f"eco1_diff: {len(changed)} registers changed, {len(added)} new, {len(removed)} removed, "
          f"{len(endpoint_pins)} pins of release cells reconnected, {len(cone)} cone cells, "
          f"{sum(1 for leaf in leaves.values() if leaf[0] == 'leaf')} leaves in the release netlist")
    print(f"eco1_diff: {restructured} pins with other cells kept as equal, {len(unproven)} of them on "
          f"{chunk * len(biases)} patterns and no new leaf alone, for the equivalence check to prove")
    if args.unproven:
        Path(args.unproven).write_text("".join(f"{instance}/{pin}\n" for instance, pin in unproven))
    others = sorted({instance for instance, _ in endpoint_pins if instance not in old_registers})
    if others:
        print(f"eco1_diff: inputs of {len(others)} other cells change: {' '.join(others)}")


if __name__ == "__main__":
    sys.exit(main())
