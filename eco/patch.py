#!/usr/bin/env python3
"""Functional patch of a routed netlist from the resynthesized RTL.

Registers, macros, pads and clock gates keep their names from synthesis to layout, so they anchor both netlists.
Every anchor input pin is compared by random simulation of the logic in front of it, and the fan-in cones of the
pins that differ are copied from the new netlist. A copied cone stops at an anchor or at a net whose simulated
value equals a net of the routed netlist, which is then reused. The result is an OpenROAD Tcl script of database
edits and a report; the gates left without load are swept by the script that applies it.
"""

import argparse
import fnmatch
import itertools
import random
import re
import sys
from collections import defaultdict

VECTORS = 1 << 14
MASK = (1 << VECTORS) - 1
# a reused net must be neither almost always 0 nor almost always 1, or the comparison can miss a difference
REUSE_MINIMUM_ONES = 256


def parse_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "sequential": False, "clocks": []}
            if re.search(r'\b(ff|latch|ff_bank|latch_bank)\s*\(', body) or "clock_gating_integrated_cell" in body:
                cell["sequential"] = True
            if "clock_gating_integrated_cell" in body:
                cell["gate"] = True
            bus_direction = {}
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                bus_body = block_at(body, bus.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', bus_body)
                bus_direction[bus.group(1)] = direction.group(1) if direction else "input"
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]!]+)"?\s*\)\s*\{', body):
                pin_body = pin_text(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                bus_name = pin.group(1).split("[")[0]
                if direction:
                    direction = direction.group(1)
                else:
                    direction = bus_direction.get(bus_name, "input")
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if direction == "input":
                    cell["inputs"].append(pin.group(1))
                    if re.search(r'\bclock\s*:\s*"?true"?', pin_body):
                        cell["clocks"].append(pin.group(1))
                elif direction in ("output", "inout"):
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells.setdefault(name, cell)
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("liberty: unbalanced braces")


def pin_text(body, start):
    return block_at(body, start)


# liberty functions: ! (and postfix ') binds first, then *, & or juxtaposition, then ^, then + or |
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'()*&|+^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&") or (peek() is not None and (peek() == "(" or peek() == "!" or re.match(r"\w", peek()))):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(M ^ {parse_not()})"
        operand = parse_atom()
        while peek() == "'":
            take()
            operand = f"(M ^ {operand})"
        return operand

    def parse_atom():
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError(f"liberty function {text}: unbalanced")
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        return f"v[{token!r}]"

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"liberty function {text}: unparsed tail")
    return eval(f"lambda v, M: {expression}")


