#!/usr/bin/env python3
import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"eco_diff: {message}")


# LIBERTY
class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}          # pin -> function text, or None
        self.functions = {}
        self.buses = {}            # bus name -> direction
        self.clocks = set()
        self.sequential = False
        self.falling = False
        self.evaluate = None

    @property
    def black_box(self):
        return (self.sequential or bool(self.buses) or not self.outputs
                or any(function is None for function in self.outputs.values()))


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


GROUP = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?")
ATTRIBUTE = re.compile(r"^\s*(direction|function|clock|clocked_on)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    masters = {}
    for path in paths:
        with open_text(path) as handle:
            depth = 0
            master = None
            pin = None
            for line in handle:
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip()
                    if kind == "cell":
                        master = masters.setdefault(name, Master(name))
                        cell_depth = depth + 1
                    elif master is not None and kind in ("ff", "latch", "statetable"):
                        master.sequential = True
                    elif master is not None and depth == cell_depth:
                        pin = (kind, name)
                        pin_depth = depth + 1
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and master is not None:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if key == "clocked_on":
                            master.falling = master.falling or value.startswith("!")
                        elif pin is not None and depth == pin_depth:
                            add_pin_attribute(master, pin, key, value)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < pin_depth:
                    pin = None
                if master is not None and depth < cell_depth:
                    master = None
    for master in masters.values():
        for pin in master.outputs:
            master.outputs[pin] = master.functions.get(pin)
        if not master.black_box:
            master.evaluate = compile_master(master)
    return masters


def add_pin_attribute(master, pin, key, value):
    kind, name = pin
    if key == "direction":
        if kind == "bus":
            master.buses[name] = value
        elif value == "input" and name not in master.inputs:
            master.inputs.append(name)
        elif value == "output":
            master.outputs.setdefault(name, None)
    elif key == "function" and kind == "pin":
        master.functions[name] = value
    elif key == "clock" and value == "true":
        master.clocks.add(name)


# Liberty functions: ! and ' negate, ^ is xor, * & and juxtaposition are and, + | are or.
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


PYTHON = {"not": "(MASK ^ {})", "and": "({} & {})", "or": "({} | {})", "xor": "({} ^ {})",
          "one": "MASK", "zero": "0", "name": "p_{}"}
VERILOG = {"not": "(~{})", "and": "({} & {})", "or": "({} | {})", "xor": "({} ^ {})",
           "one": "1'b1", "zero": "1'b0", "name": "{}"}


def function_to_python(text, pins, style=PYTHON, names=None):
    tokens = []
    for match in TOKEN.finditer(text):
        name, constant, symbol = match.groups()
        if name:
            if name not in pins:
                raise ValueError(f"unknown pin {name} in '{text}'")
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif symbol and not symbol.isspace():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            left = style["or"].format(left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == ("op", "^"):
            take()
            left = style["xor"].format(left, parse_and())
        return left

    def parse_and():
        left = parse_unary()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
            elif not (kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!"))):
                break
            left = style["and"].format(left, parse_unary())
        return left

    def parse_unary():
        kind, value = peek()
        if (kind, value) == ("op", "!"):
            take()
            operand = style["not"].format(parse_unary())
        elif (kind, value) == ("op", "("):
            take()
            operand = parse_or()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced '{text}'")
        elif kind == "name":
            take()
            operand = style["name"].format(names[value] if names else value)
        elif kind == "const":
            take()
            operand = style["one"] if value == "1" else style["zero"]
        else:
            raise ValueError(f"cannot read '{text}'")
        while peek() == ("op", "'"):
            take()
            operand = style["not"].format(operand)
        return operand

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in '{text}'")
    return expression


def compile_master(master):
    arguments = ", ".join(f"p_{pin}" for pin in master.inputs)
    outputs = ", ".join(function_to_python(master.outputs[pin], master.inputs) for pin in master.outputs)
    source = f"lambda MASK{', ' if arguments else ''}{arguments}: ({outputs},)"
    return eval(source)


def is_buffer(master):
    return (not master.black_box and len(master.inputs) == 1 and len(master.outputs) == 1
            and function_to_python(next(iter(master.outputs.values())), master.inputs) == f"p_{master.inputs[0]}")


# NETLIST
class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}             # pin bit name -> net name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.ranges = {}
        self.assigns = []


VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)


def verilog_tokens(text):
    for match in VERILOG_TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped:
            yield ("name", escaped[1:])
        elif name:
            yield ("name", name)
        elif number:
            yield ("number", number)
        elif symbol:
            yield ("symbol", symbol)


def read_netlist(path, top):
    with open(path) as handle:
        tokens = list(verilog_tokens(handle.read()))
    netlist = Netlist(path)
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position][1] != value:
            fail(f"{path}: expected '{value}' near token {position}, got '{tokens[position][1]}'")
        position += 1

    def bits(declared_range, name):
        if declared_range is None:
            return [name]
        high, low = declared_range
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def read_range():
        nonlocal position
        if tokens[position][1] != "[":
            return None
        high = int(tokens[position + 1][1])
        low = int(tokens[position + 3][1])
        position += 5
        return (high, low)

    def read_expression():
        nonlocal position
        kind, value = tokens[position]
        if value == "{":
            position += 1
            parts = []
            while tokens[position][1] != "}":
                parts += read_expression()
                if tokens[position][1] == ",":
                    position += 1
            position += 1
            return parts
        if value == ")":
            return []
        if kind == "number":
            position += 1
            if "'" not in value:
                fail(f"{path}: bare number {value} in a connection")
            width, digits = value.split("'")
            digits = digits[1:].replace("_", "")
            if value.split("'")[1][0] in "bB":
                bitstring = digits
            else:
                bitstring = bin(int(digits, 16 if value.split("'")[1][0] in "hH" else 10))[2:]
            bitstring = bitstring.zfill(int(width))[-int(width):]
            return [f"1'b{bit}" for bit in bitstring]
        position += 1
        if tokens[position][1] == "[":
            index = tokens[position + 1][1]
            if tokens[position + 2][1] == ":":
                fail(f"{path}: part select of {value}")
            position += 3
            return [f"{value}[{index}]"]
        return bits(netlist.ranges.get(value), value)

    while position < len(tokens):
        if tokens[position] == ("name", "module") and tokens[position + 1][1] == top:
            break
        position += 1
    else:
        fail(f"{path}: module {top} not found")
    while tokens[position][1] != ";":
        position += 1
    position += 1

    while tokens[position][1] != "endmodule":
        keyword = tokens[position][1]
        if keyword in ("input", "output", "inout", "wire"):
            position += 1
            if tokens[position][1] == "wire":
                position += 1
            declared_range = read_range()
            while True:
                name = tokens[position][1]
                position += 1
                netlist.ranges[name] = declared_range
                if keyword == "input":
                    netlist.inputs += bits(declared_range, name)
                elif keyword == "output":
                    netlist.outputs += bits(declared_range, name)
                elif keyword == "inout":
                    fail(f"{path}: inout port {name}")
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect(";")
                break
            continue
        if keyword == "assign":
            position += 1
            left = read_expression()
            expect("=")
            right = read_expression()
            expect(";")
            if len(left) != len(right):
                fail(f"{path}: assign of {len(right)} bits to {len(left)}")
            netlist.assigns += list(zip(left, right))
            continue
        master = keyword
        name = tokens[position + 1][1]
        position += 2
        expect("(")
        cell = Cell(name, master)
        while tokens[position][1] != ")":
            expect(".")
            pin = tokens[position][1]
            position += 1
            expect("(")
            nets = read_expression()
            expect(")")
            if len(nets) == 1:
                cell.pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    cell.pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            if tokens[position][1] == ",":
                position += 1
        expect(")")
        expect(";")
        if name in netlist.cells:
            fail(f"{path}: instance {name} twice")
        netlist.cells[name] = cell
    return netlist


