#!/usr/bin/env python3
"""Functional patch from a routed layout's netlist to the synthesized netlist of the changed RTL.

Both netlists are simulated with random values on every register output,
macro output and input port, which are named alike in both (a bus port takes
random values of random bit length, so that register addresses occur often).
The pins of the registers named as changed whose nets differ, by structure
through buffers and inverter pairs, get the new netlist's cone down to the
nets that the old netlist already has: the same by structure, or by equal
random values where neither value is rare. Every other register must keep
its function. Where every load of an old net takes the same new function,
that net is driven anew, so its buffer tree in the layout stays. The patch is
written as Tcl data for the layout's ECO stage and checked by applying it to
the old netlist and simulating again; the ECO layout is then proved equal to
the new netlist by sign-off's equivalence check.
"""
import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 64

# Liberty
def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = block(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)\s*\{', body):
                pin_body = block(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            sequential = bool(re.search(r'\n\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell', body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def block(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise ValueError("unbalanced braces in Liberty")


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&|^*+()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("|", "+"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        if peek() == "!":
            take()
            term = ("not", [parse_unary()])
        elif peek() == "(":
            take()
            term = parse_or()
            assert take() == ")"
        else:
            name = take()
            term = ("const", int(name)) if name in ("0", "1") else ("pin", name)
        while peek() == "'":
            take()
            term = ("not", [term])
        return term

    tree = parse_or()
    assert position == len(tokens), text
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return np.full(WORDS, 0xFFFFFFFFFFFFFFFF if tree[1] else 0, dtype=np.uint64)
    parts = [evaluate(term, values) for term in tree[1]]
    if kind == "not":
        return ~parts[0]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result = result & part
        elif kind == "or":
            result = result | part
        else:
            result = result ^ part
    return result


# Netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}
        self.order = []
        self.parse(open(path).read())

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = [token.rstrip() for token in TOKEN.findall(text)]
        position = 0
        statement = []
        for token in tokens:
            statement.append(token)
            if token == ";":
                self.statement(statement)
                statement = []

    def name(self, token):
        return token[1:] if token.startswith("\\") else token

    def statement(self, tokens):
        head = tokens[0]
        if head == "module":
            return
        if head in ("input", "output", "wire"):
            position = 1
            width = None
            if tokens[1] == "[":
                msb, lsb = int(tokens[2]), int(tokens[4])
                width = (msb, lsb)
                position = 6
            names = [self.name(token) for token in tokens[position:-1] if token != ","]
            for name in names:
                if width:
                    self.widths[name] = width
                bits = self.bits(name)
                if head == "input":
                    self.inputs.extend(bits)
                elif head == "output":
                    self.outputs.extend(bits)
            return
        if head in ("endmodule", "assign"):
            if head == "assign":
                raise ValueError("assign statements are not handled")
            return
        master = head
        instance = self.name(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) - 2:
            if tokens[position] == ".":
                pin = tokens[position + 1]
                end = position + 3
                depth = 1
                while depth:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                    end += 1
                expression = tokens[position + 3:end - 1]
                pins[pin] = self.expression(expression)
                position = end
            else:
                position += 1
        self.instances[instance] = (master, pins)
        self.order.append(instance)

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            part = []
            for token in tokens[1:-1]:
                if token == ",":
                    bits.extend(self.expression(part))
                    part = []
                else:
                    part.append(token)
            bits.extend(self.expression(part))
            return bits
        token = tokens[0]
        if "'" in token:
            size, value = token.split("'")
            radix = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[radix])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        name = self.name(token)
        if len(tokens) == 1:
            return self.bits(name)
        if len(tokens) == 4:
            return [f"{name}[{tokens[2]}]"]
        msb, lsb = int(tokens[2]), int(tokens[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Design:
    """A netlist with its cells' functions: drivers, loads and net values."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        for instance in netlist.order:
            master, pins = netlist.instances[instance]
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    self.pin_net[(instance, pin_name)] = net
                    if self.is_output(master, pin):
                        self.driver[net] = (instance, pin_name)
                    else:
                        self.loads[net].append((instance, pin_name))
        for net in netlist.outputs:
            self.loads[net].append(("port", net))

    def is_output(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            return pin.startswith("dout")
        return cell["pins"][pin][0] == "output"

    def is_cut(self, instance):
        master = self.netlist.instances[instance][0]
        cell = self.cells.get(master)
        return cell is None or cell["sequential"]

    def simulate(self, seed_values):
        values = {}
        for net in self.netlist.inputs:
            values[net] = port_values(net, self.netlist.widths)
        for constant, fill in (("1'b0", 0), ("1'b1", 0xFFFFFFFFFFFFFFFF)):
            values[constant] = np.full(WORDS, fill, dtype=np.uint64)
        for net, (instance, pin) in self.driver.items():
            if self.is_cut(instance):
                values[net] = seed_values(f"{instance}/{pin}")

        # Combinational cells in topological order
        pending = {}
        ready = []
        users = defaultdict(list)
        for instance in self.netlist.order:
            if self.is_cut(instance):
                continue
            master, pins = self.netlist.instances[instance]
            inputs = [bits[0] for pin, bits in pins.items() if not self.is_output(master, pin)]
            missing = 0
            for net in inputs:
                if net not in values:
                    if net in self.driver:
                        missing += 1
                        users[net].append(instance)
                    else:
                        values[net] = np.zeros(WORDS, dtype=np.uint64)
            pending[instance] = missing
            if missing == 0:
                ready.append(instance)
        done = 0
        while ready:
            instance = ready.pop()
            done += 1
            master, pins = self.netlist.instances[instance]
            cell = self.cells[master]
            pin_values = {pin: values[bits[0]] for pin, bits in pins.items() if not self.is_output(master, pin)}
            for pin, bits in pins.items():
                if not self.is_output(master, pin):
                    continue
                function = cell["pins"][pin][1]
                if function is None:
                    raise ValueError(f"{master}/{pin} has no function")
                for name in cell["pins"]:
                    if name not in pin_values and cell["pins"][name][0] == "input":
                        pin_values[name] = np.zeros(WORDS, dtype=np.uint64)
                net = bits[0]
                values[net] = evaluate(parse_cached(function), pin_values)
                for user in users.pop(net, []):
                    pending[user] -= 1
                    if pending[user] == 0:
                        ready.append(user)
        if done != len(pending):
            raise ValueError(f"combinational loop: {len(pending) - done} cells not evaluated")
        return values


_parsed = {}
def parse_cached(function):
    if function not in _parsed:
        _parsed[function] = parse_function(function)
    return _parsed[function]


def port_values(net, widths):
    """Values of an input port bit. A bus takes, in each pattern, a random
    value of a random bit length, so that small values such as register
    addresses, which decode on all their bits, occur often."""
    match = re.match(r"(.*)\[(\d+)\]$", net)
    if not match or match.group(1) not in widths:
        return seed_values(f"port:{net}")
    base, bit = match.group(1), int(match.group(2))
    msb, lsb = widths[base]
    width = abs(msb - lsb) + 1
    if base not in _bus_cache:
        seed = int.from_bytes(hashlib.sha256(f"bus:{base}".encode()).digest()[:8], "little")
        generator = np.random.default_rng(seed)
        patterns = WORDS * 64
        lengths = generator.integers(0, width + 1, size=patterns)
        values = generator.integers(0, 2**62, size=patterns, dtype=np.int64).astype(object)
        values = [int(value) | (int(generator.integers(0, 2**62)) << 62) for value in values]
        values = [value & ((1 << int(length)) - 1) for value, length in zip(values, lengths)]
        _bus_cache[base] = values
    values = _bus_cache[base]
    bits = np.array([(value >> (bit - min(msb, lsb))) & 1 for value in values], dtype=np.uint8)
    return np.packbits(bits, bitorder="little").view(np.uint64)


_bus_cache = {}


def seed_values(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return np.random.default_rng(seed).integers(0, 2**64, size=WORDS, dtype=np.uint64)


def busy(values):
    ones = int(sum(bin(int(word)).count("1") for word in values))
    return WORDS * 64 // 64 <= ones <= WORDS * 64 - WORDS * 64 // 64


def signature(values):
    return values.tobytes()


def endpoints(design):
    """Pins whose values the check compares: register, macro and gate inputs, and output ports."""
    pins = {}
    for instance in design.netlist.order:
        if not design.is_cut(instance):
            continue
        master, connections = design.netlist.instances[instance]
        for pin, bits in connections.items():
            if design.is_output(master, pin):
                continue
            for index, net in enumerate(bits):
                pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                pins[(instance, pin_name)] = net
    for net in design.netlist.outputs:
        pins[("port", net)] = net
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="eco1_", help="prefix of the names of copied cells and nets")
    parser.add_argument("--tcl", required=True, help="patch for the layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--verilog", help="the patched old netlist, for the equivalence proof")
    parser.add_argument("--by-value", action="append", default=[],
                        help="register pins (resets) that keep their net where the random values agree")
    parser.add_argument("--ignore-pin", action="append", default=[],
                        help="register pins left out of the comparison (clock pins)")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output ports left out of the comparison (glob)")
    parser.add_argument("--simulated-match", action="store_true",
                        help="also take old nets whose random values agree")
    parser.add_argument("--changed", action="append", default=[],
                        help="registers whose function changes (glob); their cones are copied")
    args = parser.parse_args()

    old_netlist = Netlist(args.old)
    new_netlist = Netlist(args.new)
    masters = {master for master, _ in old_netlist.instances.values()}
    masters |= {master for master, _ in new_netlist.instances.values()}
    cells = liberty_cells(args.liberty, masters)
    old = Design(old_netlist, cells)
    new = Design(new_netlist, cells)
    old_values = old.simulate(seed_values)
    new_values = new.simulate(seed_values)

    # Nets of the new netlist that the old one has, by structure: ports,
    # register and macro outputs by name, and gates of the same cell on the
    # same matched inputs. Random values alone would match a rare decode,
    # such as one register address, to a constant.
    matched = structural_match(old, new)

    # Other nets are taken from the old netlist where the random values agree
    # and neither value is rare. A rare value (one register address, say)
    # could hide a difference, so such nets are copied. The patched layout is
    # proved equal to the new RTL afterwards.
    old_by_signature = {}
    if args.simulated_match:
        for net, value in old_values.items():
            if net in old.driver and busy(value):
                old_by_signature.setdefault(signature(value), net)

    # Changed pins
    old_pins = endpoints(old)
    new_pins = endpoints(new)
    new_instances = [instance for instance in new_netlist.order
                     if new.is_cut(instance) and instance not in old_netlist.instances]
    # Clock gate copies of the layout have no partner in the new netlist
    removed = [instance for instance in old_netlist.order
               if old.is_cut(instance) and instance not in new_netlist.instances
               and not re.search(r"dlclkp", old_netlist.instances[instance][0])
               and cells.get(old_netlist.instances[instance][0])]
    if removed:
        print(f"eco patch: FAIL, registers or macros of the old netlist are gone: {removed[:10]}")
        return 1
    changed = []
    outside = []
    for key, net in new_pins.items():
        if key[0] != "port" and key[0] not in old_netlist.instances:
            continue
        if ignored(key, args):
            continue
        if key not in old_pins:
            print(f"eco patch: FAIL, {key[0]}/{key[1]} has no pin in the old netlist")
            return 1
        if net in matched and root(old, matched[net]) == root(old, old_pins[key]):
            continue
        same_value = signature(new_values[net]) == signature(old_values[old_pins[key]])
        if key[1] in args.by_value and same_value:
            continue
        if any(fnmatch.fnmatchcase(key[0], pattern) for pattern in args.changed):
            changed.append(key)
        elif signature(new_values[net]) != signature(old_values[old_pins[key]]):
            outside.append(key)
    if outside:
        print(f"eco patch: FAIL, {len(outside)} pins outside the changed registers differ, such as "
              + ", ".join(f"{instance}/{pin}" for instance, pin in outside[:5]))
        return 1
    for instance in new_instances:
        master, connections = new_netlist.instances[instance]
        if master not in cells:
            print(f"eco patch: FAIL, new macro {instance} ({master})")
            return 1

    # Nets of the new netlist, built from old nets where their values agree
    added = {}
    net_refs = {}

    def reference(net):
        if net in net_refs:
            return net_refs[net]
        if net in ("1'b0", "1'b1"):
            ref = ("const", net[-1])
        elif net in matched:
            old_net = matched[net]
            if old_net in old.driver:
                ref = old_ref(old, old_net)
            elif old_net in ("1'b0", "1'b1"):
                ref = ("const", old_net[-1])
            else:
                ref = ("port", old_net)
        elif busy(new_values[net]) and signature(new_values[net]) in old_by_signature:
            ref = old_ref(old, old_by_signature[signature(new_values[net])])
        else:
            instance, pin = new.driver[net]
            if instance in new_instances:
                ref = ("newreg", instance, pin)
            else:
                ref = ("new", args.prefix + "net" + clean(net))
                net_refs[net] = ref
                copy_cell(instance)
        net_refs[net] = ref
        return ref

    def copy_cell(instance):
        if instance in added:
            return
        master, connections = new_netlist.instances[instance]
        added[instance] = None
        pins = {}
        for pin, bits in connections.items():
            net = bits[0]
            if new.is_output(master, pin):
                pins[pin] = ("new", args.prefix + "net" + clean(net))
                net_refs[net] = pins[pin]
        for pin, bits in connections.items():
            if not new.is_output(master, pin):
                pins[pin] = reference(bits[0])
        added[instance] = (args.prefix + "cell" + clean(instance), master, pins)

    # New registers keep their names
    new_registers = []
    for instance in new_instances:
        master, connections = new_netlist.instances[instance]
        pins = {}
        for pin, bits in connections.items():
            if new.is_output(master, pin):
                pins[pin] = ("newreg", instance, pin)
                net_refs[bits[0]] = pins[pin]
        new_registers.append([instance, master, pins])
    for register in new_registers:
        instance, master, pins = register
        for pin, bits in new_netlist.instances[instance][1].items():
            if not new.is_output(master, pin):
                pins[pin] = reference(bits[0])

    # Changed pins, grouped by the old net that feeds them, taken ahead of
    # the layout's buffers
    targets = {key: reference(new_pins[key]) for key in changed}

    # A pin whose new cone ends on the old net that it already has stays
    for key in list(changed):
        ref = targets[key]
        if ref[0] == "old" and (root(old, old.pin_net[(ref[1], ref[2])]) == root(old, old_pins[key])
                                or signature(old_values[old.pin_net[(ref[1], ref[2])]])
                                == signature(old_values[old_pins[key]])):
            changed.remove(key)
            del targets[key]
    by_old_net = defaultdict(list)
    for key in changed:
        by_old_net[root(old, old_pins[key])].append(key)

    # Old gates that stay in use: the cones of unchanged pins and of the old
    # nets that the patch takes
    referenced = set()
    for ref in list(net_refs.values()) + list(targets.values()):
        if ref[0] == "old":
            referenced.add(ref[1])
    changed_set = set(changed)
    live = set()
    stack = [old_pins[key] for key in old_pins if key not in changed_set]
    stack += [old.pin_net[(ref[1], ref[2])] for ref in net_refs.values() if ref[0] == "old"]
    stack += [old.pin_net[(ref[1], ref[2])] for ref in targets.values() if ref[0] == "old"]
    seen_nets = set()
    while stack:
        net = stack.pop()
        if net in seen_nets or net not in old.driver:
            continue
        seen_nets.add(net)
        instance, _ = old.driver[net]
        if old.is_cut(instance) or instance in live:
            continue
        live.add(instance)
        master, connections = old_netlist.instances[instance]
        for pin, bits in connections.items():
            if not old.is_output(master, pin):
                stack.append(bits[0])

    # An old net whose remaining loads all take one new function is driven
    # anew, so that its buffers in the layout stay; other pins are rewired
    redrives = []
    rewires = []
    taken = set()
    for old_net, keys in sorted(by_old_net.items()):
        wanted = {new_pins[key] for key in keys}
        keys_set = set(keys)
        other_loads = [load for load in tree_loads(old, old_net)
                       if load not in keys_set and (load[0] == "port" or old.is_cut(load[0]) or load[0] in live)]
        driver = old.driver.get(old_net)
        target = targets[keys[0]]
        whole = (not other_loads and len(wanted) == 1 and driver is not None and not old.is_cut(driver[0])
                 and target[0] in ("new", "newreg") and target not in taken and driver[0] not in live)
        if whole:
            redrives.append((driver, target, len(keys), old_ref(old, old_net)))
            taken.add(target)
        else:
            for key in keys:
                rewires.append((key, targets[key]))

    # Apply the patch to the old netlist and simulate again
    faults, patched = verify(old_netlist, new_netlist, cells, added, new_registers, redrives, rewires, new_pins,
                             new_values, args)
    if args.verilog:
        write_verilog(args.verilog, patched, old_netlist)

    write_tcl(args.tcl, added, new_registers, redrives, rewires)
    with open(args.report, "w") as report:
        report.write(f"old netlist        {args.old}: {len(old_netlist.instances)} cells\n")
        report.write(f"new netlist        {args.new}: {len(new_netlist.instances)} cells\n")
        report.write(f"changed pins       {len(changed)}\n")
        report.write(f"new registers      {len(new_registers)}\n")
        report.write(f"copied gates       {len(added)}\n")
        report.write(f"nets driven anew   {len(redrives)}\n")
        report.write(f"pins rewired       {len(rewires)}\n")
        for instance, master, pins in new_registers:
            report.write(f"register {instance} {master}\n")
        for (driver, target, loads, _) in redrives:
            report.write(f"redrive {driver[0]}/{driver[1]} ({loads} loads) <- {' '.join(target)}\n")
        for key, ref in rewires:
            report.write(f"rewire {key[0]}/{key[1]} <- {' '.join(ref)}\n")
        for fault in faults:
            report.write(f"FAULT {fault}\n")
    status = "PASS" if not faults else "FAIL"
    print(f"eco patch: {status}, {len(changed)} changed pins, {len(new_registers)} new registers, "
          f"{len(added)} copied gates, {len(redrives)} nets driven anew, {len(rewires)} pins rewired, "
          f"{len(faults)} differences after the patch")
    return 0 if not faults else 1


BUFFER = re.compile(r"__((clk)?buf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")


def family(master):
    return re.sub(r"_\d+$", "", master)


INVERTER = re.compile(r"__(clk)?inv_\d+$")


def root(design, net):
    """The net ahead of any buffers and inverter pairs that drive this one."""
    for _ in range(64):
        driver = design.driver.get(net)
        if driver is None:
            return net
        master, pins = design.netlist.instances[driver[0]]
        if BUFFER.search(master):
            net = pins["A"][0]
            continue
        if INVERTER.search(master):
            inner = design.driver.get(pins["A"][0])
            if inner is not None:
                inner_master, inner_pins = design.netlist.instances[inner[0]]
                if INVERTER.search(inner_master):
                    net = inner_pins["A"][0]
                    continue
        return net
    return net


def structural_match(old, new):
    matched = {}
    for net in new.netlist.inputs:
        if net in old.netlist.inputs:
            matched[net] = net
    for constant in ("1'b0", "1'b1"):
        matched[constant] = constant
    for net, (instance, pin) in new.driver.items():
        if new.is_cut(instance) and instance in old.netlist.instances and (instance, pin) in old.pin_net:
            matched[net] = old.pin_net[(instance, pin)]

    # Old gates by cell and input nets
    index = {}
    for instance in old.netlist.order:
        if old.is_cut(instance):
            continue
        master, pins = old.netlist.instances[instance]
        inputs = tuple(sorted((pin, root(old, bits[0])) for pin, bits in pins.items() if not old.is_output(master, pin)))
        index.setdefault((family(master), inputs), instance)

    # New gates in topological order
    users = defaultdict(list)
    pending = {}
    ready = []
    for instance in new.netlist.order:
        if new.is_cut(instance):
            continue
        master, pins = new.netlist.instances[instance]
        inputs = [bits[0] for pin, bits in pins.items() if not new.is_output(master, pin)]
        waiting = [net for net in inputs if net in new.driver and not new.is_cut(new.driver[net][0])]
        pending[instance] = len(waiting)
        for net in waiting:
            users[net].append(instance)
        if not waiting:
            ready.append(instance)
    while ready:
        instance = ready.pop()
        master, pins = new.netlist.instances[instance]
        inputs = []
        complete = True
        for pin, bits in pins.items():
            if new.is_output(master, pin):
                continue
            if bits[0] not in matched:
                complete = False
                break
            inputs.append((pin, root(old, matched[bits[0]])))
        if complete and BUFFER.search(master):
            partner = None
            buffered = matched[pins["A"][0]]
        else:
            partner = index.get((family(master), tuple(sorted(inputs)))) if complete else None
            buffered = None
        for pin, bits in pins.items():
            if not new.is_output(master, pin):
                continue
            if buffered is not None:
                matched[bits[0]] = buffered
            if partner is not None and (partner, pin) in old.pin_net:
                matched[bits[0]] = old.pin_net[(partner, pin)]
            for user in users.pop(bits[0], []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
    return matched


def tree_loads(design, net):
    """Loads of a net and of the buffers and inverter pairs behind it, which
    are left out themselves."""
    loads = []
    nets = [net]
    while nets:
        current = nets.pop()
        for load in design.loads[current]:
            if load[0] == "port":
                loads.append(load)
                continue
            master, pins = design.netlist.instances[load[0]]
            if BUFFER.search(master) and "X" in pins:
                nets.append(pins["X"][0])
                continue
            if INVERTER.search(master) and "Y" in pins:
                inner = design.loads[pins["Y"][0]]
                pairs = [item for item in inner if item[0] != "port"
                         and INVERTER.search(design.netlist.instances[item[0]][0])]
                if inner and len(pairs) == len(inner):
                    for item in pairs:
                        nets.append(design.netlist.instances[item[0]][1]["Y"][0])
                    continue
            loads.append(load)
    return loads


def ignored(key, args):
    """Clock pins, which the layout's tree drives, and ports that scan adds."""
    if key[0] == "port":
        return any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.ignore_port)
    return key[1] in args.ignore_pin


def old_ref(design, net):
    """An old net by its driver pin and its name, and for an inverter or
    buffer also the kind and the input net, since layout repair may have
    replaced such a cell and renamed its output."""
    instance, pin = design.driver[net]
    master, pins = design.netlist.instances[instance]
    kind = "other"
    source = "-"
    if re.search(r"__(clk)?inv_\d+$", master):
        kind = "inverter"
        source = pins["A"][0]
    elif BUFFER.search(master):
        kind = "buffer"
        source = pins["A"][0]
    return ("old", instance, pin, net, kind, source)


def clean(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def verify(old_netlist, new_netlist, cells, added, new_registers, redrives, rewires, new_pins, new_values, args):
    """Simulate the old netlist with the patch applied against the new netlist's values."""
    instances = {name: (master, {pin: list(bits) for pin, bits in pins.items()})
                 for name, (master, pins) in old_netlist.instances.items()}
    order = list(old_netlist.order)

    def net_of(ref):
        kind = ref[0]
        if kind == "renamed":
            return ref[1]
        if kind == "const":
            return f"1'b{ref[1]}"
        if kind == "port":
            return ref[1]
        if kind == "old":
            instance, pin = ref[1], ref[2]
            return pin_bit(instances[instance][1], pin)
        if kind == "newreg":
            return f"newreg:{ref[1]}/{ref[2]}"
        return f"new:{ref[1]}"

    # Redrives first, while the old drivers still name their nets
    renamed = {}
    redriven = []
    for driver, target, _, _ in redrives:
        net = pin_bit(instances[driver[0]][1], driver[1])
        redriven.append((driver, target, net))
    for instance, (name, master, pins) in added.items():
        instances[name] = (master, {pin: [net_of(ref)] for pin, ref in pins.items()})
        order.append(name)
    for instance, master, pins in new_registers:
        instances[instance] = (master, {pin: [net_of(ref)] for pin, ref in pins.items()})
        order.append(instance)
    for driver, target, net in redriven:
        set_pin_bit(instances[driver[0]][1], driver[1], f"dead:{driver[0]}/{driver[1]}")
        source = net_of(target)
        for name in order:
            master, pins = instances[name]
            for pin, bits in pins.items():
                if bits == [source] and cells.get(master) and cells[master]["pins"][pin][0] == "output":
                    pins[pin] = [net]
        renames = {source: net}
        renamed[source] = net
        for name in order:
            master, pins = instances[name]
            for pin, bits in pins.items():
                pins[pin] = [renames.get(bit, bit) for bit in bits]
    for key, ref in rewires:
        ref = ("renamed", renamed[net_of(ref)]) if net_of(ref) in renamed else ref
        if key[0] == "port":
            instances[f"eco_port_{key[1]}"] = ("sky130_fd_sc_hd__buf_1", {"A": [net_of(ref)], "X": [key[1]]})
            order.append(f"eco_port_{key[1]}")
            continue
        set_pin_bit(instances[key[0]][1], key[1], net_of(ref))

    patched = Netlist.__new__(Netlist)
    patched.inputs = old_netlist.inputs
    patched.outputs = old_netlist.outputs
    patched.widths = old_netlist.widths
    patched.instances = instances
    patched.order = order
    design = Design(patched, cells)
    values = design.simulate(seed_values)
    pins = endpoints(design)
    faults = []
    for key, net in new_pins.items():
        if ignored(key, args):
            continue
        if key not in pins:
            faults.append(f"{key[0]}/{key[1]} missing after the patch")
        elif signature(values[pins[key]]) != signature(new_values[net]):
            faults.append(f"{key[0]}/{key[1]} differs after the patch")
    return faults, patched


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def write_verilog(path, netlist, ports):
    """The patched netlist, for the equivalence proof against the new RTL."""
    buses = {}
    for name, width in ports.widths.items():
        buses[name] = width
    port_names = []
    for bit in ports.inputs + ports.outputs:
        base = re.sub(r"\[\d+\]$", "", bit)
        if base not in port_names and (base in buses or base == bit):
            port_names.append(base)
    nets = set()
    for master, pins in netlist.instances.values():
        for bits in pins.values():
            nets.update(bits)
    port_bits = set(ports.inputs) | set(ports.outputs)

    def net_text(net):
        if net.startswith("1'b"):
            return net
        if net in port_bits:
            match = re.match(r"(.*)\[(\d+)\]$", net)
            if match and match.group(1) in buses:
                return f"{match.group(1)}[{match.group(2)}]"
        return escape(net)

    with open(path, "w") as out:
        out.write("// Generated by scripts/eco_patch.py: the old netlist with the patch applied\n")
        out.write(f"module manakin_rsp({', '.join(port_names)});\n")
        for direction, bits in (("input", ports.inputs), ("output", ports.outputs)):
            done = set()
            for bit in bits:
                base = re.sub(r"\[\d+\]$", "", bit)
                if base in buses and base not in done:
                    msb, lsb = buses[base]
                    out.write(f"  {direction} [{msb}:{lsb}] {base};\n")
                    done.add(base)
                elif base not in buses:
                    out.write(f"  {direction} {bit};\n")
        for net in sorted(nets):
            if net.startswith("1'b") or net in port_bits:
                continue
            out.write(f"  wire {escape(net)};\n")
        for name in netlist.order:
            master, pins = netlist.instances[name]
            connections = []
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connections.append(f".{pin}({net_text(bits[0])})")
                else:
                    connections.append(f".{pin}({{{', '.join(net_text(bit) for bit in bits)}}})")
            out.write(f"  {master} {escape(name)} ({', '.join(connections)});\n")
        out.write("endmodule\n")


def pin_bit(pins, pin):
    match = re.match(r"(.*)\[(\d+)\]$", pin)
    if pin in pins:
        return pins[pin][0]
    name, index = match.group(1), int(match.group(2))
    bits = pins[name]
    return bits[len(bits) - 1 - index]


def set_pin_bit(pins, pin, net):
    if pin in pins:
        pins[pin] = [net]
        return
    match = re.match(r"(.*)\[(\d+)\]$", pin)
    name, index = match.group(1), int(match.group(2))
    bits = pins[name]
    bits[len(bits) - 1 - index] = net


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    text = str(item)
    if re.fullmatch(r"[A-Za-z0-9_./:]+", text):
        return text
    return "{" + text + "}"


def write_tcl(path, added, new_registers, redrives, rewires):
    with open(path, "w") as out:
        out.write("# Generated by scripts/eco_patch.py\n")
        out.write("set patch_cells {\n")
        for instance, (name, master, pins) in added.items():
            out.write("  " + tcl_list([name, master, [x for pin, ref in pins.items() for x in (pin, ref)]]) + "\n")
        out.write("}\n")
        out.write("set patch_registers {\n")
        for instance, master, pins in new_registers:
            out.write("  " + tcl_list([instance, master, [x for pin, ref in pins.items() for x in (pin, ref)]]) + "\n")
        out.write("}\n")
        out.write("set patch_redrives {\n")
        for driver, target, loads, ref in redrives:
            out.write("  " + tcl_list([ref, target]) + "\n")
        out.write("}\n")
        out.write("set patch_rewires {\n")
        for key, ref in rewires:
            out.write("  " + tcl_list([key[0], key[1], ref]) + "\n")
        out.write("}\n")


if __name__ == "__main__":
    sys.exit(main())
