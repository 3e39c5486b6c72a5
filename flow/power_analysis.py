#!/usr/bin/env python3
"""Workload power of a signed-off layout by unit, by group and by register group.

Reads sign-off's power/instances.tsv and activity/activity.tcl with the final netlist, and writes
the tables that the power recovery is planned from.
"""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off output folder of one design")
parser.add_argument("--netlist", required=True)
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# activity: toggles per second and static probability of each pin
activity = {}
pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
for line in open(f"{args.signoff}/activity/activity.tcl"):
    match = pattern.match(line)
    if not match:
        # the trailing loop that applies the table
        if line.startswith(("foreach", "    ", "}")):
            continue
        sys.exit(f"unparsed activity line: {line.strip()}")
    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
if args.clock not in activity:
    sys.exit(f"no activity for {args.clock}")
edges = activity[args.clock][0] / 2.0

power = {}
for line in open(f"{args.signoff}/power/instances.tsv"):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "instance":
        continue
    if len(fields) != 6:
        sys.exit(f"unparsed power line: {line.strip()}")
    power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
if not power:
    sys.exit("no instances in the power table")

# netlist connectivity
cells = {}
pins = collections.defaultdict(dict)
drivers = {}
loads = collections.defaultdict(list)
text = open(args.netlist).read()
instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(([^()]*)\)")
for match in instance_pattern.finditer(text):
    master, name = match.group(1), match.group(2).lstrip("\\")
    cells[name] = master
    for pin, net in connection.findall(match.group(3)):
        net = net.strip().lstrip("\\").strip()
        if not net:
            continue
        pins[name][pin] = net
        if pin in ("X", "Y", "Q", "GCLK", "Q_N"):
            drivers[net] = name
        else:
            loads[net].append((name, pin))
missing = [name for name in power if name not in cells and not name.startswith(("FILLER", "DECAP", "TAP"))]
if missing:
    sys.exit(f"{len(missing)} instances of the power table not in the netlist, e.g. {missing[0]}")

# clock tree by level from the port, gates and buffers counted as levels
level = {}
gate_of = {}
frontier = [(args.clock, 0, None)]
while frontier:
    net, depth, gate = frontier.pop()
    for name, pin in loads.get(net, []):
        master = cells[name]
        if "buf" in master or "inv" in master:
            if name in level:
                continue
            level[name] = depth + 1
            gate_of[name] = gate
            frontier.append((pins[name].get("X", pins[name].get("Y")), depth + 1, gate))
        elif "lgcp" in master:
            if name in level:
                continue
            level[name] = depth + 1
            gate_of[name] = name
            frontier.append((pins[name]["GCLK"], depth + 1, name))
flops = {name for name, master in cells.items() if "dfrbp" in master or "dfrbpq" in master}


def unit(name):
    return name.split(".")[0] if "." in name else "(top)"


def register_group(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$_.*", "", name))


def clock_share(name):
    return activity.get(f"{name}.CLK", (0.0, 0.0))[0] / 2.0 / edges


# clocked and idle flop: a spare flop on the free tree, tied input
idle = [power[name][4] for name in flops if name.startswith("spare_") and clock_share(name) > 0.99
        and activity.get(f"{name}.D", (1, 1))[0] == 0]
if not idle:
    sys.exit("no idle clocked spare flip-flop to scale the clock pin's share")
idle_clocked = sorted(idle)[len(idle) // 2]

groups = collections.OrderedDict((key, [0, 0.0]) for key in (
    "clock buffers above gates", "clock buffers below gates", "clock gates", "register clock pins",
    "register data", "hold buffers", "repair buffers", "logic", "SRAMs", "leakage"))
units = collections.defaultdict(lambda: [0, 0.0])
by_level = collections.defaultdict(lambda: [0, 0.0])
registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
for name, (master, internal, switching, leakage, total) in power.items():
    dynamic = total - leakage
    groups["leakage"][1] += leakage
    if name.startswith(("FILLER", "DECAP", "TAP")):
        continue
    if master.startswith("RM_"):
        key = "SRAMs"
    elif name in flops:
        share = clock_share(name)
        clock_part = min(dynamic, share * idle_clocked)
        groups["register clock pins"][0] += 1
        groups["register clock pins"][1] += clock_part
        groups["register data"][1] += dynamic - clock_part
        entry = registers[register_group(name)]
        entry[0] += 1
        entry[1] += total
        entry[2] += share
        entry[3] += activity.get(f"{name}.Q", (0.0, 0.0))[0] / edges
        entry[4] += 1.0 if share > 0.99 else 0.0
        units[unit(name)][0] += 1
        units[unit(name)][1] += total
        continue
    elif name in level:
        if "lgcp" in master:
            key = "clock gates"
        else:
            key = "clock buffers below gates" if gate_of[name] else "clock buffers above gates"
        by_level[(level[name], "gated" if gate_of[name] else "free")][0] += 1
        by_level[(level[name], "gated" if gate_of[name] else "free")][1] += total
    elif name.startswith("hold") or master.startswith("sg13g2_dlygate"):
        key = "hold buffers"
    elif re.match(r"(rebuffer|split|wire|max_cap|input|output|fanout|load_slew)\d+", name):
        key = "repair buffers"
    else:
        key = "logic"
    groups[key][0] += 1
    groups[key][1] += dynamic
    units[unit(name)][0] += 1
    units[unit(name)][1] += total
total_mw = sum(entry[4] for entry in power.values()) * 1e3


def probability(pin):
    if pin not in activity:
        sys.exit(f"no activity for {pin}")
    return activity[pin][1]


with open(args.out, "w") as out:
    out.write(f"workload power {total_mw:.3f} mW, {args.clock} {edges / 1e6:.2f} MHz\n")
    out.write(f"idle clocked flip-flop (median spare) {idle_clocked * 1e6:.2f} uW\n\n")
    out.write("group\tcells\tmW\tshare\n")
    for key, (count, watts) in groups.items():
        out.write(f"{key}\t{count}\t{watts * 1e3:.3f}\t{watts * 1e3 / total_mw:.3f}\n")
    out.write("\nclock tree level\tbranch\tcells\tmW\n")
    for (depth, branch), (count, watts) in sorted(by_level.items()):
        out.write(f"{depth}\t{branch}\t{count}\t{watts * 1e3:.3f}\n")
    out.write("\nunit\tcells\tmW\n")
    for key, (count, watts) in sorted(units.items(), key=lambda item: -item[1][1]):
        out.write(f"{key}\t{count}\t{watts * 1e3:.3f}\n")
    out.write("\nregister group\tflops\tmW\tclocked share\tQ toggles per cycle\tfree clock\n")
    for key, (count, watts, share, toggles, free) in sorted(registers.items(), key=lambda item: -item[1][1]):
        out.write(f"{key}\t{count}\t{watts * 1e3:.3f}\t{share / count:.3f}\t{toggles / count:.3f}\t"
                  f"{'yes' if free == count else ('part' if free else 'no')}\n")
print(f"power analysis: {total_mw:.3f} mW, {len(flops)} flip-flops, {len(level)} clock tree cells -> {args.out}")
