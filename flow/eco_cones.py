#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_cones.py  Changed registers and their cones between two netlists
# ------------------------------------------------------------------

import argparse
import random
import re
import sys
from collections import defaultdict

PATTERN_BITS = 8192
SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")

# An unchanged endpoint keeps release 1.1's gates unless its two cones differ in a connected region larger than this.
# Such a region is typically an adder tree built another way, which the equivalence proof leaves undecided.
REGION_LIMIT = 32


class EcoError(Exception):
    pass


# ------------------------------------------------------------------
# Liberty: pin directions and functions of the cells
# ------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth = 0
            index = match.end() - 1
            while True:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            body = text[match.end():index]
            cell = {"pins": {}, "functions": {}, "clocks": set(), "kind": "comb"}
            if re.search(r"\n\s*(ff|ff_bank)\s*\(", body):
                cell["kind"] = "flop"
            elif re.search(r"\n\s*latch\s*\(", body):
                cell["kind"] = "latch"
            elif "clock_gating_integrated_cell" in body:
                cell["kind"] = "clock_gate"
            elif re.search(r"\n\s*(memory|statetable)\s*\(", body) or "is_macro_cell" in body:
                cell["kind"] = "macro"
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                start = pin.end()
                depth = 1
                end = start
                while depth:
                    if body[end] == "{":
                        depth += 1
                    elif body[end] == "}":
                        depth -= 1
                    end += 1
                pin_body = body[start:end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                cell["pins"][pin.group(1)] = direction.group(1)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if function:
                    cell["functions"][pin.group(1)] = function.group(1)
                if re.search(r"\n\s*clock\s*:\s*\"?true", pin_body):
                    cell["clocks"].add(pin.group(1))
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?direction\s*:\s*\"?(\w+)", body):
                cell["pins"][bus.group(1)] = bus.group(2)
            if cell["kind"] == "comb" and any(direction == "output" and pin not in cell["functions"]
                                              for pin, direction in cell["pins"].items()):
                cell["kind"] = "macro"
            cells[name] = cell
    return cells


def compile_function(text):
    # Liberty function to a Python expression on integers under a mask
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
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
            return f"(~{primary()} & M)"
        if token == "(":
            value = expression()
            if take() != ")":
                raise EcoError(f"unbalanced function {text}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value} & M)"
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor_term():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def expression():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor_term()})"
        return value

    result = expression()
    if position != len(tokens):
        raise EcoError(f"unparsed function {text}")
    return eval(f"lambda v, M: {result}")


