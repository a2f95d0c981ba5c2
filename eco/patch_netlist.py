#!/usr/bin/env python3
import argparse
import collections
import gzip
import hashlib
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")
SCAN_TWIN = re.compile(r"^DFFHQNx([123])_(ASAP7_75t_\w+)$")


def fail(message):
    print(f"patch_netlist: FAIL: {message}")
    sys.exit(1)


def read_directions(lef_paths):
    directions = {}
    master = None
    pin = None
    for path in lef_paths:
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def read_functions(liberty_paths):
    functions = {}
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            cell = None
            pin = None
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}.{pin}", "eval")
    return functions


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in instance.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", body):
            if net.startswith("{"):
                bits = [unescape(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = unescape(net)
        cells[unescape(name)] = (master, pins)
    if not cells:
        fail(f"no cells read from {path}")
    return ports, cells


WIDTH = 16384
MASK = (1 << WIDTH) - 1


def leaf_value(leaf):
    if leaf[0] == "constant":
        return MASK if leaf[1] == "TIEHI" else 0
    seed = int.from_bytes(hashlib.sha256(repr(leaf).encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


class Netlist:
    def __init__(self, path, directions, functions):
        self.functions = functions
        self.ports, self.cells = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name, None)
            else:
                self.loads[name].append(("port", name, None))
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                fail(f"{master} of {name} is in no LEF")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{master} has no pin {pin} in its LEF ({name})")
                if direction == "output":
                    if net in self.driver:
                        fail(f"{net} has two drivers in {path}")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append(("cell", name, pin))
        self.memo = {}
        self.shapes = {}

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def leaf(self, net):
        kind, name, pin = self.driver.get(net, ("none", net, None))
        if kind == "port":
            return ("port", name)
        if kind == "none":
            return ("undriven", net)
        master = self.cells[name][0]
        if self.sequential(name):
            return ("register", name, pin)
        if TIE.match(master):
            return ("constant", master[:5])
        return None

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf_value(leaf)
                stack.pop()
                continue
            _, name, out_pin = self.driver[current]
            master, pins = self.cells[name]
            inputs = [(pin, other) for pin, other in sorted(pins.items()) if self.directions[master][pin] != "output"]
            pending = [other for _, other in inputs if other not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            function = self.functions.get(master, {}).get(out_pin)
            if function is None:
                fail(f"{master} has no function for {out_pin} in the Liberty files")
            values = {pin: self.memo[other] for pin, other in inputs}
            self.memo[current] = eval(function, {}, values) & MASK
            stack.pop()
        return self.memo[net]

    def shape(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.shapes:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.shapes[current] = repr(leaf)
                stack.pop()
                continue
            _, name, out_pin = self.driver[current]
            master, pins = self.cells[name]
            inputs = [(pin, other) for pin, other in sorted(pins.items()) if self.directions[master][pin] != "output"]
            pending = [other for _, other in inputs if other not in self.shapes]
            if pending:
                stack.extend(pending)
                continue
            text = master.rsplit("_ASAP7", 1)[0] + ":" + out_pin + "(" + ",".join(f"{pin}={self.shapes[other]}" for pin, other in inputs) + ")"
            self.shapes[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.shapes[net]

    def leaves(self, net):
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                found.add(leaf)
                continue
            _, name, _ = self.driver[current]
            master, pins = self.cells[name]
            stack.extend(other for pin, other in pins.items() if self.directions[master][pin] != "output")
        return found

    def evaluate(self, net, values):
        memo = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[current] = values[leaf]
                stack.pop()
                continue
            _, name, out_pin = self.driver[current]
            master, pins = self.cells[name]
            inputs = [(pin, other) for pin, other in sorted(pins.items()) if self.directions[master][pin] != "output"]
            pending = [other for _, other in inputs if other not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = eval(self.functions[master][out_pin], {}, {pin: memo[other] for pin, other in inputs})
            stack.pop()
        return memo[net]

    def cone(self, net, cells):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf(current) is not None:
                continue
            _, name, out_pin = self.driver[current]
            cells.add(name)
            master, pins = self.cells[name]
            for pin, other in pins.items():
                if self.directions[master][pin] != "output":
                    stack.append(other)


DATA_PINS = {"D", "ENA", "SE"}
EXHAUSTIVE_LEAVES = 16


def same_function(old, old_net, new, new_net, tally):
    # equal shapes are equal; otherwise random patterns, then every pattern of a small cone
    if old.shape(old_net) == new.shape(new_net):
        tally["same shape"] += 1
        return True
    if old.signature(old_net) != new.signature(new_net):
        return False
    leaves = sorted(old.leaves(old_net) | new.leaves(new_net))
    if any(leaf[0] == "register" and leaf[1] not in old.cells for leaf in leaves):
        return False
    variables = [leaf for leaf in leaves if leaf[0] != "constant"]
    if len(variables) > EXHAUSTIVE_LEAVES:
        tally["equal on random patterns only"] += 1
        return True
    size = 1 << len(variables)
    mask = (1 << size) - 1
    values = {leaf: (mask if leaf[1] == "TIEHI" else 0) for leaf in leaves if leaf[0] == "constant"}
    for index, leaf in enumerate(variables):
        block = (1 << (1 << index)) - 1
        pattern = 0
        for start in range(1 << index, size, 2 << index):
            pattern |= block << start
        values[leaf] = pattern
    if old.evaluate(old_net, values) & mask != new.evaluate(new_net, values) & mask:
        return False
    tally["equal on every pattern"] += 1
    return True


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    old = Netlist(args.old, directions, functions)
    new = Netlist(args.new, directions, functions)
    if old.ports != new.ports:
        fail("the two netlists have different ports")

    # registers whose data inputs changed, and registers that are new
    changed = {}
    added = []
    tally = collections.Counter()
    for name, (master, pins) in sorted(new.cells.items()):
        if not new.sequential(name):
            continue
        if name not in old.cells:
            added.append(name)
            continue
        old_master, old_pins = old.cells[name]
        for pin in sorted(set(pins) & DATA_PINS):
            if not same_function(old, old_pins[pin], new, pins[pin], tally):
                changed.setdefault(name, []).append(pin)
        if "CLK" in pins and not same_function(old, old_pins["CLK"], new, pins["CLK"], collections.Counter()):
            fail(f"the clock of {name} changed, which this patch does not handle")
    removed = sorted(name for name in old.cells if old.sequential(name) and name not in new.cells)
    if removed:
        fail(f"registers removed by the new RTL are not handled: {removed[:5]}")
    for port, direction in new.ports.items():
        if direction == "output" and not same_function(old, port, new, port, tally):
            fail(f"output port {port} changed its cone, which this patch does not handle")
    if not changed and not added:
        fail("the netlists do not differ in any register")

    # cones to copy, up to registers, ports and ties
    cells = set()
    owners = {}
    for name in sorted(changed) + added:
        pins = new.cells[name][1]
        for pin, net in sorted(pins.items()):
            if directions[new.cells[name][0]].get(pin) == "output" or pin == "CLK":
                continue
            if name in changed and pin not in changed[name]:
                continue
            cone = set()
            new.cone(net, cone)
            for cell in cone:
                owners.setdefault(cell, unit_of(name))
            cells |= cone

    # new register outputs that changed registers or new cones read
    def reference(net):
        leaf = new.leaf(net)
        if leaf is None:
            return "net", f"eco_net_{net}"
        if leaf[0] == "register":
            return "pin", f"{leaf[1]} {leaf[2]}"
        if leaf[0] == "port":
            return "port", leaf[1]
        if leaf[0] == "constant":
            return "net", f"eco_net_{net}"
        fail(f"{net} is undriven in the new netlist")

    units = collections.Counter()
    lines = ["# generated by eco/patch_netlist.py from the release's and revision 2's synthesized netlists"]
    nets = set()
    for name in added:
        master, pins = new.cells[name]
        match = SCAN_TWIN.match(master)
        if not match:
            fail(f"new register {name} is a {master}, which has no scan twin")
        twin = f"SDFHx{match.group(1)}_{match.group(2)}"
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            if directions[master][pin] == "output":
                connections.append(f"{pin} {{net eco_net_{net}}}")
                nets.add(f"eco_net_{net}")
            else:
                kind, target = reference(net)
                if kind == "net":
                    nets.add(target)
                connections.append(f"{pin} {{{kind} {target}}}")
        lines.append(f"eco_register {{{name}}} {twin} {unit_of(name)} {{{' '.join(connections)}}}")
    for name in sorted(cells):
        master, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            kind, target = reference(net)
            if directions[master][pin] == "output":
                kind, target = "net", f"eco_net_{net}"
            if kind == "net":
                nets.add(target)
            connections.append(f"{pin} {{{kind} {target}}}")
        owner = owners[name]
        units[owner] += 1
        lines.append(f"eco_cell eco_{name} {master} {owner} {{{' '.join(connections)}}}")
    for name, pins in sorted(changed.items()):
        for pin in pins:
            kind, target = reference(new.cells[name][1][pin])
            if kind == "net":
                nets.add(target)
            lines.append(f"eco_reconnect {{{name}}} {pin} {{{kind} {target}}}")
    with open(args.tcl, "w") as file:
        file.write("\n".join(lines) + "\n")

    with open(args.summary, "w") as file:
        file.write("patch summary, from the synthesized netlists\n")
        file.write("register and output cones compared: " + ", ".join(f"{count} {kind}" for kind, count in sorted(tally.items())) + "\n")
        file.write(f"registers added: {len(added)}\n")
        for unit, count in sorted(collections.Counter(unit_of(name) for name in added).items()):
            file.write(f"  {unit}: {count}\n")
        file.write(f"registers with changed data inputs: {len(changed)}\n")
        for unit, count in sorted(collections.Counter(unit_of(name) for name in changed).items()):
            file.write(f"  {unit}: {count}\n")
        file.write(f"gates copied from revision 2's netlist: {len(cells)}\n")
        for unit, count in sorted(units.items()):
            file.write(f"  {unit}: {count}\n")
        file.write(f"nets created: {len(nets)}\n")
    print(open(args.summary).read(), end="")


if __name__ == "__main__":
    main()
