#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced from each scan output back to its scan input."""

import argparse
import fnmatch
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
RANGE = re.compile(r"\[(\d+):(\d+)\]")
ANSI_PORT = re.compile(r"(?:^|[(,])\s*(input|output|inout)\s+(?:logic\s+|wire\s+)?(\[\d+:\d+\]\s*)?([A-Za-z_]\w*)", re.M)
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
PLAIN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
LOCKUP_LATCH = re.compile(r"^DLLx\d")
CLOCK_GATE = re.compile(r"^ICGx")


class ChainError(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.drivers = {}
        self.loads = {}
        self.aliases = {}


def strip(token):
    return token[1:] if token.startswith("\\") else token


def bits(name, widths):
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def parse_expression(tokens, position, widths):
    """Bits of a connection, most significant first, and the position after it."""
    token = tokens[position]
    if token == "{":
        result = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position, widths)
            result += part
        return result, position + 1
    if token == ")":
        return [], position
    if re.match(r"\d+'", token):
        return [f"const:{token}"], position + 1
    return bits(strip(token), widths), position + 1


def parse_netlist(path, modules):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(strip(tokens[position + 1]))
            modules[module.name] = module
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            span = None
            if statement and statement[0] == "[":
                span = (int(statement[1]), int(statement[3]))
                statement = statement[5:]
            for name in (strip(item) for item in statement if item != ","):
                if span:
                    module.widths[name] = span
                if token != "wire":
                    module.ports[name] = token
                    for bit in bits(name, module.widths):
                        if token == "input":
                            module.drivers[bit] = ("port", bit)
            position = end + 1
        elif token == "assign":
            end = tokens.index(";", position)
            equal = tokens.index("=", position)
            left, _ = parse_expression(tokens, position + 1, module.widths)
            right, _ = parse_expression(tokens, equal + 1, module.widths)
            if len(left) != len(right):
                raise ChainError(f"{path}: assign of unequal widths near {tokens[position + 1]}")
            for target, source in zip(left, right):
                module.aliases[target] = source
            position = end + 1
        elif module is not None:
            instance = Instance(token, strip(tokens[position + 1]))
            position += 2
            if tokens[position] != "(":
                raise ChainError(f"{path}: cannot read the statement at {token} {instance.name}")
            position += 1
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise ChainError(f"{path}: positional connection in {instance.name}")
                pin = strip(tokens[position + 1])
                connection, position = parse_expression(tokens, position + 3, module.widths)
                instance.pins[pin] = connection
                position += 1
            position += 2
            module.instances.append(instance)
        else:
            position += 1


