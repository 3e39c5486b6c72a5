#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import hashlib
import os
import random
import re
import sys
from pathlib import Path

PREFIX = "eco_"
PATTERN_BITS = 1 << 14
EXHAUSTIVE_INPUTS = 20
MATCH_BITS = 512
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
CLOCK_PINS = {"CLK", "GATE_N"}
SIBLING_PINS = ("CLK", "RESET_B")
KEEP_PREFIXES = ("clkbuf_", "clkload", "clkinv", "scan_")
KEPT_CELLS = []


def kept(name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in KEPT_CELLS)


def fail(message):
    print(f"netlist eco: {message}", file=sys.stderr)
    sys.exit(1)


# cell library

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = False
        self.macro = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]

    def constant(self):
        outputs = self.outputs()
        if not self.sequential and len(outputs) == 1 and self.functions.get(outputs[0]) in ("0", "1"):
            return self.functions[outputs[0]]
        return None

    def buffer(self):
        outputs = self.outputs()
        inputs = self.inputs()
        return len(outputs) == 1 and len(inputs) == 1 and self.functions.get(outputs[0]) == inputs[0]


def read_lef(paths, cells):
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells.setdefault(words[1], Cell(words[1]))
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None and words[1] == "BLOCK":
                cell.macro = True
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                cell.pins[pin] = words[1]
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                cell.pins.pop(pin, None)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell.name:
                    cell = None


LIBERTY_GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*);|\}')


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    stack = []
    for match in LIBERTY_GROUP.finditer(text):
        group, name, attribute, value = match.groups()
        if group:
            name = name.split(",")[0].strip().strip('"')
            stack.append((group, name))
            if group in ("ff", "latch", "statetable") and len(stack) == 3:
                cell = cells.get(stack[1][1])
                if cell:
                    cell.sequential = True
        elif attribute:
            if len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                cell = cells.get(stack[1][1])
                if cell:
                    cell.sequential = True
            if len(stack) == 3 and stack[2][0] == "pin" and attribute == "function":
                cell = cells.get(stack[1][1])
                if cell:
                    cell.functions[stack[2][1]] = value.strip().strip('"')
        elif stack:
            stack.pop()


# boolean functions of the Liberty file, evaluated on words of patterns

def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()&|^*+]", text)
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
            inner = primary()
            node = ("not", inner)
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# gate-level netlists