# ------------------------------------------------------------------
# Verilog: a flat netlist of cell instances
# ------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.]|/\*.*?\*/|//[^\n]*", re.S)


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}
        tokens = [token for token in TOKEN.findall(open(path).read()) if not token.startswith(("/*", "//"))]
        self.parse(tokens)
        self.index()

    def parse(self, tokens):
        position = 0
        while tokens[position] != "module":
            position += 1
        while tokens[position] != ";":
            position += 1
        position += 1
        while position < len(tokens) and tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "wire", "inout"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(self.clean(tokens[position]))
                    position += 1
                position += 1
                for name in names:
                    if word == "wire":
                        continue
                    bits = [name] if width is None else \
                        [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                    (self.inputs if word == "input" else self.outputs).extend(bits)
                    if width is not None:
                        self.widths[name] = width
                continue
            if word == "assign":
                raise EcoError("assign statements are not handled")
            cell = word
            name = self.clean(tokens[position + 1])
            position += 2
            if tokens[position] != "(":
                raise EcoError(f"unparsed instance {cell} {name}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise EcoError(f"positional connection in {name}")
                pin = tokens[position + 1]
                position += 3
                bits, position = self.expression(tokens, position)
                if tokens[position] != ")":
                    raise EcoError(f"unparsed connection {name}.{pin}")
                position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            position += 2
            self.instances[name] = (cell, pins)

    @staticmethod
    def clean(token):
        return token[1:] if token.startswith("\\") else token

    def expression(self, tokens, position):
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = self.expression(tokens, position)
                bits += part
            return bits, position + 1
        if "'" in token:
            size, value = token.split("'")
            radix = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), radix)
            return [f"const:{(number >> bit) & 1}" for bit in reversed(range(int(size)))], position + 1
        name = self.clean(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            name = f"{name}[{tokens[position + 1]}]"
            position += 3
        elif name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
        return [name], position

    def index(self):
        # Driver of every net, as a leaf key or a gate
        self.driver = {}
        self.gates = {}
        self.endpoints = {}
        self.leaf_of = {}
        self.register_names = {}
        for port in self.inputs:
            self.leaf_of[port] = f"port:{port}"
        for name, (cell, pins) in self.instances.items():
            info = self.library.get(cell)
            if info is None:
                raise EcoError(f"no Liberty for cell {cell} of {name}")
            kind = info["kind"]
            if kind == "flop" or kind == "latch":
                base = SUFFIX.sub("", name)
                self.register_names[base] = name
                owner = f"reg:{base}"
            elif kind == "clock_gate":
                owner = f"cg:{name}"
            elif kind == "macro":
                owner = f"macro:{name}"
            else:
                owner = None
            for pin, net in pins.items():
                direction = info["pins"].get(re.sub(r"\[\d+\]$", "", pin), info["pins"].get(pin))
                if direction is None:
                    raise EcoError(f"cell {cell} has no pin {pin}")
                if direction == "output":
                    if net.startswith("const:"):
                        continue
                    if owner is None:
                        self.gates[net] = (name, pin)
                    else:
                        self.leaf_of[net] = f"{owner}:{pin}"
                elif owner is not None:
                    self.endpoints[f"{owner}:{pin}"] = net
        for port in self.outputs:
            self.endpoints[f"port:{port}"] = port

    # Signature of every net over random leaf values
    def signatures(self, leaf_values):
        values = {}
        mask = (1 << PATTERN_BITS) - 1
        compiled = {}

        def leaf_value(net):
            if net.startswith("const:"):
                return mask if net.endswith("1") else 0
            if net in self.leaf_of:
                return leaf_values(self.leaf_of[net])
            return leaf_values(f"undriven:{net}")

        for endpoint, net in self.endpoints.items():
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current not in self.gates:
                    values[current] = leaf_value(current)
                    stack.pop()
                    continue
                name, pin = self.gates[current]
                cell, pins = self.instances[name]
                pending = [input_net for input_pin, input_net in pins.items()
                           if self.library[cell]["pins"].get(input_pin) == "input" and input_net not in values]
                if pending:
                    stack.extend(pending)
                    continue
                key = (cell, pin)
                if key not in compiled:
                    compiled[key] = compile_function(self.library[cell]["functions"][pin])
                inputs = {input_pin: values[input_net] for input_pin, input_net in pins.items()
                          if self.library[cell]["pins"].get(input_pin) == "input"}
                values[current] = compiled[key](inputs, mask)
                stack.pop()
        return values

    def is_tie(self, name):
        cell, pins = self.instances[name]
        functions = self.library[cell]["functions"]
        return all(self.library[cell]["pins"].get(pin) == "output" and functions.get(pin) in ("0", "1") for pin in pins)

    def cone(self, net, gates):
        # Gates that drive a net back to its leaves
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in self.gates:
                continue
            name, pin = self.gates[current]
            if name in gates or self.is_tie(name):
                continue
            gates.add(name)
            cell, pins = self.instances[name]
            stack.extend(input_net for input_pin, input_net in pins.items()
                         if self.library[cell]["pins"].get(input_pin) == "input")

    def unmatched_region(self, net, values, counterparts):
        # Largest connected group of cone gates whose outputs have no counterpart, in either polarity
        mask = (1 << PATTERN_BITS) - 1
        gates = set()
        self.cone(net, gates)
        unmatched = set()
        for name in gates:
            cell, pins = self.instances[name]
            for pin, output in pins.items():
                if self.library[cell]["pins"].get(pin) != "output" or output not in values:
                    continue
                value = values[output]
                if value not in (0, mask) and min(value, value ^ mask) not in counterparts:
                    unmatched.add(name)
        neighbours = defaultdict(list)
        for name in unmatched:
            cell, pins = self.instances[name]
            for pin, input_net in pins.items():
                if self.library[cell]["pins"].get(pin) == "input" and input_net in self.gates:
                    driver = self.gates[input_net][0]
                    if driver in unmatched:
                        neighbours[name].append(driver)
                        neighbours[driver].append(name)
        largest = 0
        seen = set()
        for start in unmatched:
            if start in seen:
                continue
            seen.add(start)
            stack = [start]
            size = 0
            while stack:
                size += 1
                for other in neighbours[stack.pop()]:
                    if other not in seen:
                        seen.add(other)
                        stack.append(other)
            largest = max(largest, size)
        return largest


# ------------------------------------------------------------------
# Leaf values: one random word per leaf name, with biased slices for rare conditions
# ------------------------------------------------------------------

class LeafValues:
    def __init__(self, seed):
        self.seed = seed
        self.cache = {}

    def __call__(self, key):
        if key not in self.cache:
            generator = random.Random(f"{self.seed}/{key}")
            slice_bits = PATTERN_BITS // 8
            value = 0
            for index, density in enumerate((2, 2, 4, -4, 16, -16, 64, -64)):
                word = generator.getrandbits(slice_bits)
                for _ in range(abs(density).bit_length() - 2):
                    word &= generator.getrandbits(slice_bits)
                if density < 0:
                    word = ~word & ((1 << slice_bits) - 1)
                value |= word << (index * slice_bits)
            self.cache[key] = value
        return self.cache[key]


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Finds the registers that a new netlist changes and writes their cones")
    parser.add_argument("--old", required=True, help="netlist that the routed database was built from")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True, help="edit list for the layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        library = read_liberty(args.lib)
        old = Netlist(args.old, library)
        new = Netlist(args.new, library)
        leaves = LeafValues(args.seed)
        old_values = old.signatures(leaves)
        new_values = new.signatures(leaves)

        # Endpoints: register and clock gate pins, macro inputs and output ports
        added, removed, changed = [], [], []
        for endpoint, net in new.endpoints.items():
            if endpoint not in old.endpoints:
                added.append(endpoint)
            elif new_values[net] != old_values[old.endpoints[endpoint]]:
                changed.append(endpoint)
        for endpoint in old.endpoints:
            if endpoint not in new.endpoints:
                removed.append(endpoint)

        new_registers = sorted({SUFFIX.sub("", endpoint.split(":")[1]) for endpoint in added if endpoint.startswith("reg:")})
        removed_registers = sorted({endpoint.split(":")[1] for endpoint in removed if endpoint.startswith("reg:")})
        for endpoint in added + removed:
            if not endpoint.startswith("reg:"):
                raise EcoError(f"{endpoint} is only in one netlist; only registers may come and go")
        changed_set = set(changed)
        clock_moves = {}
        for endpoint in changed:
            if endpoint.startswith("cg:"):
                raise EcoError(f"clock gate input {endpoint} changed, which this flow does not handle")
            if endpoint.startswith("port:"):
                raise EcoError(f"output {endpoint} changed, which this flow does not handle")
            kind, name, pin = endpoint.split(":")
            if kind == "reg" and pin in library[new.instances[new.register_names[name]][0]]["clocks"]:
                # A register that changes clock edge joins the clock net of a register whose clock did not change
                siblings = []
                for other, net in new.endpoints.items():
                    if other == endpoint or not other.startswith("reg:") or other in changed_set:
                        continue
                    if other not in old.endpoints or net != new.endpoints[endpoint]:
                        continue
                    _, other_name, other_pin = other.split(":")
                    if other_pin in library[new.instances[new.register_names[other_name]][0]]["clocks"]:
                        siblings.append(other)
                siblings.sort()
                if not siblings:
                    raise EcoError(f"the clock of register {name} changed to a net that no unchanged register shares, "
                                   "which this flow does not handle")
                clock_moves[endpoint] = siblings[0]
        changed = [endpoint for endpoint in changed if endpoint not in clock_moves]

        # Unchanged endpoints whose cones were rebuilt differently
        mask = (1 << PATTERN_BITS) - 1
        old_counterparts = {min(value, value ^ mask) for value in old_values.values()}
        new_counterparts = {min(value, value ^ mask) for value in new_values.values()}
        restructured = []
        for endpoint, net in new.endpoints.items():
            if endpoint not in old.endpoints or endpoint in changed_set:
                continue
            new_region = new.unmatched_region(net, new_values, old_counterparts)
            old_region = old.unmatched_region(old.endpoints[endpoint], old_values, new_counterparts)
            if max(new_region, old_region) > REGION_LIMIT:
                restructured.append((endpoint, new_region, old_region))
        for endpoint, _, _ in restructured:
            if not endpoint.startswith(("reg:", "macro:")):
                raise EcoError(f"{endpoint} was rebuilt with a different structure, which this flow does not handle")
            kind, name, pin = endpoint.split(":")
            if kind == "reg" and pin in library[new.instances[new.register_names[name]][0]]["clocks"]:
                raise EcoError(f"the clock of register {name} was rebuilt with a different structure, "
                               "which this flow does not handle")

        # Cones of the changed and new data pins, copied under new names
        rebuilt = [endpoint for endpoint in changed]
        for base in new_registers:
            name = new.register_names[base]
            cell, pins = new.instances[name]
            for pin in pins:
                if library[cell]["pins"].get(pin) == "input" and pin not in library[cell]["clocks"]:
                    rebuilt.append(f"reg:{base}:{pin}")
        gates = set()
        for endpoint in rebuilt:
            new.cone(new.endpoints[endpoint], gates)
        changed_gates = len(gates)
        for endpoint, _, _ in restructured:
            new.cone(new.endpoints[endpoint], gates)

        names = {}
        nets = {}
        for index, gate in enumerate(sorted(gates)):
            names[gate] = f"{args.prefix}{index}"
        for gate in sorted(gates):
            cell, pins = new.instances[gate]
            for pin, net in pins.items():
                if library[cell]["pins"].get(pin) == "output" and net in new.gates:
                    nets[net] = f"{args.prefix}net_{len(nets)}"

        def reference(net):
            if net.startswith("const:"):
                return net
            if net in nets:
                return f"net:{nets[net]}"
            if net in new.leaf_of:
                leaf = new.leaf_of[net]
                kind = leaf.split(":")[0]
                if kind == "reg":
                    return leaf
                if kind == "port" or kind == "macro" or kind == "cg":
                    return leaf
            if net in new.gates:
                # A tie cell: its constant, as the layout adds its own ties
                name, pin = new.gates[net]
                function = library[new.instances[name][0]]["functions"][pin]
                if function in ("0", "1"):
                    return f"const:{function}"
            raise EcoError(f"net {net} has no driver that the layout can find")

        with open(args.out, "w") as out:
            for gate in sorted(gates, key=lambda gate: int(names[gate][len(args.prefix):])):
                cell, pins = new.instances[gate]
                fields = ["cell", names[gate], cell]
                for pin, net in sorted(pins.items()):
                    fields.append(f"{pin}=net:{nets[net]}" if
                                  library[cell]["pins"].get(pin) == "output" else f"{pin}={reference(net)}")
                out.write("\t".join(fields) + "\n")
            for base in new_registers:
                name = new.register_names[base]
                cell, pins = new.instances[name]
                fields = ["register", name, cell]
                for pin, net in sorted(pins.items()):
                    direction = library[cell]["pins"].get(pin)
                    if direction == "output":
                        fields.append(f"{pin}=-")
                    else:
                        fields.append(f"{pin}={reference(net)}")
                out.write("\t".join(fields) + "\n")
            for endpoint in changed + [endpoint for endpoint, _, _ in restructured]:
                kind, name, pin = endpoint.split(":")
                out.write("\t".join(["endpoint", kind, name, pin, reference(new.endpoints[endpoint])]) + "\n")
            for endpoint, sibling in sorted(clock_moves.items()):
                kind, name, pin = endpoint.split(":")
                out.write("\t".join(["endpoint", kind, name, pin, sibling]) + "\n")
            for base in removed_registers:
                out.write("\t".join(["removed", old.register_names[base]]) + "\n")

        with open(args.report, "w") as report:
            report.write(f"method: random-simulation signatures, {PATTERN_BITS} patterns (seed {args.seed}), leaves named by "
                         "register, port, macro pin and clock gate\n")
            report.write(f"restructured: same function, but the two cones differ in a connected region of more than "
                         f"{REGION_LIMIT} gates whose nets have no counterpart of equal or opposite signature in the other netlist\n")
            report.write(f"registers old {len(old.register_names)} new {len(new.register_names)}\n")
            report.write(f"endpoints old {len(old.endpoints)} new {len(new.endpoints)}\n")
            report.write(f"registers_added {len(new_registers)}\n")
            report.write(f"registers_removed {len(removed_registers)}\n")
            report.write(f"endpoints_changed {len(changed)}\n")
            report.write(f"clocks_moved {len(clock_moves)}\n")
            report.write(f"endpoints_restructured {len(restructured)}\n")
            report.write(f"cone_gates {len(gates)} ({changed_gates} for changed and added registers, "
                         f"{len(gates) - changed_gates} more for restructured endpoints)\n")
            for endpoint in changed:
                report.write(f"changed {endpoint}\n")
            for endpoint, sibling in sorted(clock_moves.items()):
                report.write(f"clock_moved {endpoint} to the clock net of {sibling}\n")
            for endpoint, new_region, old_region in restructured:
                report.write(f"restructured {endpoint} unmatched region {new_region} gates in the new cone, "
                             f"{old_region} in the old\n")
            for base in removed_registers:
                report.write(f"removed {base}\n")
            for base in new_registers:
                report.write(f"added {base}\n")
        print(f"eco cones: {len(new_registers)} registers added, {len(removed_registers)} removed, "
              f"{len(changed)} endpoints changed, {len(clock_moves)} clocks moved, {len(restructured)} restructured, "
              f"{len(gates)} gates in the cones")
    except EcoError as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