def read_directions(paths):
    """Pin directions of the cell and macro models."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(match.group(1), {})
            body = match.group(2)
            for port in ANSI_PORT.finditer(body):
                pins[port.group(3)] = port.group(1)
            for declaration in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([\w\s,]+);", body, re.M):
                for name in declaration.group(3).replace(",", " ").split():
                    pins[name] = declaration.group(1)
    return directions


def connect(modules, directions):
    """Driver and loads of every net."""
    for module in modules.values():
        for instance in module.instances:
            if instance.master in modules:
                definition = modules[instance.master]
                pin_direction = definition.ports
                pin_widths = definition.widths
            elif instance.master in directions:
                pin_direction = directions[instance.master]
                pin_widths = {}
            else:
                raise ChainError(f"no model or module for {instance.master} ({instance.name})")
            for pin, nets in instance.pins.items():
                if pin not in pin_direction:
                    raise ChainError(f"{instance.master} has no pin {pin} ({instance.name})")
                pin_bits = bits(pin, pin_widths) if pin in pin_widths else (
                    [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)] if len(nets) > 1 else [pin])
                if len(pin_bits) != len(nets) and nets:
                    raise ChainError(f"{instance.name}.{pin}: {len(nets)} nets on {len(pin_bits)} bits")
                for pin_bit, net in zip(pin_bits, nets):
                    if pin_direction[pin] == "output":
                        if net in module.drivers:
                            raise ChainError(f"{module.name}: net {net} has two drivers")
                        module.drivers[net] = (instance, pin_bit)
                    else:
                        module.loads.setdefault(net, []).append((instance, pin_bit))


def pin_net(instance, pin_bit):
    if pin_bit in instance.pins:
        nets = instance.pins[pin_bit]
        return nets[0] if len(nets) == 1 else None
    match = re.match(r"(.*)\[(\d+)\]$", pin_bit)
    if match and match.group(1) in instance.pins:
        nets = instance.pins[match.group(1)]
        return nets[len(nets) - 1 - int(match.group(2))]
    return None


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.through = {}

    def back(self, module, net, steps=None):
        """Scan flops (scan input first), the inversion and the input port reached from net.

        steps, if given, gets the flops, lockup latches and block instances of
        this module on the way, scan input first."""
        flops = []
        found = []
        invert = 0
        visited = set()
        while True:
            if net in visited:
                raise ChainError(f"{module.name}: loop at net {net}")
            visited.add(net)
            if net.startswith("const:"):
                raise ChainError(f"{module.name}: chain starts at a constant ({net})")
            if net in module.aliases:
                net = module.aliases[net]
                continue
            driver = module.drivers.get(net)
            if driver is None:
                raise ChainError(f"{module.name}: net {net} on a chain has no driver")
            instance, pin = driver
            if instance == "port":
                flops.reverse()
                if steps is not None:
                    steps += reversed(found)
                return pin, flops, invert
            master = instance.master
            if master in self.modules:
                port, inner, inner_invert = self.through_module(self.modules[master], pin)
                flops += [f"{instance.name}/{name}" for name in reversed(inner)]
                found.append(("block", instance, len(inner)))
                invert ^= inner_invert
                net = pin_net(instance, port)
            elif SCAN_FLOP.match(master):
                flops.append(instance.name)
                found.append(("flop", instance, 1))
                invert ^= pin == "QN"
                net = pin_net(instance, "SI")
            elif LOCKUP_LATCH.match(master):
                found.append(("latch", instance, 0))
                net = pin_net(instance, "D")
            elif BUFFER.match(master):
                net = pin_net(instance, "A")
            elif INVERTER.match(master):
                invert ^= 1
                net = pin_net(instance, "A")
            else:
                raise ChainError(f"{module.name}: {master} {instance.name} stands on a chain at net {net}")
            if net is None:
                raise ChainError(f"{module.name}: open input on the chain at {instance.name}")

    def through_module(self, module, output):
        key = (module.name, output)
        if key not in self.through:
            self.through[key] = self.back(module, output)
        return self.through[key]


def scan_flops(modules, module, prefix=""):
    """Scan flops and plain flops of the flattened design under module."""
    found, plain = [], []
    for instance in module.instances:
        if instance.master in modules:
            inner, inner_plain = scan_flops(modules, modules[instance.master], f"{prefix}{instance.name}/")
            found += inner
            plain += inner_plain
        elif SCAN_FLOP.match(instance.master):
            found.append(prefix + instance.name)
        elif PLAIN_FLOP.match(instance.master):
            plain.append(prefix + instance.name)
    return found, plain


def second_stage(module, first):
    """The flop whose D a synchronizer's first stage drives, through buffers or inverters."""
    nets = [pin_net(first, "QN")]
    stages = []
    while nets:
        net = nets.pop()
        for instance, pin in module.loads.get(net, []):
            if SCAN_FLOP.match(instance.master) and pin == "D":
                stages.append(instance)
            elif (BUFFER.match(instance.master) or INVERTER.match(instance.master)) and pin == "A":
                nets.append(pin_net(instance, "Y"))
    return stages


