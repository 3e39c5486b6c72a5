#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

GROUPS = ["clock network", "registers", "combinational", "SRAMs"]


class Unclassified(Exception):
    pass


# liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    return TOKEN.findall(text)


def parse_group_body(tokens, position):
    attributes = {}
    groups = []
    while position < len(tokens):
        token = tokens[position]
        if token in ("\n", ";"):
            position += 1
            continue
        if token == "}":
            return attributes, groups, position + 1
        name = token
        position += 1
        while tokens[position] == "\n":
            position += 1
        if tokens[position] == ":":
            position += 1
            value = []
            while tokens[position] not in (";", "\n", "}"):
                value.append(tokens[position])
                position += 1
            attributes[name] = " ".join(value).strip('"')
        elif tokens[position] == "(":
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] not in (",", "\n"):
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            while position < len(tokens) and tokens[position] == "\n":
                position += 1
            if position < len(tokens) and tokens[position] == "{":
                body_attributes, body_groups, position = parse_group_body(tokens, position + 1)
                groups.append((name, arguments, body_attributes, body_groups))
        else:
            raise Unclassified(f"unexpected Liberty token {tokens[position]!r} after {name!r}")
    return attributes, groups, position


class LibertyCell:
    def __init__(self, name, attributes, groups):
        self.name = name
        self.attributes = attributes
        self.kinds = {group[0] for group in groups}
        self.pins = {}
        self.buses = {}
        self.clock_pins = set()
        self.scan_inputs = set()
        for kind, arguments, pin_attributes, pin_groups in groups:
            if kind == "pin":
                self.add_pin(arguments[0], pin_attributes, None)
            elif kind == "test_cell":
                for inner_kind, inner_arguments, inner_attributes, _ in pin_groups:
                    if inner_kind == "pin" and inner_attributes.get("signal_type") == "test_scan_in":
                        self.scan_inputs.add(inner_arguments[0])
            elif kind == "bus":
                direction = pin_attributes.get("direction")
                self.buses[arguments[0]] = direction
                for inner_kind, inner_arguments, inner_attributes, _ in pin_groups:
                    if inner_kind == "pin":
                        self.add_pin(inner_arguments[0], inner_attributes, direction)

    def add_pin(self, name, attributes, bus_direction):
        direction = attributes.get("direction", bus_direction)
        self.pins[name] = (direction, attributes.get("function"))
        if attributes.get("clock") == "true":
            self.clock_pins.add(name)

    def direction(self, pin):
        if pin in self.pins and self.pins[pin][0]:
            return self.pins[pin][0]
        base = pin.split("[")[0]
        if base in self.buses and self.buses[base]:
            return self.buses[base]
        raise Unclassified(f"pin {pin} of {self.name} has no direction in Liberty")

    def is_clock_pin(self, pin):
        return pin in self.clock_pins or pin.split("[")[0] in self.clock_pins

    def kind(self):
        if self.attributes.get("is_decap_cell") == "true":
            return "decap"
        if self.attributes.get("is_filler_cell") == "true":
            return "fill"
        if self.attributes.get("is_tap_cell") == "true":
            return "tap"
        if "memory" in self.kinds:
            return "sram"
        if "clock_gating_integrated_cell" in self.attributes:
            return "clock gate"
        if self.kinds & {"ff", "ff_bank", "latch", "latch_bank"}:
            return "register"
        inputs = [pin for pin, (direction, _) in self.pins.items() if direction == "input"]
        outputs = [(pin, function) for pin, (direction, function) in self.pins.items() if direction == "output"]
        if len(inputs) == 1 and len(outputs) == 1 and outputs[0][1]:
            function = outputs[0][1].replace(" ", "").strip("()")
            if function == inputs[0]:
                return "buffer"
            if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                return "inverter"
        if outputs and all(function for _, function in outputs):
            return "logic"
        # an antenna diode, which has one input and nothing else
        if inputs and not outputs:
            return "diode"
        raise Unclassified(f"cell {self.name} is neither decap, fill, tap, diode, SRAM, clock gate, register nor logic")


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            _, groups, _ = parse_group_body(liberty_tokens(path), 0)
        except IndexError:
            raise Unclassified(f"{path} ends inside a group")
        for library in groups:
            for kind, arguments, attributes, cell_groups in library[3]:
                if kind == "cell":
                    cells[arguments[0]] = LibertyCell(arguments[0], attributes, cell_groups)
    if not cells:
        raise Unclassified(f"no cell in {', '.join(paths)}")
    return cells


# netlist