def parse_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    body = module.group(2)
    ports = {"input": [], "output": [], "inout": []}
    instances = []
    # statements end at a semicolon outside escaped names
    for statement in split_statements(body):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if head:
            kind = head.group(1)
            names = [name.strip() for name in head.group(5).split(",")]
            if kind != "wire":
                for name in names:
                    name = unescape(name)
                    if head.group(2):
                        high, low = int(head.group(3)), int(head.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[kind].append(f"{name}[{bit}]")
                    else:
                        ports[kind].append(name)
            continue
        if statement.startswith("assign"):
            raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise ValueError(f"{path}: unparsed statement: {statement[:80]}")
        master, name, connections = instance.groups()
        pins = {}
        for pin, net in connection_pairs(connections):
            if net.startswith("{"):
                bits = split_concatenation(net)
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = normalize_net(bit)
            elif net:
                pins[pin] = normalize_net(net)
        instances.append((master, unescape(name), pins))
    return ports, instances


def connection_pairs(text):
    """(.PIN(NET) pairs, where NET may be an escaped name, a bit select or a concatenation"""
    pairs = []
    index = 0
    while True:
        start = text.find(".", index)
        if start < 0:
            return pairs
        match = re.match(r"\.(\w+)\s*\(", text[start:])
        if not match:
            index = start + 1
            continue
        position = start + match.end()
        depth = 1
        net = []
        while depth > 0:
            character = text[position]
            if character == "\\":
                end = position
                while not text[end].isspace():
                    end += 1
                net.append(text[position:end + 1])
                position = end + 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            net.append(character)
            position += 1
        pairs.append((match.group(1), "".join(net).strip()))
        index = position + 1


def split_concatenation(text):
    inner = text.strip()[1:-1]
    bits = []
    current = []
    index = 0
    while index < len(inner):
        character = inner[index]
        if character == "\\":
            end = index
            while end < len(inner) and not inner[end].isspace():
                end += 1
            current.append(inner[index:end + 1])
            index = end + 1
            continue
        if character == ",":
            bits.append("".join(current).strip())
            current = []
        else:
            current.append(character)
        index += 1
    bits.append("".join(current).strip())
    return bits


def split_statements(body):
    statement = []
    index = 0
    length = len(body)
    start = 0
    while index < length:
        character = body[index]
        if character == "\\":
            while index < length and not body[index].isspace():
                index += 1
            continue
        if character == ";":
            yield body[start:index]
            start = index + 1
        index += 1


def database_name(name):
    """OpenROAD keeps the brackets of an escaped Verilog name behind backslashes, and a plain bus bit as it is"""
    if re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", name) or "[" not in name:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def normalize_net(net):
    net = net.strip()
    if net in ("1'b0", "1'h0"):
        return "<0>"
    if net in ("1'b1", "1'h1"):
        return "<1>"
    if net.startswith("\\"):
        return net[1:].strip()
    return net


class Netlist:
    def __init__(self, path, library, physical):
        self.ports, instances = parse_verilog(path)
        self.library = library
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, pins in instances:
            cell = library.get(master)
            if cell is None and any(re.fullmatch(pattern.replace("*", ".*"), master) for pattern in physical):
                continue
            if cell is None:
                raise ValueError(f"{path}: no Liberty view of {master} ({name})")
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    if net in self.driver:
                        raise ValueError(f"{path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.ports["input"]:
            self.driver[port] = ("<port>", port)

    def rename(self, name, new_name):
        self.instances[new_name] = self.instances.pop(name)
        for net, source in self.driver.items():
            if source[0] == name:
                self.driver[net] = (new_name, source[1])
        for net, loads in self.loads.items():
            self.loads[net] = [(new_name if load == name else load, pin) for load, pin in loads]

    def is_anchor(self, name):
        master = self.instances[name][0]
        cell = self.library[master]
        return cell["sequential"] or any(function is None for function in cell["outputs"].values())

    def simulate(self, anchor_values):
        """Values of every net, with anchors' outputs and input ports from anchor_values (a shared dict)."""
        values = {"<0>": 0, "<1>": MASK}
        order = []
        state = {}
        for name in self.instances:
            self._visit(name, state, order)
        for net, (name, pin) in self.driver.items():
            if name == "<port>" or self.is_anchor(name):
                values[net] = anchor_values.setdefault((name, pin), random.getrandbits(VECTORS))
        for name in order:
            master, pins = self.instances[name]
            cell = self.library[master]
            inputs = {pin: values.get(pins.get(pin), 0) for pin in cell["inputs"]}
            for pin, function in cell["outputs"].items():
                if pin in pins:
                    values[pins[pin]] = cell["compiled"][pin](inputs, MASK) & MASK
        return values

    def _visit(self, name, state, order):
        # iterative depth-first order over combinational gates
        if name in state or self.is_anchor(name):
            return
        stack = [(name, False)]
        while stack:
            current, done = stack.pop()
            if done:
                state[current] = 2
                order.append(current)
                continue
            if current in state:
                if state[current] == 1:
                    pass
                continue
            state[current] = 1
            stack.append((current, True))
            master, pins = self.instances[current]
            for pin in self.library[master]["inputs"]:
                net = pins.get(pin)
                source = self.driver.get(net)
                if source and source[0] != "<port>" and not self.is_anchor(source[0]) and source[0] not in state:
                    stack.append((source[0], False))


def main():
    global VECTORS, MASK
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist of the released database")
    parser.add_argument("--new", required=True, help="netlist of the resynthesized RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-master", nargs="*", default=[], help="pairs: plain flop, scan flop")
    parser.add_argument("--physical", nargs="*", default=[], help="masters without logic, such as bond pads")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco", help="names of the added cells and nets, unique per ECO")
    parser.add_argument("--vectors", type=int, default=VECTORS, help="random vectors of the comparison")
    parser.add_argument("--force", nargs="*", default=[],
                        help="anchor pins (instance/pin, wildcards allowed) copied even where the vectors find no "
                             "difference, for a change that only a rare state reaches")
    arguments = parser.parse_args()
    random.seed(arguments.seed)
    VECTORS = arguments.vectors
    MASK = (1 << VECTORS) - 1

    library = parse_liberty(arguments.liberty)
    for cell in library.values():
        cell["compiled"] = {pin: compile_function(function) for pin, function in cell["outputs"].items()
                            if function is not None and not cell["sequential"]}
    scan_master = dict(zip(arguments.scan_master[0::2], arguments.scan_master[1::2]))

    old = Netlist(arguments.old, library, arguments.physical)
    new = Netlist(arguments.new, library, arguments.physical)

    # synthesis names a register after its RTL name and its inferred kind ($_DFF_PN0_, $_DFFE_PN0P_), and the kind
    # can change with unrelated RTL; a register whose name differs only there keeps its released name
    def base_name(name):
        return name.split("$_")[0]
    old_by_base = defaultdict(list)
    for name in old.instances:
        if old.is_anchor(name) and "$_" in name:
            old_by_base[base_name(name)].append(name)
    renamed = []
    for name in sorted(new.instances):
        if name in old.instances or "$_" not in name or not new.is_anchor(name):
            continue
        candidates = [other for other in old_by_base.get(base_name(name), []) if other not in new.instances]
        if len(candidates) == 1 and library[old.instances[candidates[0]][0]]["sequential"] \
                and library[new.instances[name][0]]["sequential"]:
            new.rename(name, candidates[0])
            renamed.append((name, candidates[0]))

    anchor_values = {}
    old_values = old.simulate(anchor_values)
    new_values = new.simulate(anchor_values)

    # anchor input pins whose logic differs, clock pins aside; clock gates are left to the scan stitching, which
    # replaced some of them with copies of other names
    changed = []
    new_registers = []
    forced_patterns = set()
    forced_pins = set()
    for name, (master, pins) in sorted(new.instances.items()):
        if not new.is_anchor(name) or library[master].get("gate"):
            continue
        cell = library[master]
        if name not in old.instances:
            new_registers.append(name)
            for pin in cell["inputs"]:
                if pin in pins and pin not in cell["clocks"]:
                    changed.append((name, pin))
            continue
        old_pins = old.instances[name][1]
        for pin in cell["inputs"]:
            if pin in cell["clocks"] or pin not in pins:
                continue
            matched = [pattern for pattern in arguments.force if fnmatch.fnmatchcase(f"{name}/{pin}", pattern)]
            forced_patterns.update(matched)
            if matched:
                forced_pins.add((name, pin))
            if matched or new_values.get(pins[pin], 0) != old_values.get(old_pins.get(pin), 0):
                changed.append((name, pin))
    unused = [pattern for pattern in arguments.force if pattern not in forced_patterns]
    if unused:
        sys.exit(f"patch: no anchor pin matches --force {' '.join(unused)}")
    unmatched = sorted(name for name in old.instances if old.is_anchor(name) and name not in new.instances
                       and library[old.instances[name][0]]["sequential"] and not library[old.instances[name][0]].get("gate")
                       and "$_" in name)

    def single_input(master):
        cell = library[master]
        if len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
            return None
        function = next(iter(cell["outputs"].values()))
        return cell["inputs"][0] if function == cell["inputs"][0] else None

    def old_gate(net):
        source = old.driver.get(net)
        if source is None or source[0] == "<port>" or old.is_anchor(source[0]):
            return None
        return source[0]

    # released gates that are rewired to carry a new function: each one's output may feed only pins that need
    # that function, and its new inputs are checked against the function by simulation
    rewires = []
    changed_old_nets = set()
    pending_maps = []
    planned = {}

    def loads_agree(net, value):
        return all(planned.get(load) == value for load in old.loads.get(net, []))

    def try_reuse(old_net, new_net):
        value = new_values[new_net]
        if not loads_agree(old_net, value):
            return False
        gate = old_gate(old_net)
        if gate is None:
            return False
        master, old_pins = old.instances[gate]
        through = single_input(master)
        if through is not None:
            planned[(gate, through)] = value
            if try_reuse(old_pins[through], new_net):
                changed_old_nets.add(old_net)
                return True
            del planned[(gate, through)]
            return False
        source = new.driver.get(new_net)
        if source is None or source[0] == "<port>" or new.is_anchor(source[0]):
            return False
        new_master, new_pins = new.instances[source[0]]
        new_through = single_input(new_master)
        if new_through is not None:
            return try_reuse(old_net, new_pins[new_through])
        old_cell = library[master]
        new_cell = library[new_master]
        if len(old_cell["inputs"]) != len(new_cell["inputs"]) or len(old_cell["inputs"]) > 5:
            return False
        old_inputs = old_cell["inputs"]
        new_nets = [new_pins[pin] for pin in new_cell["inputs"]]
        best = None
        for order in itertools.permutations(range(len(old_inputs))):
            values = {}
            kept = 0
            for position, old_index in enumerate(order):
                pin = old_inputs[old_index]
                values[pin] = new_values[new_nets[position]]
                if old_pins.get(pin) not in changed_old_nets and values[pin] == old_values.get(old_pins.get(pin), 0):
                    kept += 1
            output = old_cell["compiled"][next(iter(old_cell["outputs"]))](values, MASK) & MASK
            if output == value and (best is None or kept > best[0]):
                best = (kept, order)
        if best is None or best[0] == 0:
            return False
        changed_old_nets.add(old_net)
        for position, old_index in enumerate(best[1]):
            pin = old_inputs[old_index]
            new_input = new_nets[position]
            if old_pins.get(pin) not in changed_old_nets and new_values[new_input] == old_values.get(old_pins.get(pin), 0):
                continue
            planned[(gate, pin)] = new_values[new_input]
            if not try_reuse(old_pins[pin], new_input):
                rewires.append((gate, pin, new_input))
        return True

    pin_rewires = []
    for name, pin in changed:
        new_net = new.instances[name][1][pin]
        planned[(name, pin)] = new_values[new_net]
    for name, pin in changed:
        new_net = new.instances[name][1][pin]
        old_net = old.instances[name][1].get(pin) if name in old.instances else None
        if (name, pin) in forced_pins:
            pin_rewires.append((name, pin, new_net))
            continue
        if old_net is not None and old_net not in changed_old_nets and try_reuse(old_net, new_net):
            continue
        if old_net is not None and old_net in changed_old_nets:
            continue
        pin_rewires.append((name, pin, new_net))

    # old nets by value, for reuse, leaving out those whose function the rewiring changes
    by_value = {}
    for net, value in old_values.items():
        if net.startswith("<") or net not in old.driver or net in changed_old_nets:
            continue
        ones = bin(value).count("1")
        if ones < REUSE_MINIMUM_ONES or VECTORS - ones < REUSE_MINIMUM_ONES:
            continue
        if "clk" in net.lower() or "clknet" in net:
            continue
        by_value.setdefault(value, net)

    # cone copy
    mapped = {}
    copied = []
    constants = set()

    # a forced pin's cone is copied whole back to registers and ports, since the vectors that cannot tell its
    # function from the released one cannot choose released nets for it either
    def map_net(net, exact=False):
        if net in mapped:
            return mapped[net]
        if net in ("<0>", "<1>"):
            constants.add(net)
            mapped[net] = net
            return net
        source = new.driver.get(net)
        if source is None:
            raise ValueError(f"new netlist: {net} has no driver")
        name, pin = source
        if name == "<port>":
            mapped[net] = ("port", net)
            return mapped[net]
        if new.is_anchor(name):
            old_net = old.instances[name][1].get(pin) if name in old.instances else None
            mapped[net] = ("old", old_net) if old_net is not None else ("anchor_output", name, pin)
            return mapped[net]
        master, pins = new.instances[name]
        through = single_input(master)
        if through is not None:
            mapped[net] = map_net(pins[through], exact)
            return mapped[net]
        value = new_values[net]
        if value in by_value and not exact:
            mapped[net] = ("old", by_value[value])
            return mapped[net]
        mapped[net] = ("new", net)
        for input_pin in library[master]["inputs"]:
            if input_pin in pins:
                map_net(pins[input_pin], exact)
        copied.append(name)
        return mapped[net]

    sys.setrecursionlimit(100000)
    for name, pin, new_net in pin_rewires:
        if (name, pin) in forced_pins:
            map_net(new_net, exact=True)
    for name, pin, new_net in pin_rewires:
        map_net(new_net)
    for gate, pin, new_net in rewires:
        map_net(new_net)

    # new registers' outputs are their own nets; a net reached through a buffer takes the register's output net,
    # which the register drives, and not a net of its own that nothing would drive
    for net, reference in list(mapped.items()):
        if isinstance(reference, tuple) and reference[0] == "anchor_output":
            if reference[1] not in new_registers:
                raise ValueError(f"patch: {reference[1]}/{reference[2]} has no net in the released database")
            mapped[net] = ("new", new.instances[reference[1]][1][reference[2]])

    # tcl
    net_names = {}
    lines = ["# generated by eco/patch.py from the released and the resynthesized netlists; edits of the functional patch",
             "set patch_block [ord::get_db_block]", "set patch_db [ord::get_db]",
             "set ::patch_new_insts {}", "set ::patch_new_registers {}", "set ::patch_detached {}", ""]
    lines.append("proc patch_find_net { name } {")
    lines.append("  set net [$::patch_block findNet $name]")
    lines.append("  # the database keeps the brackets of a name that the netlist wrote as a bus bit escaped")
    lines.append("  if { $net eq \"NULL\" } { set net [$::patch_block findNet [string map {\\[ \\\\\\[ \\] \\\\\\]} $name]] }")
    lines.append("  if { $net eq \"NULL\" } { error \"patch: no net $name in the released database\" }")
    lines.append("  return $net")
    lines.append("}")
    lines.append("proc patch_find_inst { name } {")
    lines.append("  set inst [$::patch_block findInst $name]")
    lines.append("  if { $inst eq \"NULL\" } { error \"patch: no instance $name in the released database\" }")
    lines.append("  return $inst")
    lines.append("}")
    lines.append("proc patch_connect { inst pin net } {")
    lines.append("  set iterm [$inst findITerm $pin]")
    lines.append("  if { [$iterm getNet] ne \"NULL\" } {")
    lines.append("    lappend ::patch_detached [$iterm getNet]")
    lines.append("    $iterm disconnect")
    lines.append("  }")
    lines.append("  $iterm connect $net")
    lines.append("}")
    lines.append("")

    def tcl_net(reference):
        if reference in ("<0>", "<1>"):
            return f"$::patch_tie_{'low' if reference == '<0>' else 'high'}"
        if reference[0] in ("old", "port"):
            return f"[patch_find_net {{{database_name(reference[1])}}}]"
        if reference not in net_names:
            net_names[reference] = f"{arguments.prefix}_net_{len(net_names)}"
            lines.append(f"set {net_names[reference]} [odb::dbNet_create $patch_block {net_names[reference]}]")
        return f"${net_names[reference]}"

    if constants:
        for level, master, pin in (("low", "sg13g2_tielo", "L_LO"), ("high", "sg13g2_tiehi", "L_HI")):
            lines.append(f"set inst [odb::dbInst_create $patch_block [$patch_db findMaster {master}] {arguments.prefix}_tie_{level}]")
            lines.append(f"set ::patch_tie_{level} [odb::dbNet_create $patch_block {arguments.prefix}_tie_{level}_net]")
            lines.append(f"[$inst findITerm {pin}] connect $::patch_tie_{level}")
            lines.append("lappend ::patch_new_insts $inst")

    lines.append("# new registers, as scan flops whose clock and scan pins the stage connects, with the clock gate")
    lines.append("# that drives each one in the new netlist")
    lines.append("set ::patch_clock_gate [dict create]")
    for name in new_registers:
        master, pins = new.instances[name]
        clock = pins[library[master]["clocks"][0]]
        source = new.driver.get(clock)
        while source is not None and source[0] != "<port>" and single_input(new.instances[source[0]][0]):
            source = new.driver.get(new.instances[source[0]][1][single_input(new.instances[source[0]][0])])
        if source is None or source[0] == "<port>" or not library[new.instances[source[0]][0]].get("gate"):
            raise ValueError(f"patch: no clock gate behind {name}")
        lines.append(f"dict set ::patch_clock_gate {{{database_name(name)}}} {{{source[0]}}}")
        scan = scan_master.get(master, master)
        lines.append(f"set inst [odb::dbInst_create $patch_block [$patch_db findMaster {scan}] {{{database_name(name)}}}]")
        lines.append("lappend ::patch_new_registers $inst")
        lines.append("lappend ::patch_new_insts $inst")
        for pin, net in pins.items():
            if pin in library[master]["outputs"]:
                lines.append(f"[$inst findITerm {pin}] connect {tcl_net(('new', net))}")

    lines.append("")
    lines.append("# copied gates")
    for index, name in enumerate(copied):
        master, pins = new.instances[name]
        cell = library[master]
        lines.append(f"set inst [odb::dbInst_create $patch_block [$patch_db findMaster {master}] {arguments.prefix}_cell_{index}]")
        lines.append("lappend ::patch_new_insts $inst")
        for pin, net in sorted(pins.items()):
            reference = mapped[net] if pin in cell["inputs"] else ("new", net)
            lines.append(f"[$inst findITerm {pin}] connect {tcl_net(reference)}")

    lines.append("")
    lines.append("# released gates that take new inputs")
    for gate, pin, new_net in rewires:
        lines.append(f"patch_connect [patch_find_inst {{{database_name(gate)}}}] {pin} {tcl_net(mapped[new_net])}")

    lines.append("")
    lines.append("# anchor pins that take new nets")
    for name, pin, new_net in pin_rewires:
        lines.append(f"patch_connect [patch_find_inst {{{database_name(name)}}}] {pin} {tcl_net(mapped[new_net])}")

    with open(arguments.tcl, "w") as output:
        output.write("\n".join(lines) + "\n")

    reused = sorted({reference[1] for reference in mapped.values() if isinstance(reference, tuple) and reference[0] == "old"})
    with open(arguments.report, "w") as report:
        report.write(f"patch: {len(changed)} anchor pins differ, {len(new_registers)} new registers, "
                     f"{len(rewires)} released gate pins and {len(pin_rewires)} anchor pins rewired, "
                     f"{len(copied)} gates copied, {len(reused)} released nets reused, "
                     f"{len(unmatched)} released registers without a counterpart\n")
        report.write(f"patch: {VECTORS} random vectors; a reused net has at least {REUSE_MINIMUM_ONES} ones and zeros\n")
        for pattern in arguments.force:
            report.write(f"patch: copied whatever the vectors give: {pattern}\n")
        for name, released_name in renamed:
            report.write(f"renamed {name} to its released name {released_name}\n")
        for name, pin in changed:
            report.write(f"changed {name}/{pin}\n")
        for name in new_registers:
            report.write(f"register {name} {new.instances[name][0]}\n")
        for name in unmatched:
            report.write(f"unmatched {name}\n")
        for gate, pin, new_net in rewires:
            report.write(f"rewired {gate}/{pin}\n")
        for name, pin, new_net in pin_rewires:
            report.write(f"connected {name}/{pin}\n")
        for name in copied:
            report.write(f"copied {name} {new.instances[name][0]}\n")
    print(open(arguments.report).readline().strip())
    if unmatched:
        sys.exit("patch: released registers have no counterpart in the new netlist")


if __name__ == "__main__":
    main()