def clock_source(module, net, roots=()):
    """What a clock pin's net comes from, through buffers, inverters and clock gates: ("port", name), ("tree", name)
    for a tree cell named by one of roots, or ("cell", name) for any other driver."""
    visited = set()
    while net is not None and net not in visited:
        visited.add(net)
        if net in module.aliases:
            net = module.aliases[net]
            continue
        driver = module.drivers.get(net)
        if driver is None:
            return ("open", net)
        instance, pin = driver
        if instance == "port":
            return ("port", pin)
        # A copy that the tree builder or repair made of a branch's head
        # (clone_1_NAME) belongs to the same branch.
        head = re.sub(r"^clone_\d+_", "", instance.name)
        if any(fnmatch.fnmatchcase(head, root) for root in roots):
            return ("tree", head)
        if BUFFER.match(instance.master) or INVERTER.match(instance.master):
            pin = "A"
        elif CLOCK_GATE.match(instance.master):
            pin = "CLK"
        else:
            return ("cell", instance.name)
        net = pin_net(instance, pin)
        if net is None:
            return ("open", f"{instance.name}/{pin}")
    return ("loop", str(net))


class Branches:
    """Clock branch of each flop, lockup latch and block instance on a chain of the top module. A branch is the tree
    cell named by one of roots that the clock passes last, or else the clock port."""

    def __init__(self, modules, top, roots):
        self.modules = modules
        self.top = top
        self.roots = roots
        self.block_ports = {}

    def block_port(self, module):
        """The input port that clocks every scan flop of a block, or None."""
        if module.name not in self.block_ports:
            sources = {clock_source(module, pin_net(instance, "CLK"))
                       for instance in module.instances if SCAN_FLOP.match(instance.master)}
            port = None
            if len(sources) == 1:
                kind, name = sources.pop()
                port = name if kind == "port" else None
            self.block_ports[module.name] = port
        return self.block_ports[module.name]

    def of(self, kind, instance):
        if kind == "block":
            port = self.block_port(self.modules[instance.master])
            if port is None:
                return f"{instance.name} (no single clock)"
            net = pin_net(instance, port)
        else:
            net = pin_net(instance, "CLK")
        source, name = clock_source(self.top, net, self.roots)
        return name if source in ("port", "tree") else f"{name} ({source})"


