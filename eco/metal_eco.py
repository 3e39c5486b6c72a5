#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_eco as eco

PREFIX = "eco_metal_"
SPARE = re.compile(r"^spare_(\d+)_([a-z]+)(\d+)$")
REACH = 300.0


def fail(message):
    print(f"metal eco: {message}", file=sys.stderr)
    sys.exit(1)


def popcount(word):
    return word.bit_count()


# placement of the routed database

def read_sizes():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    sizes = {}
    for path in sorted(glob.glob(f"{flow_home}/platforms/ihp-sg13g2/lef/*.lef")):
        cell = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                cell = words[1]
            elif cell and len(words) >= 4 and words[0] == "SIZE":
                sizes[cell] = (float(words[1]), float(words[3]))
                cell = None
    return sizes


def read_placement(path, sizes):
    units = 1000.0
    places = {}
    ports = {}
    section = None
    port = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and words[1] == "DISTANCE":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif words[0] == "NETS":
            break
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
            if match:
                name = words[1].replace("\\", "")
                width, height = sizes.get(words[2], (0.0, 0.0))
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                places[name] = (int(match.group(1)) / units + width / 2, int(match.group(2)) / units + height / 2)
        elif section == "PINS":
            if words[0] == "-":
                port = words[1].replace("\\", "")
            match = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and port:
                ports[port] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return places, ports


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centre(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# small netlist helpers

def outputs_of(netlist, name):
    master, pins = netlist.instances[name]
    return [pins[pin] for pin in netlist.cells[master].outputs() if pin in pins]


def topological(netlist, gates):
    order = []
    seen = set()
    for start in sorted(gates):
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                order.append(name)
                continue
            if name in seen:
                continue
            seen.add(name)
            stack.append((name, True))
            master, pins = netlist.instances[name]
            for pin in netlist.cells[master].inputs():
                driver = netlist.drivers.get(pins.get(pin))
                if driver and driver[0] in gates and driver[0] not in seen:
                    stack.append((driver[0], False))
    return order


def evaluate_gate(netlist, name, value, mask):
    master, pins = netlist.instances[name]
    cell = netlist.cells[master]
    inputs = {pin: value(name, pin, pins.get(pin)) for pin in cell.inputs()}
    return {pins[pin]: eco.evaluate(cell.tree[pin], inputs, mask) for pin in cell.outputs() if pin in pins}


def clock_root(netlist, net):
    inverted = False
    gates = []
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, gates, "undriven"
        name, pin = driver
        if name == "port":
            return pin, gates, "inverted" if inverted else None
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        if cell.sequential and "CLK" in pins:
            gates.append(name)
            net = pins["CLK"]
            continue
        inputs = [pin for pin in cell.inputs() if pin in pins]
        function = cell.functions.get(pin)
        if len(inputs) != 1 or function not in (inputs[0], f"!{inputs[0]}", f"({inputs[0]})'", f"{inputs[0]}'"):
            return None, gates, f"driven through {name} ({master})"
        if function != inputs[0]:
            inverted = not inverted
        net = pins[inputs[0]]
    return None, gates, "too deep"


# release field

def tie_pairs(netlist):
    pairs = {}
    for name, (master, _) in netlist.instances.items():
        value = netlist.cells[master].constant()
        if eco.kept(name) and value is not None:
            pairs.setdefault(name.rsplit(".", 1)[0], {})[value] = name
    return pairs


def loaded_member(netlist, members, where):
    loaded = []
    for value, name in sorted(members.items()):
        if name in netlist.instances and any(netlist.loads.get(net) for net in outputs_of(netlist, name)):
            loaded.append(value)
    if len(loaded) != 1:
        fail(f"{where}: release bit {members} loads {len(loaded)} of its pair, not exactly one")
    return loaded[0]


def move_loads(netlist, source, target):
    moved = []
    for name, pin in sorted(netlist.loads.get(source, [])):
        if name == "port":
            fail(f"{netlist.path}: release net {source} drives a port")
        netlist.instances[name][1][pin] = target
        moved.append((name, pin))
    return moved


def release_field(old, new, routed):
    moves = []
    routed_pairs = tie_pairs(routed)
    new_pairs = tie_pairs(new)
    old_pairs = tie_pairs(old)
    for bit in sorted(routed_pairs):
        members = routed_pairs[bit]
        if set(members) != {"0", "1"}:
            fail(f"release bit {bit} lacks a tie cell of its pair in the routed netlist")
        wanted = loaded_member(new, new_pairs.get(bit, {}), new.path)
        present = loaded_member(routed, members, routed.path)
        if wanted == present:
            continue
        source = outputs_of(routed, members[present])[0]
        target = outputs_of(routed, members[wanted])[0]
        for name, pin in move_loads(routed, source, target):
            moves.append((bit, name, pin, source, target))
        # the old netlist is moved alike, so that the bit compares as matched
        pair = old_pairs.get(bit, {})
        present_old = loaded_member(old, pair, old.path)
        if wanted not in pair:
            master = new.instances[new_pairs[bit][wanted]][0]
            pin = old.cells[master].outputs()[0]
            pair[wanted] = new_pairs[bit][wanted]
            old.instances[pair[wanted]] = (master, {pin: f"{pair[wanted]}_{pin}"})
        if present_old != wanted:
            move_loads(old, outputs_of(old, pair[present_old])[0], outputs_of(old, pair[wanted])[0])
    old.index()
    routed.index()
    return moves


# rectification of the changed endpoints at routed nets

class Region:
    def __init__(self, netlist, ends, values, mask):
        self.netlist = netlist
        self.mask = mask
        self.gates = set()
        for name, pin in ends:
            self.gates |= eco.cone(netlist, netlist.instances[name][1][pin])[0]
        self.order = topological(netlist, self.gates)
        self.position = {name: index for index, name in enumerate(self.order)}
        self.base = {}
        for name in self.order:
            for pin in netlist.cells[netlist.instances[name][0]].inputs():
                net = netlist.instances[name][1].get(pin)
                if net is not None and net not in self.base and netlist.drivers.get(net, (None,))[0] not in self.gates:
                    self.base[net] = self.edge_value(net, values)
            self.base.update(evaluate_gate(netlist, name, lambda gate, pin, net: self.base.get(net, 0), mask))
        for name, pin in ends:
            net = netlist.instances[name][1][pin]
            if net not in self.base:
                self.base[net] = self.edge_value(net, values)

    def edge_value(self, net, values):
        edge = eco.boundary(self.netlist, net)
        if edge is None:
            return 0
        if edge[0] == "constant":
            return self.mask if edge[1] == "1" else 0
        return values(edge)

    def affected(self, pins):
        netlist = self.netlist
        found = set()
        queue = [name for name, _ in pins if name in self.gates]
        while queue:
            name = queue.pop()
            if name in found:
                continue
            found.add(name)
            for net in outputs_of(netlist, name):
                queue.extend(user for user, _ in netlist.loads.get(net, []) if user in self.gates)
        return sorted(found, key=self.position.get)

    def forced(self, pins, word, gates):
        values = dict(self.base)
        forced = set(pins)

        def value(gate, pin, net):
            if (gate, pin) in forced:
                return word
            return values.get(net, 0)

        for name in gates:
            values.update(evaluate_gate(self.netlist, name, value, self.mask))
        return values


# gates whose loads lead to changed endpoints alone
def pure_gates(netlist, region, ends):
    ends = set(ends)
    pure = set()
    for name in reversed(region.order):
        users = []
        for net in outputs_of(netlist, name):
            users.extend(netlist.loads.get(net, []))
        if all(user in ends or user[0] in pure or (user[0] != "port" and netlist.kind(user[0]) == "physical")
               for user in users):
            pure.add(name)
    return pure


def rectification_points(routed, new, ends, values, mask):
    region = Region(routed, ends, values, mask)
    wanted = {}
    new_known = {}
    for name, pin in ends:
        wanted[(name, pin)] = eco.simulate(new, new.instances[name][1][pin], values, mask, new_known)
    pure = pure_gates(routed, region, ends)
    end_set = set(ends)
    nets = set(region.base)
    points = []

    # A net fits when on every pattern one value at its moved load pins puts every endpoint that they
    # reach right. Patterns where both values do are free.
    for net in sorted(nets):
        pins = [user for user in routed.loads.get(net, []) if user in end_set or user[0] in pure]
        if not pins:
            continue
        gates = region.affected(pins)
        zero = region.forced(pins, 0, gates)
        one = region.forced(pins, mask, gates)
        need_one = 0
        need_zero = 0
        reached = []
        changed_gates = set(gates)
        for end in ends:
            end_net = routed.instances[end[0]][1][end[1]]
            driver = routed.drivers.get(end_net, (None,))[0]
            if end not in pins and driver not in changed_gates:
                continue
            reached.append(end)
            if end in pins:
                low_value, high_value = 0, mask
            else:
                low_value, high_value = zero[end_net], one[end_net]
            wrong_low = low_value ^ wanted[end]
            wrong_high = high_value ^ wanted[end]
            if wrong_low & wrong_high:
                break
            need_one |= wrong_low & ~wrong_high & mask
            need_zero |= wrong_high & ~wrong_low & mask
        else:
            if need_one & need_zero or not reached:
                continue
            if not (need_one & ~region.base[net] | need_zero & region.base[net]):
                continue
            points.append({"net": net, "pins": sorted(pins), "ends": reached, "one": need_one,
                           "care": need_one | need_zero, "gates": gates})
    return points, new_known


# divisors: routed nets over the support of a target, and the new registers' outputs

def closure(routed, sources):
    inside = set(sources)
    queue = sorted(inside)
    seen = set()
    while queue:
        net = queue.pop()
        for name, _ in routed.loads.get(net, []):
            if name == "port" or name in seen or routed.kind(name) not in ("logic", "constant"):
                continue
            if name.startswith(eco.KEEP_PREFIXES) or SPARE.match(name) or eco.kept(name):
                continue
            master, pins = routed.instances[name]
            cell = routed.cells[master]
            if all(pins.get(pin) in inside for pin in cell.inputs()):
                seen.add(name)
                for output in outputs_of(routed, name):
                    if output not in inside:
                        inside.add(output)
                        queue.append(output)
    return inside


def divisor_pool(routed, edges, new_registers):
    sources = {}
    for edge in edges:
        if edge[0] == "output" and edge[1] in new_registers:
            sources[edge] = ("new", edge[1])
            continue
        if edge[0] == "output" and edge[1] in routed.instances:
            net = routed.instances[edge[1]][1].get(edge[2])
        elif edge[0] == "port" and edge[1] in routed.ports:
            net = edge[1]
        elif edge[0] == "kept" and edge[1] in routed.instances:
            net = routed.instances[edge[1]][1].get(edge[2])
        else:
            net = None
        if net is not None:
            sources[edge] = net
    nets = closure(routed, {net for net in sources.values() if isinstance(net, str)})
    return sources, sorted(nets)


def rank(routed, net):
    driver = routed.drivers.get(net)
    if driver is None or driver[0] == "port":
        return (0, 0, len(routed.loads.get(net, [])), net)
    master = routed.instances[driver[0]][0]
    return (routed.cells[master].buffer(), master.startswith("sg13g2_dlygate"), len(routed.loads.get(net, [])), net)


def conflicts(classes, one, care):
    total = 0
    for group in classes:
        ones = popcount(group & one & care)
        total += ones * (popcount(group & care) - ones)
    return total


def split(classes, word, mask):
    result = []
    for group in classes:
        for part in (group & word, group & ~word & mask):
            if part:
                result.append(part)
    return result


def choose_support(target, pool, seed, mask):
    one, care = target["one"], target["care"]
    words = dict(pool)
    classes = [mask]
    chosen = []
    for key in seed:
        classes = split(classes, words[key], mask)
        chosen.append(key)
    left = conflicts(classes, one, care)
    while left:
        best = None
        for key, word in pool:
            if key in chosen:
                continue
            count = conflicts(split(classes, word, mask), one, care)
            if best is None or count < best[0]:
                best = (count, key, word)
        if best is None or best[0] >= left:
            return None
        chosen.append(best[1])
        classes = split(classes, best[2], mask)
        left = best[0]
    for key in list(reversed(chosen)):
        trial = [other for other in chosen if other != key]
        classes = [mask]
        for other in trial:
            classes = split(classes, words[other], mask)
        if conflicts(classes, one, care) == 0:
            chosen = trial
    return chosen


def pool_order(key):
    return key if isinstance(key, tuple) else ("", key)


def truth_table(target, support, words, mask):
    rows = {}
    for index in range(1 << len(support)):
        group = mask
        for bit, key in enumerate(support):
            word = words[key]
            group &= word if index >> bit & 1 else ~word & mask
        group &= target["care"]
        if group:
            rows[index] = 1 if group & target["one"] else 0
    return rows


# targets of a plan over routed nets

def plan_targets(routed, new, points, new_registers, flops, edges, value, mask, proof, pools):
    blocked = set()
    for point in points:
        for name in point["gates"]:
            blocked.update(outputs_of(routed, name))
    targets = []
    for index, point in enumerate(points):
        if point["match"] is None:
            target = {"name": f"t{index}", "one": point["one"], "care": point["care"], "edges": edges,
                      "values": value, "mask": mask, "proof": f"care set of {proof}", "source": None}
        else:
            target = new_target(new, point["match"], f"t{index}")
        target["point"] = point
        targets.append(target)
    for index, name in enumerate(new_registers):
        net = flops[name]["new_pins"].get("D")
        if net is None:
            fail(f"new register {name} has no D")
        target = new_target(new, net, f"d{index}")
        target["register"] = name
        targets.append(target)

    preferred = []
    inputs = {}
    for target in targets:
        key = frozenset(target["edges"])
        if key not in pools:
            pools[key] = divisor_words(routed, target, new_registers)
        choices = [(net, word) for net, word in pools[key] if not isinstance(net, str) or net not in blocked]
        choices = representatives(routed, choices)
        seeded = choose_support(target, choices, [key for key in preferred if key in dict(choices)], target["mask"])
        plain = choose_support(target, choices, [], target["mask"])
        options = [option for option in (seeded, plain) if option is not None]
        if not options:
            return None, None
        support = min(options, key=lambda option: (len(set(option) - set(preferred)), len(option)))
        preferred.extend(key for key in support if key not in preferred)
        target["support"] = support
        target["rows"] = truth_table(target, support, dict(choices), target["mask"])
        for key in support:
            inputs.setdefault(key, f"s{len(inputs)}")
    return targets, inputs


def new_target(new, net, name):
    target_edges = eco.cone(new, net)[1]
    target_values, target_mask, target_proof = eco.patterns(target_edges)
    word = eco.simulate(new, net, target_values, target_mask, {})
    return {"name": name, "one": word, "care": target_mask, "edges": target_edges, "values": target_values,
            "mask": target_mask, "proof": target_proof, "source": net}


def divisor_words(routed, target, new_registers):
    sources, nets = divisor_pool(routed, target["edges"], new_registers)
    known = {}
    words = []
    for edge, source in sorted(sources.items(), key=repr):
        if isinstance(source, tuple):
            words.append((source, target["values"](edge)))
    for net in nets:
        words.append((net, eco.simulate(routed, net, target["values"], target["mask"], known)))
    return words


def representatives(routed, choices):
    pool = {}
    for key, word in choices:
        pool.setdefault(word, []).append(key)
    result = []
    for word, keys in pool.items():
        plain = [key for key in keys if isinstance(key, str)]
        key = min(plain, key=lambda net: rank(routed, net)) if plain else keys[0]
        result.append((key, word))
    result.sort(key=lambda item: pool_order(item[0]))
    return result


def map_cone(targets, inputs, work, map_command, logic_types, cells):
    outputs = [(target["name"], [inputs[key] for key in target["support"]], target["rows"]) for target in targets]
    best = None
    for fill in FILLS:
        folder = work / fill
        folder.mkdir(parents=True, exist_ok=True)
        source = folder / "spare_cone.sv"
        mapped_path = folder / "spare_cone.v"
        write_cone(source, list(inputs.values()), outputs, fill)
        command = shlex.split(map_command) + ["spare_cone", str(source), str(mapped_path)] + logic_types
        with open(folder / "spare_cone.log", "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0 or not mapped_path.is_file():
            fail(f"mapping the cone failed ({' '.join(command)}), see {folder / 'spare_cone.log'}")
        mapped, aliases = read_mapped(mapped_path, cells)
        if best is None or len(mapped.instances) < len(best[0].instances):
            best = (mapped, aliases, fill)
    return best


# mapping onto the spare types

def prime_implicants(width, ones, free):
    level = {(index, 0) for index in ones | free}
    primes = set()
    while level:
        merged = set()
        used = set()
        for value, dashes in level:
            for bit in range(width):
                if dashes >> bit & 1 or value >> bit & 1:
                    continue
                other = (value | 1 << bit, dashes)
                if other in level:
                    merged.add((value, dashes | 1 << bit))
                    used.update(((value, dashes), other))
        primes |= level - used
        level = merged
    return primes


def covers(implicant, index):
    value, dashes = implicant
    return index & ~dashes == value


def cover(width, ones, free):
    primes = sorted(prime_implicants(width, ones, free), key=lambda item: (bin(item[1]).count("1"), item), reverse=True)
    left = set(ones)
    chosen = []
    while left:
        for index in sorted(left):
            owners = [prime for prime in primes if covers(prime, index)]
            if len(owners) == 1:
                best = owners[0]
                break
        else:
            best = max(primes, key=lambda prime: (sum(covers(prime, index) for index in left), bin(prime[1]).count("1")))
        chosen.append(best)
        left = {index for index in left if not covers(best, index)}
    return chosen


# Rows that never occur are free, but synthesis does not always use an x as such. Each cone is
# therefore mapped with its free rows left as x, set to 0 or 1, or set as a cover of the ones or of
# the zeros takes them, and the smallest mapping is kept.
FILLS = ("x", "zero", "one", "ones", "zeros")


def filled(support, rows, fill):
    width = len(support)
    ones = {index for index, value in rows.items() if value}
    zeros = {index for index, value in rows.items() if not value}
    free = set(range(1 << width)) - ones - zeros
    result = {index: str(value) for index, value in rows.items()}
    for index in free:
        if fill == "x":
            result[index] = "x"
        elif fill in ("zero", "one"):
            result[index] = "1" if fill == "one" else "0"
        elif fill == "ones":
            result[index] = "1" if any(covers(prime, index) for prime in cover(width, ones, free)) else "0"
        else:
            result[index] = "0" if any(covers(prime, index) for prime in cover(width, zeros, free)) else "1"
    return result


def write_cone(path, inputs, outputs, fill):
    lines = ["module spare_cone ("]
    ports = [f"  input  logic {name}" for name in inputs] + [f"  output logic {name}" for name, _, _ in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    for name, support, rows in outputs:
        width = len(support)
        table = filled(support, rows, fill)
        if width == 0:
            lines.append(f"  assign {name} = 1'b{table.get(0, '0')};")
            continue
        lines.append("  always_comb begin")
        lines.append(f"    case ({{{', '.join(reversed(support))}}})")
        for index in sorted(table):
            lines.append(f"      {width}'b{index:0{width}b}: {name} = 1'b{table[index]};")
        lines.append(f"      default: {name} = 1'bx;")
        lines.append("    endcase")
        lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def read_mapped(path, cells):
    text = path.read_text()
    aliases = {}
    for target, source in re.findall(r"assign\s+(\S+)\s*=\s*([^;]+);", text):
        aliases[eco.net_name(target)] = eco.net_name(source)
    kept = re.sub(r"assign\s+[^;]+;", "", text)
    clean = path.with_name(path.stem + "_cells.v")
    clean.write_text(kept)
    return eco.Netlist(clean, cells), aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", type=Path, help="synthesized netlist of the routed step")
    parser.add_argument("new", type=Path, help="synthesized netlist with the change")
    parser.add_argument("routed", type=Path, help="netlist written from the routed database")
    parser.add_argument("--def", dest="placement", type=Path, required=True, help="DEF of the routed database")
    parser.add_argument("--keep", action="append", default=[], metavar="PATTERN",
                        help="cells taken by name, whose outputs bound the cones")
    parser.add_argument("--map", dest="map_command", required=True,
                        help="command that maps a cone module onto given cells: CMD TOP SOURCE OUT CELLS..")
    parser.add_argument("--work", type=Path, required=True, help="folder for the cone module and its mapping")
    parser.add_argument("--edits", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--reach", type=float, default=REACH, help="farthest spare from the logic it joins, in um")
    args = parser.parse_args()
    eco.KEPT_CELLS.extend(args.keep)

    for path in (args.old, args.new, args.routed, args.placement):
        if not path.is_file():
            fail(f"missing input {path}")
    cells = eco.load_cells()
    old = eco.Netlist(args.old, cells)
    new = eco.Netlist(args.new, cells)
    routed = eco.Netlist(args.routed, cells)
    for netlist in (old, new, routed):
        print(f"{netlist.path}: {len(netlist.instances)} instances, {len(netlist.ports)} ports")
    places, port_places = read_placement(args.placement, read_sizes())
    missing = [name for name in routed.instances if name not in places and routed.kind(name) != "physical"]
    if missing:
        fail(f"{len(missing)} cells of the routed netlist are not placed in {args.placement}, such as {missing[0]}")

    # spares
    spares = {}
    for name, (master, pins) in routed.instances.items():
        match = SPARE.match(name)
        if not match or match.group(2) == "clock":
            continue
        group = int(match.group(1))
        cell = routed.cells[master]
        low = f"spare_{group}_low"
        high = f"spare_{group}_high"
        if cell.sequential:
            free = pins.get("D") == low and pins.get("RESET_B") == high
        else:
            free = all(pins.get(pin) is None for pin in cell.outputs()) and \
                all(pins.get(pin) == low for pin in cell.inputs())
        spares[name] = {"master": master, "group": group, "free": free, "place": places[name]}
    if not spares:
        fail("the routed netlist has no spare cells")
    spare_types = sorted({spare["master"] for spare in spares.values()})
    logic_types = [master for master in spare_types if not routed.cells[master].sequential]
    flop_types = [master for master in spare_types if routed.cells[master].sequential]

    # release field
    release = release_field(old, new, routed)

    # changed endpoints
    changed, reasons, alike, _, _, new_registers = eco.changed_endpoints(old, new, routed)
    ends = [end for end in changed if end[0] not in new_registers]
    for end in ends:
        if routed.kind(end[0]) == "macro":
            fail(f"changed endpoint {end} is a macro pin")

    # new registers on spare flops
    flops = {}
    for name in new_registers:
        master, pins = new.instances[name]
        twin = eco.SCAN_TWINS.get(master, master)
        if twin not in flop_types:
            fail(f"new register {name} is a {master}, and no spare flop is a {twin}")
        root, gates, problem = clock_root(new, pins["CLK"])
        if problem or gates:
            fail(f"new register {name} has its clock {problem or 'gated by ' + gates[0]}, which no spare flop takes")
        sibling = eco.sibling_of(name, new, routed)
        sibling_root, _, sibling_problem = clock_root(routed, routed.instances[sibling][1]["CLK"])
        if sibling_root != root or sibling_problem:
            fail(f"sibling {sibling} of {name} is clocked from {sibling_root} ({sibling_problem}), not from {root}")
        flops[name] = {"master": twin, "sibling": sibling, "root": root,
                       "reset": routed.instances[sibling][1].get("RESET_B"), "new_pins": pins}
        if "RESET_B" in pins and flops[name]["reset"] is None:
            fail(f"sibling {sibling} of {name} has no reset net")
        if set(pins) - {"CLK", "RESET_B", "D", "Q"}:
            fail(f"new register {name} uses pins {sorted(set(pins) - {'CLK', 'RESET_B', 'D', 'Q'})}")

    # shared boundary values for the changed endpoints
    edges = set()
    for end in ends:
        edges |= eco.cone(routed, routed.instances[end[0]][1][end[1]])[1]
        edges |= eco.cone(new, new.instances[end[0]][1][end[1]])[1]
    values, mask, proof = eco.patterns(edges)
    cache = {}
    value = lambda edge: cache.setdefault(edge, values(edge))

    # rectification points
    candidates = []
    if ends:
        candidates, new_values = rectification_points(routed, new, ends, value, mask)
        new_nets = {}
        for net, word in new_values.items():
            driver = new.drivers.get(net)
            if driver and driver[0] != "port" and new.kind(driver[0]) == "logic" or eco.boundary(new, net):
                new_nets.setdefault(word, []).append(net)
        support_size = {}

        def new_support(net):
            if net not in support_size:
                support_size[net] = len(eco.cone(new, net)[1])
            return support_size[net]

        for point in candidates:
            matches = []
            for word, nets in new_nets.items():
                if (word ^ point["one"]) & point["care"] == 0:
                    matches.extend(nets)
            point["match"] = min(matches, key=lambda net: (new_support(net), rank(new, net))) if matches else None

    # plans: every point that covers all changed endpoints alone, else a cover of points that reach
    # disjoint endpoints
    whole = [point for point in candidates if set(point["ends"]) == set(ends) and point["match"] is not None]
    if not ends:
        plans = [[]]
    elif whole:
        plans = [[point] for point in whole]
    else:
        ordered = sorted(candidates, key=lambda point: (-len(point["ends"]), point["match"] is None,
                                                        len(point["pins"]), point["net"]))
        cover = []
        covered = set()
        for point in ordered:
            if covered.isdisjoint(point["ends"]):
                cover.append(point)
                covered |= set(point["ends"])
        if covered != set(ends):
            fail(f"no rectification for {sorted(set(ends) - covered)}")
        plans = [cover]

    pools = {}
    tried = []
    best = None
    for index, points in enumerate(plans):
        targets, inputs = plan_targets(routed, new, points, new_registers, flops, edges, value, mask, proof, pools)
        if targets is None:
            tried.append((points, None, None))
            continue
        mapped, aliases, fill = map_cone(targets, inputs, args.work / f"plan{index}", args.map_command, logic_types,
                                         cells)
        score = (len(mapped.instances), len(inputs), sum(len(point["pins"]) for point in points),
                 [point["net"] for point in points])
        tried.append((points, len(mapped.instances), fill))
        if best is None or score < best[0]:
            best = (score, points, targets, inputs, mapped, aliases, index)
    if best is None:
        fail("no plan can be built from the routed nets around the changed cones")
    _, points, targets, inputs, mapped, aliases, chosen = best
    blocked_pins = {pin for point in points for pin in point["pins"]}
    for name, (master, _) in mapped.instances.items():
        if master not in logic_types:
            fail(f"mapped cell {name} is a {master}, which no spare is")

    # nets of the patch, as routed nets, new nets or new register outputs
    by_input = {port: key for key, port in inputs.items()}
    net_of = {}

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    def patch_net(net):
        net = resolve(net)
        if net in by_input:
            key = by_input[net]
            return ("register", key[1]) if isinstance(key, tuple) else ("routed", key)
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return ("constant", net[-1])
        if net not in net_of:
            net_of[net] = ("new", f"{PREFIX}{len(net_of)}")
        return net_of[net]

    for target in targets:
        target["net"] = patch_net(target["name"])

    # cells to place: mapped gates and new registers
    placed = {}
    nodes = {}
    for name in sorted(mapped.instances):
        master, pins = mapped.instances[name]
        nodes[name] = {"master": master, "pins": {pin: patch_net(net) for pin, net in pins.items()}}
    for name in new_registers:
        pins = {"RESET_B": ("routed", flops[name]["reset"]), "Q": ("register", name)}
        for target in targets:
            if target.get("register") == name:
                pins["D"] = target["net"]
        nodes[name] = {"master": flops[name]["master"], "pins": pins, "register": name}

    def net_points(net, exclude):
        kind, name = net
        result = []
        if kind == "routed":
            driver = routed.drivers.get(name)
            if driver and driver[0] == "port":
                if name in port_places:
                    result.append(port_places[name])
            elif driver:
                result.append(places[driver[0]])
            for user, pin in routed.loads.get(name, []):
                if user != "port" and (user, pin) not in blocked_pins and user in places:
                    result.append(places[user])
        for other, node in nodes.items():
            if other != exclude and other in placed and net in node["pins"].values():
                result.append(placed[other]["place"])
        for target in targets:
            if target["net"] == net and "point" in target:
                result.extend(places[user] for user, _ in target["point"]["pins"])
        return result

    def flop_ok(spare, node):
        pins = routed.instances[spare][1]
        root, gates, problem = clock_root(routed, pins["CLK"])
        return root == flops[node["register"]]["root"] and not gates and problem is None

    while len(placed) < len(nodes):
        best = None
        for name in sorted(nodes):
            if name in placed:
                continue
            node = nodes[name]
            found = []
            for net in sorted(set(node["pins"].values())):
                points_here = net_points(net, name) if net[0] != "constant" else []
                if points_here:
                    found.append(centre(points_here))
            if best is None or len(found) > len(best[1]):
                best = (name, found)
        name, found = best
        node = nodes[name]
        if not found:
            fail(f"cell {name} of the patch joins no placed logic")
        middle = centre(found)
        free = [spare for spare, info in spares.items()
                if info["free"] and info["master"] == node["master"] and spare not in
                {item["spare"] for item in placed.values()}
                and ("register" not in node or flop_ok(spare, node))]
        if not free:
            fail(f"no free spare {node['master']} is left for {name}")
        spare = min(free, key=lambda spare: (distance(spares[spare]["place"], middle), spares[spare]["group"], spare))
        reach = distance(spares[spare]["place"], middle)
        if reach > args.reach:
            fail(f"the nearest free {node['master']} for {name} is {spare}, {reach:.1f} um from the logic it joins "
                 f"at ({middle[0]:.1f}, {middle[1]:.1f}), beyond the limit of {args.reach:.0f} um")
        placed[name] = {"spare": spare, "place": spares[spare]["place"], "distance": reach,
                        "farthest": max(distance(spares[spare]["place"], place) for place in found)}

    # nets in the database
    register_net = {name: routed.instances[placed[name]["spare"]][1]["Q"] for name in new_registers}
    tie_group = min(spares[item["spare"]]["group"] for item in placed.values()) if placed else 0

    def database_net(net):
        kind, name = net
        if kind == "register":
            return register_net[name]
        if kind == "constant":
            return f"spare_{tie_group}_{'high' if name == '1' else 'low'}"
        return name

    def tcl_net(net):
        kind, name = net
        if kind == "register":
            return f"[eco_pin_net {placed[name]['spare']} Q]"
        if kind == "new":
            return f"[eco_net {name}]"
        if name in routed.ports:
            return f"[[$block findBTerm {eco.tcl_word(name)}] getNet]"
        return f"[eco_net {eco.tcl_word(eco.db_name(database_net(net)))}]"

    touched = set()

    def touch(net):
        touched.add(database_net(net))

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
        "    error \"eco: pin $pin of $inst has no net\"",
        "  }",
        "  return $net",
        "}",
        "",
        "# spares, their tie nets and the release field are dont_touch, so the mark is lifted for each move",
        "proc eco_move {inst pin net} {",
        "  set cell [eco_inst $inst]",
        "  set iterm [eco_pin $inst $pin]",
        "  set old [$iterm getNet]",
        "  set held {}",
        "  foreach object [list $cell $net $old] {",
        "    if {$object ne \"NULL\" && [$object isDoNotTouch]} {",
        "      lappend held $object",
        "      $object setDoNotTouch 0",
        "    }",
        "  }",
        "  if {$old ne \"NULL\"} {",
        "    $iterm disconnect",
        "  }",
        "  $iterm connect $net",
        "  foreach object $held {",
        "    $object setDoNotTouch 1",
        "  }",
        "}",
        "",
    ]

    lines.append("# release field")
    for bit, name, pin, source, target in release:
        lines.append(f"eco_move {eco.tcl_word(eco.db_name(name))} {pin} [eco_net {eco.tcl_word(eco.db_name(target))}]")
        touched.update((source, target))
    lines.append("")

    lines.append("# new nets")
    for net in sorted({net for net in net_of.values()}, key=lambda net: int(net[1][len(PREFIX):])):
        lines.append(f"odb::dbNet_create $block {net[1]}")
    lines.append("")

    lines.append("# spare gates")
    for name in sorted(mapped.instances):
        spare = placed[name]["spare"]
        node = nodes[name]
        cell = routed.cells[node["master"]]
        for pin in cell.inputs() + cell.outputs():
            if pin not in node["pins"]:
                fail(f"mapped cell {name} leaves pin {pin} open")
            lines.append(f"eco_move {spare} {pin} {tcl_net(node['pins'][pin])}")
            touch(node["pins"][pin])
        touched.add(f"spare_{spares[spare]['group']}_low")
    lines.append("")

    lines.append("# new registers")
    for name in new_registers:
        spare = placed[name]["spare"]
        node = nodes[name]
        if "D" not in node["pins"]:
            fail(f"new register {name} has no D in the patch")
        sibling = eco.tcl_word(eco.db_name(flops[name]["sibling"]))
        lines.append(f"eco_move {spare} D {tcl_net(node['pins']['D'])}")
        lines.append(f"eco_move {spare} RESET_B [eco_pin_net {sibling} RESET_B]")
        touch(node["pins"]["D"])
        touch(node["pins"]["RESET_B"])
        touched.update((f"spare_{spares[spare]['group']}_low", f"spare_{spares[spare]['group']}_high",
                        register_net[name]))
    lines.append("")

    lines.append("# loads moved to the new logic")
    for target in targets:
        if "point" not in target:
            continue
        point = target["point"]
        for user, pin in point["pins"]:
            lines.append(f"eco_move {eco.tcl_word(eco.db_name(user))} {pin} {tcl_net(target['net'])}")
        touched.add(point["net"])
        touch(target["net"])
    lines.append("")

    metal_nets = sorted(touched)
    lines.append("# nets whose pins changed")
    lines.append("set ::metal_nets [list \\")
    for net in metal_nets:
        name = eco.db_name(net) if net in routed.drivers or net in routed.loads else net
        lines.append(f"  {eco.tcl_word(name)} \\")
    lines.append("]")

    # the patched netlist against the new one, before anything is written
    patched = patch(routed, nodes, placed, targets, database_net)
    check_ends = set(ends)
    for point in points:
        check_ends |= set(point["ends"])
    for _, name, pin, _, _ in release:
        check_ends |= forward_ends(patched, [(name, pin)])
    check_ends |= {(placed[name]["spare"], "D") for name in new_registers}
    alias = {(placed[name]["spare"]): name for name in new_registers}
    proofs = check(patched, new, sorted(check_ends), alias)

    args.edits.parent.mkdir(parents=True, exist_ok=True)
    args.edits.write_text("\n".join(lines) + "\n")

    # report
    report = []
    report.append(f"old netlist     {args.old}")
    report.append(f"new netlist     {args.new}")
    report.append(f"routed netlist  {args.routed}")
    report.append(f"placement       {args.placement}")
    report.append("")
    report.append(f"release field moves: {len(release)}")
    for bit, name, pin, source, target in release:
        report.append(f"  {bit}: {name} {pin}  {source} -> {target}")
    report.append("")
    report.append(f"changed endpoints: {len(ends) + len(new_registers)} ({len(ends)} pins and "
                  f"{len(new_registers)} new registers)")
    for end in ends:
        report.append(f"  {end[0]} {end[1]}  {reasons[end]}")
    for name in new_registers:
        report.append(f"  {name}  new register")
    by_random = sum(1 for _, how in alike if "random" in how)
    report.append(f"endpoints of another structure and the same function: {len(alike)} "
                  f"({len(alike) - by_random} proven exhaustively, {by_random} by random patterns alone)")
    report.append("")
    report.append(f"rectification points: {len(points)}, from {len(candidates)} nets that fit and {len(tried)} plans mapped")
    for index, (plan, count, fill) in enumerate(tried):
        names = ", ".join(point["net"] for point in plan) or "none"
        mark = "  (taken)" if index == chosen else ""
        result = "no support" if count is None else f"{count} cells, free rows {fill}"
        report.append(f"  plan {index}: {names}: {result}{mark}")
    for target in targets:
        if "point" not in target:
            continue
        point = target["point"]
        report.append(f"  {point['net']}: {len(point['pins'])} load pins, {len(point['ends'])} endpoints, "
                      f"new function of {target['source'] or 'the care set'} ({target['proof']})")
        for user, pin in point["pins"]:
            report.append(f"    load {user} {pin}")
    report.append("")
    report.append("targets over routed nets")
    for target in targets:
        names = [key if isinstance(key, str) else f"{key[1]} Q (new)" for key in target["support"]]
        report.append(f"  {target['name']} ({target['source']}): {len(target['support'])} inputs, "
                      f"{len(target['rows'])} of {1 << len(target['support'])} rows seen, {target['proof']}")
        for key, net in zip(target["support"], names):
            report.append(f"    {inputs[key]} = {net}")
    if any("random" in target["proof"] and len(target["rows"]) < 1 << len(target["support"]) for target in targets):
        report.append("  Rows that random patterns never reached are free in the mapping, so only the equivalence")
        report.append("  check of the edited netlist proves these targets.")
    report.append("")
    count = {}
    for node in nodes.values():
        count[node["master"]] = count.get(node["master"], 0) + 1
    report.append(f"spare cells used: {len(nodes)} ({', '.join(f'{count[master]} {master}' for master in sorted(count))})")
    report.append(f"  {'cell':<34} {'type':<18} {'spare':<18} {'group':>5} {'um':>7} {'farthest':>9} {'nets':>5}")
    for name in sorted(nodes, key=lambda name: placed[name]["spare"]):
        node = nodes[name]
        spare = placed[name]["spare"]
        report.append(f"  {name:<34} {node['master']:<18} {spare:<18} {spares[spare]['group']:>5} "
                      f"{placed[name]['distance']:>7.1f} {placed[name]['farthest']:>9.1f} "
                      f"{len(set(node['pins'].values())):>5}")
        joins = ", ".join(f"{pin}={database_net(net)}" for pin, net in sorted(node["pins"].items()))
        report.append(f"    {joins}")
    for name in new_registers:
        spare = placed[name]["spare"]
        report.append(f"  {name} on {spare}, clock root {flops[name]['root']}, beside {flops[name]['sibling']}, "
                      f"reset {flops[name]['reset']}, scan net {register_net[name]} kept")
    free = sum(1 for spare in spares.values() if spare["free"])
    report.append(f"free spares before: {free} of {len(spares)}, after: {free - len(nodes)}")
    report.append(f"distance limit: {args.reach:.0f} um")
    report.append("")
    report.append(f"check of the patched netlist: {len(proofs)} endpoints equal to the new netlist")
    for end, how in proofs:
        report.append(f"  {end[0]} {end[1]}  {how}")
    report.append("")
    report.append(f"nets touched: {len(metal_nets)}")
    for net in metal_nets:
        report.append(f"  {net}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(report) + "\n")
    far = max((item["distance"] for item in placed.values()), default=0.0)
    print(f"release moves {len(release)}, changed endpoints {len(ends) + len(new_registers)}, "
          f"rectification points {len(points)}, spare cells {len(nodes)}, farthest {far:.1f} um, "
          f"nets touched {len(metal_nets)}")


# the routed netlist as the edits leave it

def patch(routed, nodes, placed, targets, database_net):
    patched = eco.Netlist.__new__(eco.Netlist)
    patched.path = Path(f"{routed.path} (patched)")
    patched.cells = routed.cells
    patched.ports = dict(routed.ports)
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in routed.instances.items()}
    for name, node in nodes.items():
        pins = patched.instances[placed[name]["spare"]][1]
        for pin, net in node["pins"].items():
            if pin != "Q":
                pins[pin] = database_net(net)
    for target in targets:
        if "point" in target:
            for user, pin in target["point"]["pins"]:
                patched.instances[user][1][pin] = database_net(target["net"])
    patched.index()
    return patched


def forward_ends(netlist, pins):
    found = set()
    queue = list(pins)
    seen = set()
    while queue:
        name, pin = queue.pop()
        if (name, pin) in seen:
            continue
        seen.add((name, pin))
        kind = netlist.kind(name)
        if kind in ("register", "macro"):
            found.add((name, pin))
            continue
        for net in outputs_of(netlist, name):
            queue.extend(netlist.loads.get(net, []))
    return {end for end in found if end[0] != "port"}


def check(patched, new, ends, alias):
    proofs = []
    for name, pin in ends:
        net = patched.instances[name][1].get(pin)
        other = alias.get(name, name)
        new_net = new.instances[other][1].get(pin)
        if net is None or new_net is None:
            fail(f"endpoint {name} {pin} is open in the patched or the new netlist")
        _, first_edges = eco.cone(patched, net)
        _, second_edges = eco.cone(new, new_net)
        renamed = {("output", alias[edge[1]], edge[2]) if edge[0] == "output" and edge[1] in alias else edge
                   for edge in first_edges}
        values, mask, how = eco.patterns(renamed | second_edges)

        def first_value(edge):
            if edge[0] == "output" and edge[1] in alias:
                edge = ("output", alias[edge[1]], edge[2])
            return values(edge)

        if eco.simulate(patched, net, first_value, mask, {}) != eco.simulate(new, new_net, values, mask, {}):
            fail(f"the patched netlist differs from the new one at {name} {pin} ({how})")
        proofs.append(((name, pin), how))
    return proofs


if __name__ == "__main__":
    main()