def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if re.search(r"^\s*assign\b", text, flags=re.M):
        raise Unclassified(f"{path} has assign statements, which this reading does not follow")
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        raise Unclassified(f"{path} holds {len(modules)} modules, not one flat module")
    ports = {}
    for direction, bus, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = strip_escape(name.strip())
            if bus:
                high, low = map(int, bus.strip("[]").split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", flags=re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", flags=re.S)
    for cell, name, body in statement.findall(text):
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin, net in connection.findall(body):
            if net.startswith("{"):
                bits = [strip_escape(bit.strip()) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = strip_escape(net)
        instances[strip_escape(name)] = (cell, pins)
    if not instances:
        raise Unclassified(f"no instance in {path}")
    return ports, instances


# power of each instance

def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unclassified(f"{path} does not start with the columns of an instance power table")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Unclassified(f"{path}:{number}: {len(fields)} columns")
            internal, switching, leakage, total = map(float, fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise Unclassified(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
            power[fields[0]] = (fields[1], internal, switching, leakage)
    if not power:
        raise Unclassified(f"no instance in {path}")
    return power


# clock tracing

def build_drivers(ports, instances, cells):
    drivers = {}
    loads = defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name, None)
    for name, (cell, pins) in instances.items():
        library_cell = cells[cell]
        for pin, net in pins.items():
            if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", net):
                continue
            direction = library_cell.direction(pin)
            if direction == "output":
                if net in drivers:
                    raise Unclassified(f"net {net} has two drivers")
                drivers[net] = ("instance", name, pin)
            elif direction == "input":
                loads[net].append((name, pin))
    return drivers, loads


def trace_clock(net, drivers, instances, kinds):
    path = []
    seen = set()
    while True:
        if net in seen:
            raise Unclassified(f"loop of buffers at net {net}")
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return ("undriven", net), path
        if driver[0] == "port":
            return ("port", driver[1]), path
        instance = driver[1]
        kind = kinds[instance]
        if kind == "clock gate":
            return ("clock gate", instance), path
        if kind not in ("buffer", "inverter"):
            return (kind, instance), path
        path.append(instance)
        cell, pins = instances[instance]
        inputs = [pin_net for pin, pin_net in pins.items() if pin != driver[2]]
        if len(inputs) != 1:
            raise Unclassified(f"{kind} {instance} has {len(inputs)} connected inputs")
        net = inputs[0]


def main():
    parser = argparse.ArgumentParser(description="Power of the sign-off workload by group, from the final netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off power check")
    parser.add_argument("--design", required=True, help="design JSON, for the clock ports")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--out", help="table of the groups (TSV)")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        ports, instances = read_netlist(arguments.netlist)
        power = read_power(arguments.power)
        clock_ports = [clock["port"] for clock in json.load(open(arguments.design))["clocks"]]
        if not clock_ports:
            raise Unclassified(f"{arguments.design} names no clock")
        for port in clock_ports:
            if ports.get(port) != "input":
                raise Unclassified(f"clock {port} is no input of the netlist")

        # the same instances and masters in both
        missing = sorted(set(instances) - set(power))
        extra = sorted(set(power) - set(instances))
        if missing or extra:
            raise Unclassified(f"{len(missing)} instances lack power ({missing[:3]}), "
                               f"{len(extra)} have power but are not in the netlist ({extra[:3]})")
        for name, (cell, _) in instances.items():
            if power[name][0] != cell:
                raise Unclassified(f"{name} is {cell} in the netlist and {power[name][0]} in the power table")
            if cell not in cells:
                raise Unclassified(f"{name}: no Liberty for {cell}")

        cell_kinds = {cell: cells[cell].kind() for cell in {cell for cell, _ in instances.values()}}
        kinds = {name: cell_kinds[cell] for name, (cell, _) in instances.items()}
        drivers, loads = build_drivers(ports, instances, cells)

        # every clock pin traced back through buffers and inverters
        # A path joins the clock network only where it starts at a clock port or a clock gate, so
        # buffers on the tied-off BIST clocks of the SRAMs stay with the logic.
        clock_tree = set()
        register_roots = Counter()
        register_of = {}
        for name, (cell, pins) in instances.items():
            library_cell = cells[cell]
            for pin, net in pins.items():
                if not library_cell.is_clock_pin(pin):
                    continue
                root, path = trace_clock(net, drivers, instances, kinds)
                clocked = root[0] == "clock gate" or (root[0] == "port" and root[1] in clock_ports)
                if clocked:
                    clock_tree.update(path)
                if kinds[name] == "register":
                    if not clocked:
                        raise Unclassified(f"clock pin {name}/{pin} traces back to {root[0]} {root[1]}")
                    if root[0] == "clock gate":
                        gate_root, _ = trace_clock(instances[root[1]][1]["CLK"], drivers, instances, kinds)
                        register_roots[("gated", gate_root[1])] += 1
                        register_of[name] = "gated"
                    else:
                        register_roots[("port", root[1])] += 1
                        register_of[name] = "port"

        # A register is in use where an output reaches a block port or a pin other than a scan input,
        # through buffers and inverters, which also carry the hold buffers of the scan links. The
        # spare flip-flops only pass the chain on, so they are left out.
        def output_nets(name):
            cell, pins = instances[name]
            return [net for pin, net in pins.items() if cells[cell].direction(pin) == "output"]

        def in_use(name):
            pending = output_nets(name)
            seen = set()
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                if ports.get(net) == "output":
                    return True
                for load, load_pin in loads[net]:
                    if kinds[load] in ("buffer", "inverter"):
                        pending += output_nets(load)
                    elif load_pin not in cells[instances[load][0]].scan_inputs:
                        return True
            return False

        if not any(cells[instances[name][0]].scan_inputs for name in register_of):
            raise Unclassified("no register of the netlist has a scan input in Liberty, so spares can't be told apart")
        registers_by_root = defaultdict(list)
        for name, root in register_of.items():
            registers_by_root[(root, in_use(name))].append(name)

        # clock buffers that also drive pins other than clock pins
        shared = []
        for name in clock_tree:
            cell, pins = instances[name]
            output = next(net for pin, net in pins.items() if cells[cell].direction(pin) == "output")
            for load, pin in loads[output]:
                if load in clock_tree or cells[instances[load][0]].is_clock_pin(pin):
                    continue
                shared.append(f"{name} -> {load}/{pin}")

        # groups
        dynamic = defaultdict(float)
        leakage = defaultdict(float)
        counts = Counter()
        for name, (cell, _) in instances.items():
            kind = kinds[name]
            if kind in ("clock gate",) or name in clock_tree:
                group = "clock network"
            elif kind == "register":
                group = "registers"
            elif kind == "sram":
                group = "SRAMs"
            elif kind in ("buffer", "inverter", "logic"):
                group = "combinational"
            elif kind in ("decap", "fill", "tap", "diode"):
                group = kind
            else:
                raise Unclassified(f"{name} ({cell}) fits no group")
            _, internal, switching, leak = power[name]
            # an antenna diode's pin tables give it a few pW of internal power on a switching net
            if group in ("decap", "fill", "tap", "diode") and abs(internal + switching) > 1e-9:
                raise Unclassified(f"{name} ({cell}) draws dynamic power")
            dynamic[group] += internal + switching
            leakage[group] += leak
            counts[group] += 1
    except (OSError, ValueError, KeyError, Unclassified) as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1

    total = sum(item[1] + item[2] + item[3] for item in power.values())
    rows = [(group, dynamic[group], counts[group]) for group in GROUPS]
    physical = sum(leakage[group] for group in ("decap", "fill", "tap", "diode"))
    rows.append(("leakage, logic and SRAMs", sum(leakage.values()) - physical, None))
    rows.append(("leakage, decap cells", leakage["decap"] + dynamic["decap"], counts["decap"]))
    if leakage["fill"] or leakage["tap"] or leakage["diode"]:
        rows.append(("leakage, fill, tap and diode cells",
                     sum(leakage[group] + dynamic[group] for group in ("fill", "tap", "diode")),
                     counts["fill"] + counts["tap"] + counts["diode"]))
    check = sum(row[1] for row in rows)
    if abs(check - total) > 1e-9 * total:
        print(f"power_groups: the groups give {check * 1e3:.6f} mW, the instances {total * 1e3:.6f} mW", file=sys.stderr)
        return 1

    lines = ["group\tpower_mw\tshare_pct\tinstances"]
    for group, watts, count in rows:
        lines.append(f"{group}\t{watts * 1e3:.6f}\t{100 * watts / total:.4f}\t{'' if count is None else count}")
    lines.append(f"total\t{total * 1e3:.6f}\t100.0000\t{len(instances)}")
    lines.append("")
    lines.append("leakage by group (mW)")
    for group in GROUPS + ["decap", "fill", "tap", "diode"]:
        lines.append(f"{group}\t{leakage[group] * 1e3:.4f}")
    lines.append("")
    registers = sum(register_roots.values())
    gated = sum(count for (kind, _), count in register_roots.items() if kind == "gated")
    lines.append(f"register clock pins\t{registers}")
    lines.append(f"behind a clock gate\t{gated}\t{100 * gated / registers:.1f} %")
    for (kind, port), count in sorted(register_roots.items()):
        lines.append(f"  {port}, {'through a clock gate' if kind == 'gated' else 'from the port'}\t{count}")
    lines.append("registers by clock, in use or spare: count, dynamic power (mW), each (uW)")
    for root, text in (("gated", "behind a clock gate"), ("port", "straight from the tree")):
        for used in (True, False):
            names = registers_by_root[(root, used)]
            watts = sum(power[name][1] + power[name][2] for name in names)
            each = f"{1e6 * watts / len(names):.2f}" if names else "-"
            lines.append(f"  {'in use' if used else 'spare'}, {text}\t{len(names)}\t{watts * 1e3:.3f}\t{each}")
    lines.append(f"clock buffers and inverters\t{len(clock_tree)}\tclock gates\t{counts['clock network'] - len(clock_tree)}")
    masters = Counter(instances[name][0] for name in clock_tree)
    lines.append("  " + ", ".join(f"{cell} {count}" for cell, count in sorted(masters.items())))
    lines.append(f"clock buffers that also drive other pins\t{len(shared)}")
    lines.extend(f"  {item}" for item in sorted(shared)[:20])
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if arguments.out:
        with open(arguments.out, "w") as table:
            table.write(report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