def check_lockups(index, steps, branches, errors):
    """Runs of one branch along a chain, and its branch changes. Each change needs a lockup latch on the launching
    side's branch."""
    runs = []
    changes = 0
    launcher = None
    latches = []
    for kind, instance, flops in steps + [("end", None, 0)]:
        if kind == "latch":
            if launcher is None:
                errors.append(f"chain {index}: lockup latch {instance.name} ahead of every flop")
            latches.append(instance)
            continue
        if launcher is not None:
            launch_branch = branches.of(*launcher)
            for latch in latches:
                latch_branch = branches.of("latch", latch)
                if latch_branch != launch_branch:
                    errors.append(f"chain {index}: lockup latch {latch.name} is clocked from {latch_branch},"
                                  f" not from the launching side's {launch_branch}")
        if kind == "end":
            break
        branch = branches.of(kind, instance)
        if launcher is not None and branch != launch_branch:
            changes += 1
            if not latches:
                errors.append(f"chain {index}: no lockup latch from {launcher[1].name} ({launch_branch})"
                              f" to {instance.name} ({branch})")
        if runs and runs[-1][0] == branch:
            runs[-1][1] += flops
        else:
            runs.append([branch, flops])
        launcher = (kind, instance)
        latches = []
    return runs, changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--plusargs", help="file for the chain lengths and inversions, as plusargs")
    parser.add_argument("--list", help="file for the flops of every chain, scan input first")
    parser.add_argument("--clock-branch", action="append", default=[], metavar="PATTERN",
                        help="name of the clock tree cells that head a branch, with * as wildcard (repeatable)")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    errors = []
    modules = {}
    try:
        for path in options.netlists:
            parse_netlist(path, modules)
        connect(modules, read_directions(options.models))
        top = modules[options.top]
    except (ChainError, KeyError, ValueError, IndexError) as error:
        print(f"scan chains FAIL: cannot read the netlist: {error!r}")
        return 2

    outputs = sorted((bit for name, direction in top.ports.items() if direction == "output" and name == "scan_out"
                      for bit in bits(name, top.widths)), key=lambda bit: int(re.search(r"\d+", bit).group()))
    if not outputs:
        print("scan chains FAIL: no scan_out port")
        return 1

    # chains, scan output back to scan input
    tracer = Tracer(modules)
    chains = []
    walks = []
    for output in outputs:
        index = int(re.search(r"\[(\d+)\]", output).group(1)) if "[" in output else 0
        steps = []
        try:
            port, flops, invert = tracer.back(top, output, steps)
        except ChainError as error:
            errors.append(f"chain {index}: {error}")
            chains.append((index, None, [], 0))
            walks.append([])
            continue
        if port != f"scan_in[{index}]":
            errors.append(f"chain {index}: {output} comes from {port}")
        chains.append((index, port, flops, invert))
        walks.append(steps)

    # every scan flop on exactly one chain
    every, plain = scan_flops(modules, top)
    seen = {}
    for index, _, flops, _ in chains:
        for flop in flops:
            if flop in seen:
                errors.append(f"{flop} is on chains {seen[flop]} and {index}")
            seen[flop] = index
    missing = sorted(set(every) - set(seen))
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if plain:
        errors.append(f"{len(plain)} flops without scan, first {plain[0]}")

    print(f"{'chain':>5} {'input':>12} {'flops':>6} {'latches':>8} {'output polarity':>16}")
    for (index, port, flops, invert), steps in zip(chains, walks):
        polarity = "inverted" if invert else "true"
        latches = sum(1 for step in steps if step[0] == "latch")
        print(f"{index:>5} {str(port):>12} {len(flops):>6} {latches:>8} {polarity:>16}")
    print(f"scan flops in the netlist: {len(every)}, on chains: {len(seen)}")

    # clock branches along each chain, and a lockup latch at every change
    branches = Branches(modules, top, options.clock_branch)
    for (index, _, _, _), steps in zip(chains, walks):
        runs, changes = check_lockups(index, steps, branches, errors)
        latches = sum(1 for step in steps if step[0] == "latch")
        order = ", ".join(f"{branch} {flops}" for branch, flops in runs)
        print(f"chain {index} by clock branch: {order}; {changes} branch changes, {latches} lockup latches")

    # synchronizers: the first stage shifts into its own second stage only
    position = {}
    for index, _, flops, _ in chains:
        for place, flop in enumerate(flops):
            position[flop] = (index, place, flops)
    synchronizers = []
    for path_prefix, module in [("", top)] + [(f"{instance.name}/", modules[instance.master])
                                              for instance in top.instances if instance.master in modules]:
        for instance in module.instances:
            if SCAN_FLOP.match(instance.master) and "first_stage" in instance.name:
                synchronizers.append((path_prefix, module, instance))
    for path_prefix, module, first in synchronizers:
        name = path_prefix + first.name
        stages = second_stage(module, first)
        if len(stages) != 1:
            errors.append(f"{name}: {len(stages)} second stages")
            continue
        second = path_prefix + stages[0].name
        if name not in position or second not in position:
            errors.append(f"{name} or its second stage {second} is on no chain")
            continue
        index, place, flops = position[name]
        follower = flops[place + 1] if place + 1 < len(flops) else f"scan_out[{index}]"
        verdict = "ok" if follower == second else "FAIL"
        if follower != second:
            errors.append(f"{name} shifts into {follower}, not into its second stage {second}")
        print(f"synchronizer {name}: chain {index} position {place} of {len(flops)},"
              f" then {follower} (second stage {second}) {verdict}")

    if options.plusargs:
        with open(options.plusargs, "w") as handle:
            handle.write(f"+chains={len(chains)}\n")
            for index, _, flops, invert in chains:
                handle.write(f"+length{index}={len(flops)}\n+invert{index}={invert}\n")
    if options.list:
        with open(options.list, "w") as handle:
            for index, _, flops, _ in chains:
                for place, flop in enumerate(flops):
                    handle.write(f"{index} {place} {flop}\n")

    for error in errors:
        print(f"error: {error}")
    print("scan chains FAIL" if errors else "scan chains PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