# MODEL
# Each netlist becomes a list of combinational cells in order, the nets they drive, and the
# leaves: input ports, outputs of registers and macros, and constants.
class Model:
    def __init__(self, netlist, masters, constants):
        if netlist.assigns:
            fail(f"{netlist.path}: assign statements in a netlist to simulate")
        self.netlist = netlist
        self.masters = masters
        self.driver = {}           # net -> (cell, pin)
        self.loads = defaultdict(list)
        self.leaf_of_net = {}      # net -> leaf key
        self.net_of_leaf = {}
        self.endpoints = {}        # endpoint key -> net
        self.order = []
        for cell in netlist.cells.values():
            master = masters.get(cell.master)
            if master is None:
                fail(f"{netlist.path}: no Liberty cell {cell.master} ({cell.name})")
            for pin, net in cell.pins.items():
                direction = self.direction(master, pin)
                if direction == "output":
                    if net in self.driver:
                        fail(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (cell, pin)
                elif direction == "input":
                    self.loads[net].append((cell, pin))
                else:
                    fail(f"{netlist.path}: pin {pin} of {cell.master} has no direction")
        for port in netlist.inputs:
            self.add_leaf(port, ("port", port))
        for net in list(self.loads):
            if net.startswith("1'b"):
                self.add_leaf(net, ("const", net))
        for port, value in constants.items():
            if ("port", port) not in self.net_of_leaf:
                fail(f"{netlist.path}: no input port {port} to hold at {value}")
        for cell in netlist.cells.values():
            master = masters[cell.master]
            if master.black_box:
                for pin, net in cell.pins.items():
                    if self.direction(master, pin) == "output":
                        self.add_leaf(net, ("cell", cell.name, pin))
                    else:
                        self.endpoints[("cell", cell.name, pin)] = net
        for port in netlist.outputs:
            self.endpoints[("port", port)] = port
        self.levelize()

    @staticmethod
    def direction(master, pin):
        base = pin.split("[")[0] if pin not in master.inputs and pin not in master.outputs else pin
        if base in master.inputs:
            return "input"
        if base in master.outputs:
            return "output"
        return master.buses.get(base)

    def add_leaf(self, net, key):
        if net in self.leaf_of_net:
            fail(f"{self.netlist.path}: net {net} is two leaves")
        self.leaf_of_net[net] = key
        self.net_of_leaf[key] = net

    def levelize(self):
        pending = {}
        ready = []
        for cell in self.netlist.cells.values():
            master = self.masters[cell.master]
            if master.black_box:
                continue
            count = 0
            for pin in master.inputs:
                net = cell.pins.get(pin)
                if net is None:
                    fail(f"{self.netlist.path}: input {pin} of {cell.name} is open")
                if net not in self.leaf_of_net:
                    if net not in self.driver:
                        fail(f"{self.netlist.path}: net {net} at {cell.name}/{pin} has no driver")
                    count += 1
            pending[cell.name] = count
            if count == 0:
                ready.append(cell)
        while ready:
            cell = ready.pop()
            self.order.append(cell)
            for pin in self.masters[cell.master].outputs:
                net = cell.pins.get(pin)
                if net is None:
                    continue
                for load, _ in self.loads.get(net, []):
                    if load.name in pending:
                        pending[load.name] -= 1
                        if pending[load.name] == 0:
                            ready.append(load)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            fail(f"{self.netlist.path}: combinational loop through {len(stuck)} cells, such as {stuck[:5]}")

    def simulate(self, leaf_values, mask):
        values = {}
        for key, net in self.net_of_leaf.items():
            if key[0] == "const":
                values[net] = mask if key[1] == "1'b1" else 0
            else:
                values[net] = leaf_values(key)
        for cell in self.order:
            master = self.masters[cell.master]
            outputs = master.evaluate(mask, *(values[cell.pins[pin]] for pin in master.inputs))
            for pin, value in zip(master.outputs, outputs):
                net = cell.pins.get(pin)
                if net is not None:
                    values[net] = value
        return values


# STIMULUS
# Uniform bits miss comparisons between counters, which differ only where two words are close, and
# carries that run far. Most patterns therefore give every bus of registers, ports and macro pins a
# shared base word plus a small offset of its own, the base often ending in a run of ones or zeros;
# the others draw each leaf uniformly or with a skewed probability. Words are built bit-sliced, one
# integer a bit with a pattern in each position.
def bus_of(key):
    name = key[1] if key[0] == "port" else f"{key[1]}/{key[2]}"
    name = re.sub(r"\$.*?(?=/|$)", "", name)
    match = re.match(r"^(.*)\[(\d+)\]([^\[\]]*)$", name)
    if not match:
        return name, 0
    return match.group(1) + match.group(3), int(match.group(2))


def sliced_add(left, right, carry):
    total = []
    for a, b in zip(left, right):
        total.append(a ^ b ^ carry)
        carry = (a & b) | (a & carry) | (b & carry)
    return total


def make_stimulus(keys, width, seed, constants):
    generator = random.Random(seed)
    mask = (1 << width) - 1

    def draw():
        return generator.getrandbits(width)

    def pattern_mask(predicate):
        value = 0
        for pattern, parameters in enumerate(settings):
            if predicate(parameters):
                value |= 1 << pattern
        return value

    # mode, spread of the offsets in bits, length of the base's run
    settings = [(generator.choice("uusnnnnnnn"), generator.choice((0, 1, 2, 3, 5, 8)),
                 generator.choice((0, 0, 4, 8, 12, 16, 24))) for _ in range(width)]
    uniform = pattern_mask(lambda s: s[0] == "u")
    skewed = pattern_mask(lambda s: s[0] == "s")
    near = mask & ~(uniform | skewed)

    buses = defaultdict(list)
    for key in keys:
        bus, index = bus_of(key)
        buses[bus].append((index, key))
    base_width = max(index for members in buses.values() for index, _ in members) + 1
    run_polarity = draw()
    base = []
    for bit in range(base_width):
        run = pattern_mask(lambda s: s[2] > bit) if bit < 24 else 0
        base.append((draw() & ~run) | (run_polarity & run))
    spread = [pattern_mask(lambda s: s[1] > bit) for bit in range(8)]

    values = {}
    for members in buses.values():
        bus_width = max(index for index, _ in members) + 1
        same = draw() & draw()
        up = [draw() & spread[bit] & ~same if bit < 8 else 0 for bit in range(bus_width)]
        down = [mask ^ (draw() & spread[bit] & ~same) if bit < 8 else mask for bit in range(bus_width)]
        word = sliced_add(sliced_add(base[:bus_width], up, 0), down, mask)
        wild = draw() & draw() & draw()
        for index, key in members:
            bit = (word[index] & ~wild) | (draw() & wild)
            skew = generator.choice((1, 2, 3, 4))
            biased = draw()
            for _ in range(skew + 1):
                biased = biased & draw() if skew % 2 else biased | draw()
            values[key] = (bit & near) | (draw() & uniform) | (biased & skewed)
    for key, value in constants.items():
        values[("port", key)] = mask if value else 0
    return values


# DIFFERENCE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--old", required=True, help="netlist written from the start database")
    parser.add_argument("--new", required=True, help="netlist of the new RTL")
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1, held in both")
    parser.add_argument("--skip-port", action="append", default=[], help="output port or bus left out of the comparison")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R", help="cell that turns a reused net of the opposite value")
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--min-ones", type=int, default=24,
                        help="a signature with fewer ones or zeros is never matched to a database net")
    parser.add_argument("--checks", type=int, default=2, help="rounds of fresh patterns on the finished patch")
    parser.add_argument("--cone-out", help="Verilog of the copied cells as one combinational module, to map again")
    parser.add_argument("--cone-ports", help="Tcl file naming the database net or endpoint pins of each cone port")
    parser.add_argument("--cone-in", help="mapped netlist of the cone, whose cells replace the copied ones")
    parser.add_argument("--patch", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True, help="JSON summary")
    args = parser.parse_args()

    constants = {}
    for item in args.constant:
        port, value = item.split("=")
        constants[port] = int(value)

    masters = read_liberty(args.liberty)
    old = Model(read_netlist(args.old, args.top), masters, constants)
    new = Model(read_netlist(args.new, args.top), masters, constants)
    for model in (old, new):
        print(f"eco_diff: {model.netlist.path}: {len(model.netlist.cells)} cells, "
              f"{len(model.order)} combinational, {len(model.endpoints)} endpoints, {len(model.net_of_leaf)} leaves")

    check_boundary(old, new, masters)
    skipped = set()
    for name in args.skip_port:
        matched = {("port", port) for port in new.netlist.outputs if port == name or port.startswith(name + "[")}
        if not matched:
            fail(f"skipped port {name} is not an output of {args.new}")
        skipped |= matched
    old_endpoint_pin = resolve_endpoints(old, masters, skipped)

    leaf_keys = sorted(set(old.net_of_leaf) | set(new.net_of_leaf))
    leaf_keys = [key for key in leaf_keys if key[0] != "const"]
    buffers = {name for name, master in masters.items() if is_buffer(master)}
    clock_nets = clock_cone(old, masters)
    held_nets = held_cone(old, masters, constants)
    port_nets = set(old.netlist.outputs)
    candidates_allowed = {net for net in old.driver if net not in clock_nets and net not in held_nets
                          and net not in old.leaf_of_net and net not in port_nets}
    print(f"eco_diff: {len(held_nets)} nets behind held ports are not reused")

    # Signatures grow by a round of fresh patterns until the patched design agrees with the new
    # netlist on patterns that it was not built from.
    old_values = {}
    new_values = {}
    width = 0
    history = []
    for round_index in range(args.rounds):
        stimulus = make_stimulus(leaf_keys, args.width, args.seed + round_index, constants)
        mask = (1 << args.width) - 1
        old_round = old.simulate(lambda key: stimulus[key], mask)
        new_round = new.simulate(lambda key: stimulus[key], mask)
        if round_index > 0:
            mismatched = verify(patch, old, new, old_round, new_round, masters, mask, skipped)
            history.append({"round": round_index, "patterns": width, "mismatched_endpoints": len(mismatched)})
            print(f"eco_diff: round {round_index}: {len(mismatched)} endpoints differ on {args.width} fresh patterns"
                  + (f", such as {mismatched[:4]}" if mismatched else ""))
            if not mismatched:
                break
        for net, value in old_round.items():
            old_values[net] = old_values.get(net, 0) | (value << width)
        for net, value in new_round.items():
            new_values[net] = new_values.get(net, 0) | (value << width)
        width += args.width
        patch = build_patch(old, new, old_values, new_values, width, masters, buffers, candidates_allowed,
                            old_endpoint_pin, skipped, args, clock_nets)
        print(f"eco_diff: {width} patterns: {len(patch['changed'])} endpoints changed, "
              f"{len(patch['cells'])} cells to add, {patch['reused']} database nets reused, {patch['inverted']} of them through an inverter")
    else:
        fail(f"the patch still differs from {args.new} after {args.rounds} rounds")

    # MAPPED CONE
    cone_text, cone_ports = cone_verilog(patch, masters)
    if args.cone_out and args.cone_in:
        with open(args.cone_out) as handle:
            if handle.read() != cone_text:
                fail(f"{args.cone_in} was mapped from another cone than this patch's ({args.cone_out} differs)")
    elif args.cone_out:
        with open(args.cone_out, "w") as handle:
            handle.write(cone_text)
    if args.cone_ports and not args.cone_in:
        with open(args.cone_ports, "w") as handle:
            handle.write("# written by scripts/eco_diff.py\nset cone_inputs {\n")
            for name, net in cone_ports.items():
                if name.startswith("in_"):
                    handle.write(f"  {{{name} {tcl_word(net)}}}\n")
            handle.write("}\nset cone_outputs {\n")
            for name, net in cone_ports.items():
                if name.startswith("out_"):
                    pins = " ".join(f"{{{tcl_word(endpoint['inst'])} {tcl_word(endpoint['pin'])}}}"
                                    for endpoint in patch["endpoints"] if endpoint["net"] == net)
                    handle.write(f"  {{{name} {{{pins}}}}}\n")
            handle.write("}\n")
    copied_cells = len(patch["cells"])
    if args.cone_in:
        substitute_cone(patch, args.cone_in, cone_ports, masters, args.prefix)
        print(f"eco_diff: {copied_cells} copied cells replaced by {len(patch['cells'])} of {args.cone_in}")

    # FINAL CHECK
    # The finished patch, mapped or not, meets fresh patterns that no step above has seen.
    mask = (1 << args.width) - 1
    for check in range(args.checks):
        stimulus = make_stimulus(leaf_keys, args.width, args.seed + 1000 + check, constants)
        old_round = old.simulate(lambda key: stimulus[key], mask)
        new_round = new.simulate(lambda key: stimulus[key], mask)
        mismatched = verify(patch, old, new, old_round, new_round, masters, mask, skipped)
        history.append({"check": check, "patterns": args.width, "mismatched_endpoints": len(mismatched)})
        if mismatched:
            fail(f"the finished patch differs from {args.new} at {len(mismatched)} endpoints, such as {mismatched[:4]}")
    print(f"eco_diff: the finished patch agrees with {args.new} at every endpoint on {args.checks} x {args.width} fresh patterns")

    write_patch(args.patch, patch, old)
    summary = {
        "old": args.old, "new": args.new, "patterns": width, "rounds": history,
        "changed_endpoints": [list(key) for key in patch["changed"]],
        "cells_copied": copied_cells, "cone_mapped": args.cone_in,
        "cells_added": len(patch["cells"]), "nets_added": len(patch["nets"]),
        "database_nets_reused": patch["reused"],
        "masters_added": count_masters(patch["cells"]),
    }
    with open(args.report, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    print(f"eco_diff: {len(patch['changed'])} changed endpoints, {len(patch['cells'])} cells and "
          f"{len(patch['nets'])} nets to add, {patch['reused']} database nets reused; patch {args.patch}")


def count_masters(cells):
    counts = defaultdict(int)
    for cell in cells:
        counts[cell["master"]] += 1
    return dict(sorted(counts.items()))


# Registers, macros and ports pair by name. The stage adds and removes none of them yet.
def check_boundary(old, new, masters):
    def boxes(model):
        return {cell.name: masters[cell.master] for cell in model.netlist.cells.values()
                if masters[cell.master].black_box}

    old_boxes = boxes(old)
    new_boxes = boxes(new)
    added = sorted(set(new_boxes) - set(old_boxes))
    removed = sorted(set(old_boxes) - set(new_boxes))
    if added or removed:
        fail(f"registers or macros added ({len(added)}: {added[:5]}) or removed ({len(removed)}: {removed[:5]}); "
             "the stage does not clock or stitch new registers")
    for name, master in new_boxes.items():
        if master.falling != old_boxes[name].falling:
            fail(f"register {name} changed its clock edge")
    for attribute in ("inputs", "outputs"):
        if sorted(getattr(old.netlist, attribute)) != sorted(getattr(new.netlist, attribute)):
            fail(f"the {attribute[:-1]} ports differ between the netlists")


# Where a changed endpoint is cut in the database: a register or macro pin itself, and for an
# output port the input of the buffer that drives it, which stays.
def resolve_endpoints(old, masters, skipped):
    pins = {}
    for key in old.endpoints:
        if key in skipped:
            continue
        if key[0] == "cell":
            pins[key] = (key[1], key[2])
            continue
        driver = old.driver.get(key[1])
        if driver is None or driver[0].master not in masters or not is_buffer(masters[driver[0].master]):
            pins[key] = None
            continue
        cell = driver[0]
        pins[key] = (cell.name, masters[cell.master].inputs[0])
    return pins


# Nets that reach a clock pin are never reused for data.
def clock_cone(model, masters):
    seen = set()
    stack = []
    for cell in model.netlist.cells.values():
        master = masters[cell.master]
        for pin in master.clocks:
            net = cell.pins.get(pin)
            if net is not None:
                stack.append(net)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = model.driver.get(net)
        if driver is None or masters[driver[0].master].black_box:
            continue
        for pin in masters[driver[0].master].inputs:
            stack.append(driver[0].pins[pin])
    return seen


# Nets that a held port reaches are never reused either: they carry the held value in mission mode
# only, and in the timing of the layout they carry the port's own arrival, as scan_en does.
def held_cone(model, masters, constants):
    seen = set()
    stack = [model.net_of_leaf[("port", port)] for port in constants]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, _ in model.loads.get(net, []):
            master = masters[cell.master]
            if master.black_box:
                continue
            for pin, out in cell.pins.items():
                if model.direction(master, pin) == "output":
                    stack.append(out)
    return seen


def endpoint_value(model, values, key):
    return values[model.endpoints[key]]


def build_patch(old, new, old_values, new_values, width, masters, buffers, allowed, endpoint_pin, skipped, args,
                clock_nets=frozenset()):
    changed = []
    for key in sorted(new.endpoints):
        if key in skipped:
            continue
        if key not in old.endpoints:
            fail(f"endpoint {key} of the new netlist is not in the database")
        if endpoint_value(old, old_values, key) != endpoint_value(new, new_values, key):
            changed.append(key)
    for key in changed:
        if key[0] == "cell" and key[2] in masters[old.netlist.cells[key[1]].master].clocks:
            fail(f"the clock of {key[1]} changed; the stage does not edit clock trees")
        if endpoint_pin.get(key) is None:
            fail(f"changed endpoint {key} has no pin in the database that can be cut")

    # Database nets by signature; a net driven by a buffer gives way to the net that feeds it.
    by_signature = {}
    for net in allowed:
        value = old_values.get(net)
        if value is None:
            continue
        ones = bin(value).count("1")
        if ones < args.min_ones or width - ones < args.min_ones:
            continue
        driver = old.driver[net][0]
        rank = 1 if driver.master in buffers else 0
        best = by_signature.get(value)
        if best is None or (rank, net) < best:
            by_signature[value] = (rank, net)

    # A register or macro output itself wins over any net of the same value behind it, such as the
    # end of its buffer tree, which can lie a few hundred picoseconds later.
    for net, leaf in old.leaf_of_net.items():
        if leaf[0] != "cell" or net in clock_nets:
            continue
        value = old_values.get(net)
        if value is not None:
            by_signature[value] = (-1, net)

    patch = {"changed": changed, "cells": [], "nets": [], "endpoints": [], "reused": 0, "inverted": 0}
    mask = (1 << width) - 1
    inverter_master = masters.get(args.inverter)
    if inverter_master is None or len(inverter_master.inputs) != 1 or len(inverter_master.outputs) != 1:
        fail(f"no single-input inverter {args.inverter} in the Liberty files")
    inverter_pins = (inverter_master.inputs[0], next(iter(inverter_master.outputs)))
    copy_of = {}
    net_of = {}
    reused = set()
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    def resolve(net):
        if net in net_of:
            return net_of[net]
        leaf = new.leaf_of_net.get(net)
        if leaf is not None and leaf[0] != "const":
            target = old.net_of_leaf.get(leaf)
            if target is None:
                fail(f"leaf {leaf} of the new netlist is not in the database")
            if leaf[0] == "port":
                target = behind_port_buffer(old, target, buffers)
            net_of[net] = target
            return target
        value = new_values.get(net)
        match = by_signature.get(value) if value is not None else None
        if match is not None:
            net_of[net] = match[1]
            reused.add(match[1])
            return match[1]

        # A database net of the opposite value serves through an inverter of its own.
        match = by_signature.get(value ^ mask) if value is not None else None
        if match is not None:
            reused.add(match[1])
            inverter = {"name": fresh("cell"), "master": args.inverter, "pins": {}, "source": None}
            inverter["pins"][inverter_pins[0]] = match[1]
            inverter["pins"][inverter_pins[1]] = fresh("net")
            patch["nets"].append(inverter["pins"][inverter_pins[1]])
            patch["cells"].append(inverter)
            patch["inverted"] += 1
            net_of[net] = inverter["pins"][inverter_pins[1]]
            return net_of[net]
        if leaf is not None:
            fail(f"constant net {net} in the new netlist; only tie cells are copied")
        cell, pin = new.driver[net]
        copy = copy_of.get(cell.name)
        if copy is None:
            copy = {"name": fresh("cell"), "master": cell.master, "pins": {}, "source": cell.name}
            copy_of[cell.name] = copy
            for input_pin in masters[cell.master].inputs:
                copy["pins"][input_pin] = resolve(cell.pins[input_pin])
            patch["cells"].append(copy)
        if pin not in copy["pins"]:
            copy["pins"][pin] = fresh("net")
            patch["nets"].append(copy["pins"][pin])
        net_of[net] = copy["pins"][pin]
        return net_of[net]

    sys.setrecursionlimit(100000)
    for key in changed:
        target = resolve(new.endpoints[key])
        inst, pin = endpoint_pin[key]
        old_net = old.endpoints[key] if key[0] == "cell" else old.driver[key[1]][0].pins[pin]
        patch["endpoints"].append({"key": key, "inst": inst, "pin": pin, "old_net": old_net, "net": target})
    patch["reused"] = len(reused)
    return patch


def behind_port_buffer(model, net, buffers):
    loads = model.loads.get(net, [])
    if len(loads) == 1 and loads[0][0].master in buffers:
        return loads[0][0].pins[next(pin for pin in loads[0][0].pins if pin != loads[0][1])]
    return net


# The patched database on fresh patterns: unchanged endpoints keep their nets, changed ones read
# the copied cells.
def verify(patch, old, new, old_values, new_values, masters, mask, skipped):
    values = dict(old_values)
    for cell in patch["cells"]:
        master = masters[cell["master"]]
        outputs = master.evaluate(mask, *(values[cell["pins"][pin]] for pin in master.inputs))
        for pin, value in zip(master.outputs, outputs):
            if pin in cell["pins"]:
                values[cell["pins"][pin]] = value
    changed = {endpoint["key"]: endpoint["net"] for endpoint in patch["endpoints"]}
    mismatched = []
    for key in sorted(new.endpoints):
        if key in skipped:
            continue
        net = changed.get(key, old.endpoints[key])
        if values[net] != new_values[new.endpoints[key]]:
            mismatched.append(key)
    return mismatched


# CONE
# The copied cells as one module of assignments, with the database nets that they read as inputs
# and the nets of the changed endpoints as outputs, so that synthesis can map them again for delay.
def cone_verilog(patch, masters):
    made = set(patch["nets"])
    inputs = []
    for cell in patch["cells"]:
        for pin in masters[cell["master"]].inputs:
            net = cell["pins"][pin]
            if net not in made and net not in inputs:
                inputs.append(net)
    outputs = []
    for endpoint in patch["endpoints"]:
        if endpoint["net"] in made and endpoint["net"] not in outputs:
            outputs.append(endpoint["net"])
    names = {net: f"in_{index}" for index, net in enumerate(inputs)}
    names.update({net: f"out_{index}" for index, net in enumerate(outputs)})
    for net in patch["nets"]:
        names.setdefault(net, f"w_{len(names)}")
    lines = ["module eco_cone (" + ", ".join([names[net] for net in inputs] + [names[net] for net in outputs]) + ");"]
    lines += [f"  input {names[net]};" for net in inputs]
    lines += [f"  output {names[net]};" for net in outputs]
    lines += [f"  wire {names[net]};" for net in patch["nets"] if net not in outputs]
    for cell in patch["cells"]:
        master = masters[cell["master"]]
        pin_names = {pin: names[cell["pins"][pin]] for pin in master.inputs}
        for pin, function in master.outputs.items():
            if pin in cell["pins"]:
                expression = function_to_python(function, master.inputs, VERILOG, pin_names)
                lines.append(f"  assign {names[cell['pins'][pin]]} = {expression};  // {cell['source']}")
    lines.append("endmodule")
    ports = {names[net]: net for net in inputs + outputs}
    return "\n".join(lines) + "\n", ports


def substitute_cone(patch, path, ports, masters, prefix):
    netlist = read_netlist(path, "eco_cone")
    for name in ports:
        if name not in netlist.inputs + netlist.outputs:
            fail(f"{path}: port {name} is missing")

    # Assignments join nets; each joined group takes the database net of its input port, or else
    # the patch net of its first output port, or else a fresh name.
    alias = {}

    def find(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in netlist.assigns:
        if find(left) != find(right):
            alias[find(left)] = find(right)
    members = defaultdict(list)
    for name in sorted(ports):
        members[find(name)].append(name)
    net_of_root = {}
    for root, names in members.items():
        inputs = [name for name in names if name.startswith("in_")]
        if len(inputs) > 1:
            fail(f"{path}: inputs {inputs} are joined")
        net_of_root[root] = ports[inputs[0] if inputs else names[0]]

    cells = []
    fresh = []
    driven = set()
    for index, cell in enumerate(netlist.cells.values()):
        master = masters.get(cell.master)
        if master is None or master.black_box:
            fail(f"{path}: cell {cell.name} of {cell.master} cannot stand in a patch")
        pins = {}
        for pin, net in cell.pins.items():
            root = find(net)
            if root.startswith("1'b"):
                fail(f"{path}: constant on {cell.name}/{pin}")
            if root not in net_of_root:
                net_of_root[root] = f"{prefix}_net_m{len(fresh) + 1}"
                fresh.append(net_of_root[root])
            pins[pin] = net_of_root[root]
            if pin in master.outputs:
                driven.add(root)
        cells.append({"name": f"{prefix}_cell_m{index + 1}", "master": cell.master, "pins": pins, "source": cell.name})

    outputs = [name for name in ports if name.startswith("out_")]
    for name in outputs:
        if find(name) not in driven and not any(member.startswith("in_") for member in members[find(name)]):
            fail(f"{path}: output {name} has no driver")
    for endpoint in patch["endpoints"]:
        for name in outputs:
            if ports[name] == endpoint["net"]:
                endpoint["net"] = net_of_root[find(name)]
    kept = sorted({net_of_root[find(name)] for name in outputs} & set(patch["nets"]))
    patch["nets"] = kept + fresh
    patch["cells"] = in_order(cells, masters, set(patch["nets"]))


def in_order(cells, masters, made):
    driver = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin in masters[cell["master"]].outputs:
                driver[net] = cell["name"]
    ordered = []
    done = set()
    pending = list(cells)
    while pending:
        left = []
        for cell in pending:
            inputs = [cell["pins"][pin] for pin in masters[cell["master"]].inputs]
            if all(net not in made or driver.get(net) in done for net in inputs):
                ordered.append(cell)
                done.add(cell["name"])
            else:
                left.append(cell)
        if len(left) == len(pending):
            fail(f"the mapped cone has a loop or an undriven net, such as at {left[0]['name']}")
        pending = left
    return ordered


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        fail(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def write_patch(path, patch, old):
    names = set(old.netlist.cells) | set(old.driver) | set(old.loads)
    for cell in patch["cells"]:
        if cell["name"] in names:
            fail(f"new cell name {cell['name']} is taken in the database")
    for net in patch["nets"]:
        if net in names:
            fail(f"new net name {net} is taken in the database")
    with open(path, "w") as handle:
        handle.write("# written by scripts/eco_diff.py\n")
        handle.write(f"# old {old.netlist.path}\n")
        handle.write("set eco_nets {\n")
        for net in patch["nets"]:
            handle.write(f"  {tcl_word(net)}\n")
        handle.write("}\n")
        handle.write("set eco_cells {\n")
        for cell in patch["cells"]:
            pins = " ".join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in cell["pins"].items())
            handle.write(f"  {{{tcl_word(cell['name'])} {tcl_word(cell['master'])} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_endpoints {\n")
        for endpoint in patch["endpoints"]:
            handle.write(f"  {{{tcl_word(endpoint['inst'])} {tcl_word(endpoint['pin'])} "
                         f"{tcl_word(endpoint['old_net'])} {tcl_word(endpoint['net'])}}}\n")
        handle.write("}\n")


if __name__ == "__main__":
    main()