def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].split()[0]
    return re.sub(r"\s+", "", token)


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.instances = {}
        self.read(path)
        self.index()

    def index(self):
        path = self.path
        cells = self.cells
        self.drivers = {}
        self.loads = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[name] = ("port", name)
            else:
                self.loads.setdefault(name, []).append(("port", name))
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no signal pin {pin}")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        fail(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def read(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        module = False
        for statement in text.split(";"):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword == "module":
                if module:
                    fail(f"{path}: more than one module")
                module = True
                continue
            if keyword == "endmodule":
                words = words[1].split(None, 1) if len(words) > 1 else []
                if not words:
                    continue
                keyword = words[0]
            if keyword in ("input", "output", "inout"):
                body = words[1]
                bus = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", body, re.S)
                names = [net_name(part) for part in (bus.group(3) if bus else body).split(",")]
                for name in names:
                    if bus:
                        high, low = int(bus.group(1)), int(bus.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = keyword
                    else:
                        self.ports[name] = keyword
            elif keyword in ("wire", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                fail(f"{path}: assign statements are not read: {statement.strip()[:80]}")
            else:
                match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    fail(f"{path}: cannot read statement {statement.strip()[:80]}")
                master, name, body = match.groups()
                if master not in self.cells:
                    fail(f"{path}: unknown cell {master}")
                pins = {}
                for pin, connection in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body, re.S):
                    connection = connection.strip()
                    if not connection:
                        continue
                    if connection.startswith("{"):
                        bits = sorted((int(bit) for bit in re.findall(rf"^{re.escape(pin)}\[(\d+)\]$",
                                       "\n".join(self.cells[master].pins), re.M)), reverse=True)
                        parts = connection.strip("{} \n").split(",")
                        if len(parts) != len(bits):
                            fail(f"{path}: {name} pin {pin} has {len(parts)} bits for {len(bits)}")
                        for bit, part in zip(bits, parts):
                            pins[f"{pin}[{bit}]"] = net_name(part)
                    else:
                        pins[pin] = net_name(connection)
                self.instances[net_name(name)] = (master, pins)

    def kind(self, name):
        cell = self.cells[self.instances[name][0]]
        if cell.macro:
            return "macro"
        if cell.sequential:
            return "register"
        if cell.constant() is not None:
            return "constant"
        if not cell.outputs():
            return "physical"
        return "logic"

    def endpoints(self):
        found = {}
        for name, (master, pins) in self.instances.items():
            if self.kind(name) in ("macro", "register"):
                for pin in self.cells[master].inputs():
                    if pin in pins:
                        found[(name, pin)] = pins[pin]
        for name, direction in self.ports.items():
            if direction == "output":
                found[("port", name)] = name
        return found


# cone signatures, with buffers seen through and drive strengths left out

def boundary(netlist, net):
    driver = netlist.drivers.get(net)
    if driver is None:
        return ("open", net)
    name, pin = driver
    if name == "port":
        return ("port", pin)
    kind = netlist.kind(name)
    if kind in ("macro", "register"):
        return ("output", name, pin)
    if kept(name):
        return ("kept", name, pin)
    if kind == "constant":
        return ("constant", netlist.cells[netlist.instances[name][0]].constant())
    return None


def function_name(master):
    return re.sub(r"_\d+$", "", master)


def signatures(netlist, nets):
    known = {}
    for start in nets:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in known:
                stack.pop()
                continue
            edge = boundary(netlist, net)
            if edge is not None:
                known[net] = hashlib.sha1(repr(edge).encode()).hexdigest()
                stack.pop()
                continue
            name, _ = netlist.drivers[net]
            master, pins = netlist.instances[name]
            cell = netlist.cells[master]
            inputs = [pins.get(pin) for pin in cell.inputs()]
            waiting = [source for source in inputs if source is not None and source not in known]
            if waiting:
                if len(stack) > 200000:
                    fail(f"combinational loop through {name}")
                stack.extend(waiting)
                continue
            if cell.buffer():
                known[net] = known[inputs[0]] if inputs[0] is not None else "open"
            else:
                parts = [function_name(master), netlist.drivers[net][1]]
                parts += [f"{pin}={known.get(source, 'open')}" for pin, source in zip(cell.inputs(), inputs)]
                known[net] = hashlib.sha1(" ".join(parts).encode()).hexdigest()
            stack.pop()
    return known


def cone(netlist, net):
    gates = set()
    edges = set()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        edge = boundary(netlist, net)
        if edge is not None:
            edges.add(edge)
            continue
        name, _ = netlist.drivers[net]
        gates.add(name)
        master, pins = netlist.instances[name]
        stack.extend(pins[pin] for pin in netlist.cells[master].inputs() if pin in pins)
    return gates, edges


# functional check of cones that differ in structure, by simulation on shared boundary values

def simulate(netlist, net, values, mask, known):
    stack = [net]
    while stack:
        net = stack[-1]
        if net in known:
            stack.pop()
            continue
        edge = boundary(netlist, net)
        if edge is not None:
            if edge[0] == "constant":
                known[net] = mask if edge[1] == "1" else 0
            else:
                known[net] = values(edge)
            stack.pop()
            continue
        name, pin = netlist.drivers[net]
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        waiting = [pins[source] for source in cell.inputs() if pins.get(source) not in known]
        if waiting:
            stack.extend(waiting)
            continue
        tree = cell.tree[pin]
        known[net] = evaluate(tree, {source: known[pins[source]] for source in cell.inputs()}, mask)
        stack.pop()
    return known[net]


def random_word(edge, bits):
    generator = random.Random(hashlib.sha256(repr(edge).encode()).digest())
    return generator.getrandbits(bits)


# Random words are drawn with ones at a half, an eighth and seven eighths, so that wide AND and OR
# terms are also seen to switch.
def patterns(edges):
    edges = sorted((edge for edge in edges if edge[0] != "constant"), key=repr)
    if len(edges) <= EXHAUSTIVE_INPUTS:
        bits = 1 << len(edges)
        values = {}
        for index, edge in enumerate(edges):
            block = (1 << (1 << index)) - 1
            column = block << (1 << index)
            width = 2 << index
            while width < bits:
                column |= column << width
                width *= 2
            values[edge] = column & ((1 << bits) - 1)
        return values.__getitem__, (1 << bits) - 1, f"exhaustive over {len(edges)} inputs"
    third = PATTERN_BITS // 3
    low = (1 << third) - 1
    high = low << third

    def value(edge):
        words = [random_word((index, edge), PATTERN_BITS) for index in range(3)]
        return (words[0] & ~(low | high)) | (words[0] & words[1] & words[2] & low) | \
            ((words[0] | words[1] | words[2]) & high)

    return value, (1 << PATTERN_BITS) - 1, f"{PATTERN_BITS} random patterns over {len(edges)} inputs"


def same_function(first, second, first_net, second_net, exact=False):
    _, first_edges = cone(first, first_net)
    _, second_edges = cone(second, second_net)
    if exact and (first_edges != second_edges or len(first_edges) > EXHAUSTIVE_INPUTS):
        return False, "no proof"
    values, mask, proof = patterns(first_edges | second_edges)
    cache = {}
    value = lambda edge: cache.setdefault(edge, values(edge))
    equal = simulate(first, first_net, value, mask, {}) == simulate(second, second_net, value, mask, {})
    return equal, proof


# names in the routed database

def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def new_name(name, taken):
    base = PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
    candidate = base
    count = 1
    while candidate in taken:
        candidate = f"{base}_{count}"
        count += 1
    taken.add(candidate)
    return candidate


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        fail(f"name cannot be quoted for Tcl: {text}")
    return "{" + text + "}"


def sibling_of(register, new, routed):
    master, pins = new.instances[register]
    index = re.search(r"\[\d+\]", register)
    best = None
    for name, (other_master, other_pins) in sorted(new.instances.items()):
        if name == register or name not in routed.instances or new.kind(name) != "register":
            continue
        if any(other_pins.get(pin) != pins.get(pin) for pin in ("CLK", "RESET_B")):
            continue
        other_index = re.search(r"\[\d+\]", name)
        same_index = (index and other_index and index.group() == other_index.group()) or (not index and not other_index)
        shared = len(os.path.commonprefix([name, register]))
        score = (bool(same_index), shared)
        if best is None or score > best[0]:
            best = (score, name)
    if best is None:
        fail(f"no register shares clock and reset with {register}")
    return best[1]


def changed_endpoints(old, new, routed, structural=False):
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    old_known = signatures(old, old_ends.values())
    new_known = signatures(new, new_ends.values())
    changed = []
    reasons = {}
    alike = []
    for end in sorted(new_ends):
        if end not in old_ends:
            if end[0] == "port" or end[0] in old.instances:
                fail(f"endpoint {end} is new on an existing object")
            changed.append(end)
            reasons[end] = "new register"
            continue
        if old_known[old_ends[end]] == new_known[new_ends[end]]:
            continue
        if structural:
            changed.append(end)
            reasons[end] = "structure"
            continue
        equal, proof = same_function(old, new, old_ends[end], new_ends[end])
        if equal:
            alike.append((end, proof))
        else:
            changed.append(end)
            reasons[end] = f"function ({proof})"
    gone = sorted(set(old_ends) - set(new_ends))
    if gone:
        fail(f"endpoints missing from the new netlist: {gone[:10]}")
    new_registers = sorted({end[0] for end in changed if reasons[end] == "new register"})
    for end in changed:
        if end[0] == "port":
            fail(f"output port {end[1]} changed, which the edit does not handle")
        if end[1] in CLOCK_PINS and end[0] not in new_registers:
            fail(f"clock pin {end} changed")
        if end[0] not in new_registers and end[0] not in routed.instances:
            fail(f"{end[0]} is not in the routed netlist")
    return changed, reasons, alike, new_ends, new_known, new_registers


def load_cells():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    lefs = sorted(glob.glob(f"{flow_home}/platforms/ihp-sg13g2/lef/*.lef"))
    liberty = f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    for path in [*lefs, liberty]:
        if not os.path.exists(path):
            fail(f"missing library file {path}")
    if not lefs:
        fail("no LEF files")
    cells = {}
    read_lef(lefs, cells)
    read_liberty(liberty, cells)
    for cell in cells.values():
        cell.tree = {}
        if not cell.sequential and not cell.macro:
            for pin, function in cell.functions.items():
                if cell.pins.get(pin) == "OUTPUT":
                    cell.tree[pin] = compile_function(function)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", type=Path, help="synthesized netlist of the routed release")
    parser.add_argument("new", type=Path, help="synthesized netlist with the change")
    parser.add_argument("routed", type=Path, help="netlist written from the routed database")
    parser.add_argument("--edits", type=Path, required=True, help="Tcl edit script for the router")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--structural", action="store_true", help="take every structural difference as a change")
    parser.add_argument("--no-reuse", dest="reuse", action="store_false", help="build the new cones whole")
    parser.add_argument("--keep", action="append", default=[], metavar="PATTERN",
                        help="cells taken by name, whose outputs bound the cones")
    args = parser.parse_args()
    KEPT_CELLS.extend(args.keep)

    for path in (args.old, args.new, args.routed):
        if not path.is_file():
            fail(f"missing netlist {path}")
    cells = load_cells()

    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    routed = Netlist(args.routed, cells)
    for netlist in (old, new, routed):
        print(f"{netlist.path}: {len(netlist.instances)} instances, {len(netlist.ports)} ports")

    # changed endpoints
    changed, reasons, alike, new_ends, new_known, new_registers = changed_endpoints(old, new, routed, args.structural)

    # new cones, cut at registers, ports, macros, constants and at routed nets of the same function
    # A routed net is taken in place of new logic when its cone has the same structure (buffers
    # seen through, drive strengths left out) or is proven equal by exhaustive simulation.
    routed_known = signatures(routed, list(routed.drivers)) if args.reuse else {}
    by_structure = {}
    by_value = {}
    routed_values = {}
    match_mask = (1 << MATCH_BITS) - 1
    match_value = lambda edge: random_word(edge, MATCH_BITS)
    if args.reuse:
        for net, (name, pin) in sorted(routed.drivers.items()):
            if name == "port" or routed.kind(name) != "logic" or name.startswith(KEEP_PREFIXES):
                continue
            master = routed.instances[name][0]
            rank = (routed.cells[master].buffer(), master.startswith("sg13g2_dlygate"), len(routed.loads.get(net, [])), net)
            by_structure.setdefault(routed_known[net], []).append(rank)
            value = simulate(routed, net, match_value, match_mask, routed_values)
            by_value.setdefault(value, []).append(rank)
        for table in (by_structure, by_value):
            for ranks in table.values():
                ranks.sort()
    new_values = {}
    plan = {}
    reused = {}

    def plan_net(net):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in plan:
                continue
            edge = boundary(new, net)
            if edge is not None:
                plan[net] = ("edge", edge)
                continue
            name, pin = new.drivers[net]
            master, pins = new.instances[name]
            cell = new.cells[master]
            if cell.buffer():
                source = pins[cell.inputs()[0]]
                plan[net] = ("through", source)
                stack.append(source)
                continue
            if args.reuse:
                choice = None
                for rank in by_structure.get(new_known[net], []):
                    choice = (rank[-1], "structure")
                    break
                if choice is None:
                    value = simulate(new, net, match_value, match_mask, new_values)
                    for rank in by_value.get(value, []):
                        equal, proof = same_function(routed, new, rank[-1], net, exact=True)
                        if equal:
                            choice = (rank[-1], proof)
                            break
                if choice is not None:
                    plan[net] = ("reuse", choice[0])
                    reused[net] = choice
                    continue
            plan[net] = ("gate", name)
            stack.extend(pins[source] for source in cell.inputs() if source in pins)

    for end in changed:
        if end[0] in new_registers and end[1] in SIBLING_PINS:
            continue
        plan_net(new_ends[end])
    gates = sorted(step[1] for step in plan.values() if step[0] == "gate")
    reused_nets = {step[1] for step in plan.values() if step[0] == "reuse"}

    # dead gates in the routed netlist once the changed pins are cut
    cut = [(name, pin) for name, pin in changed if name not in new_registers]
    loads = {net: list(users) for net, users in routed.loads.items()}
    removed = []
    removed_nets = []
    queue = []
    for name, pin in cut:
        net = routed.instances[name][1].get(pin)
        if net is not None:
            loads[net].remove((name, pin))
            queue.append(net)
    while queue:
        net = queue.pop(0)
        users = [user for user in loads.get(net, []) if user[0] == "port" or routed.kind(user[0]) != "physical"]
        if users or net in routed.ports or net in removed_nets or net in reused_nets:
            continue
        driver = routed.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        name = driver[0]
        if routed.kind(name) not in ("logic", "constant") or name.startswith(KEEP_PREFIXES) or kept(name):
            continue
        master, pins = routed.instances[name]
        if len(routed.cells[master].outputs()) != 1:
            continue
        for user in loads.get(net, []):
            removed.append(user[0])
        removed.append(name)
        removed_nets.append(net)
        for pin in routed.cells[master].inputs():
            source = pins.get(pin)
            if source is not None:
                loads[source].remove((name, pin))
                queue.append(source)

    taken = set(routed.instances) | {db_name(name) for name in routed.instances}
    taken |= set(routed.drivers) | set(routed.loads)
    gate_names = {name: new_name(name, taken) for name in gates}
    net_names = {}
    ties = []

    lines = ["set block [ord::get_db_block]", ""]
    lines += [
        "proc eco_inst {name} {",
        "  set inst [$::block findInst $name]",
        "  if {$inst eq \"NULL\"} {",
        "    error \"eco: no instance $name\"",
        "  }",
        "  return $inst",
        "}",
        "",
        "proc eco_pin {inst pin} {",
        "  set iterm [[eco_inst $inst] findITerm $pin]",
        "  if {$iterm eq \"NULL\"} {",
        "    error \"eco: no pin $pin on $inst\"",
        "  }",
        "  return $iterm",
        "}",
        "",
        "proc eco_net {name} {",
        "  set net [$::block findNet $name]",
        "  if {$net eq \"NULL\"} {",
        "    error \"eco: no net $name\"",
        "  }",
        "  return $net",
        "}",
        "",
        "proc eco_pin_net {inst pin} {",
        "  set iterm [eco_pin $inst $pin]",
        "  set net [$iterm getNet]",
        "  if {$net eq \"NULL\"} {",
        "    set net [odb::dbNet_create $::block [string map {\\\\ {} \\[ _ \\] _ $ _ . _} eco_${inst}_$pin]]",
        "    $iterm connect $net",
        "  }",
        "  return $net",
        "}",
        "",
        "proc eco_make {master name} {",
        "  set cell [[ord::get_db] findMaster $master]",
        "  if {$cell eq \"NULL\"} {",
        "    error \"eco: no master $master\"",
        "  }",
        "  if {[$::block findInst $name] ne \"NULL\"} {",
        "    error \"eco: instance $name exists\"",
        "  }",
        "  odb::dbInst_create $::block $cell $name",
        "}",
        "",
    ]

    lines.append("# changed endpoints")
    for name, pin in cut:
        lines.append(f"[eco_pin {tcl_word(db_name(name))} {pin}] disconnect")
    lines.append("")

    lines.append("# dead gates")
    for name in removed:
        lines.append(f"odb::dbInst_destroy [eco_inst {tcl_word(db_name(name))}]")
    for net in removed_nets:
        lines.append(f"odb::dbNet_destroy [eco_net {tcl_word(db_name(net))}]")
    lines.append("")

    def created(name):
        name = new_name(name, taken)
        lines.append(f"odb::dbNet_create $block {name}")
        return f"[eco_net {name}]"

    # a net of the new netlist as seen in the routed design
    def routed_net(net, load):
        if net in net_names:
            return net_names[net]
        step = plan.get(net, ("gate", None))
        if step[0] == "through":
            net_names[net] = routed_net(step[1], load)
            return net_names[net]
        if step[0] == "reuse":
            net_names[net] = f"[eco_net {tcl_word(db_name(step[1]))}]"
            return net_names[net]
        edge = boundary(new, net)
        if edge is None:
            net_names[net] = created(net)
            return net_names[net]
        if edge[0] == "port":
            if edge[1] not in routed.ports:
                fail(f"port {edge[1]} is not in the routed netlist")
            net_names[net] = f"[[$block findBTerm {tcl_word(edge[1])}] getNet]"
            return net_names[net]
        if edge[0] == "output":
            name, pin = edge[1], edge[2]
            if name in new_registers:
                net_names[net] = created(f"{name}_{pin}")
                return net_names[net]
            if name not in routed.instances:
                fail(f"{name} drives the new cone but is not in the routed netlist")
            net_names[net] = f"[eco_pin_net {tcl_word(db_name(name))} {pin}]"
            return net_names[net]
        if edge[0] == "kept":
            net_names[net] = make_kept(edge[1], edge[2])
            return net_names[net]
        if edge[0] == "constant":
            master = "sg13g2_tiehi" if edge[1] == "1" else "sg13g2_tielo"
            pin = cells[master].outputs()[0]
            tie = new_name(f"tie_{load}", taken)
            ties.append(tie)
            lines.append(f"eco_make {master} {tie}")
            wire = created(f"{tie}_net")
            lines.append(f"[eco_pin {tie} {pin}] connect {wire}")
            return wire
        fail(f"net {net} of the new netlist has no driver")

    # kept cells keep their names, and those missing from the routed design are made with a net on
    # each output, loaded or not
    made = {}

    def make_kept(name, pin):
        if name in routed.instances:
            return f"[eco_pin_net {tcl_word(db_name(name))} {pin}]"
        if name not in made:
            made[name] = {}
            master = new.instances[name][0]
            lines.append(f"eco_make {master} {tcl_word(db_name(name))}")
            for output in cells[master].outputs():
                made[name][output] = created(f"{name}_{output}")
                lines.append(f"[eco_pin {tcl_word(db_name(name))} {output}] connect {made[name][output]}")
        return made[name][pin]

    lines.append("# new registers")
    siblings = {}
    for name in new_registers:
        master, pins = new.instances[name]
        twin = SCAN_TWINS.get(master, master)
        sibling = sibling_of(name, new, routed)
        siblings[name] = sibling
        here = tcl_word(db_name(name))
        there = tcl_word(db_name(sibling))
        lines.append(f"eco_make {twin} {here}")
        for pin in SIBLING_PINS:
            if pin in pins:
                lines.append(f"[eco_pin {here} {pin}] connect [eco_pin_net {there} {pin}]")
        for pin, source in sorted(pins.items()):
            if cells[master].pins[pin] == "OUTPUT":
                lines.append(f"[eco_pin {here} {pin}] connect {routed_net(source, name)}")
        if twin != master:
            # the new flop goes into the scan chain just ahead of its sibling
            lines.append(f"[eco_pin {here} SCE] connect [eco_pin_net {there} SCE]")
            lines.append(f"set scan_net [eco_pin_net {there} SCD]")
            lines.append(f"[eco_pin {there} SCD] disconnect")
            lines.append(f"[eco_pin {here} SCD] connect $scan_net")
            lines.append(f"[eco_pin {there} SCD] connect [[eco_pin {here} Q] getNet]")
    lines.append("")

    lines.append("# new gates")
    for name in gates:
        master, pins = new.instances[name]
        lines.append(f"eco_make {master} {gate_names[name]}")
    for name in gates:
        master, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            lines.append(f"[eco_pin {gate_names[name]} {pin}] connect {routed_net(net, gate_names[name])}")
    lines.append("")

    lines.append("# endpoints to the new cones")
    for name, pin in changed:
        net = new.instances[name][1].get(pin)
        if name in new_registers and pin in SIBLING_PINS:
            continue
        if net is None:
            continue
        lines.append(f"[eco_pin {tcl_word(db_name(name))} {pin}] connect {routed_net(net, name)}")
    lines.append("")

    unloaded = [name for name in sorted(new.instances) if kept(name) and name not in routed.instances and name not in made]
    if unloaded:
        lines.append("# kept cells")
        for name in unloaded:
            for output in cells[new.instances[name][0]].outputs():
                make_kept(name, output)
        lines.append("")

    args.edits.parent.mkdir(parents=True, exist_ok=True)
    args.edits.write_text("\n".join(lines) + "\n")

    # report
    added_count = {}
    for name in gates:
        master = new.instances[name][0]
        added_count[master] = added_count.get(master, 0) + 1
    removed_count = {}
    for name in removed:
        master = routed.instances[name][0]
        removed_count[master] = removed_count.get(master, 0) + 1
    report = []
    report.append(f"old netlist     {args.old}")
    report.append(f"new netlist     {args.new}")
    report.append(f"routed netlist  {args.routed}")
    report.append("")
    report.append(f"changed endpoints: {len(cut) + len(new_registers)} ({len(cut)} pins and {len(new_registers)} new registers)")
    for end in cut:
        report.append(f"  {end[0]} {end[1]}  {reasons[end]}")
    for name in new_registers:
        report.append(f"  {name}  new register")
    by_random = sum(1 for _, proof in alike if "random" in proof)
    report.append(f"endpoints of another structure and the same function: {len(alike)} "
                  f"({len(alike) - by_random} proven exhaustively, {by_random} by random patterns alone)")
    for end, proof in alike:
        report.append(f"  {end[0]} {end[1]}  {proof}")
    report.append("")
    report.append(f"registers added: {len(new_registers)}")
    for name in new_registers:
        report.append(f"  {name}  {SCAN_TWINS.get(new.instances[name][0])}  beside {siblings[name]}")
    report.append(f"cells removed: {len(removed)}")
    for master, count in sorted(removed_count.items()):
        report.append(f"  {master} {count}")
    for name in removed:
        report.append(f"  - {name} {routed.instances[name][0]}")
    report.append(f"nets removed: {len(removed_nets)}")
    report.append(f"logic cells added: {len(gates)}")
    for master, count in sorted(added_count.items()):
        report.append(f"  {master} {count}")
    for name in gates:
        report.append(f"  + {gate_names[name]} {new.instances[name][0]} ({name})")
    report.append(f"routed nets taken for new logic: {len(reused)}")
    for net, (target, proof) in sorted(reused.items()):
        report.append(f"  = {target} for {net} ({proof})")
    if KEPT_CELLS:
        report.append(f"kept cells added: {len(made)}")
        for name in sorted(made):
            report.append(f"  + {name} {new.instances[name][0]}")
    report.append(f"tie cells added: {len(ties)}")
    for name in ties:
        report.append(f"  + {name}")
    args.report.write_text("\n".join(report) + "\n")
    print(f"changed endpoints {len(cut) + len(new_registers)}, registers added {len(new_registers)}, "
          f"cells removed {len(removed)}, logic cells added {len(gates)}, tie cells added {len(ties)}")


if __name__ == "__main__":
    main()
