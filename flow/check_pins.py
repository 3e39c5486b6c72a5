#!/usr/bin/env python3
import argparse
import re
import sys


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA ([^;]+);", text)
    pins_section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not (units and die and pins_section):
        sys.exit(f"{path}: no UNITS, DIEAREA or PINS section")
    pins = {}
    for entry in pins_section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        name = re.match(r"- (\S+)", entry)
        if not name:
            sys.exit(f"{path}: unread pin entry: {entry[:80]}")
        shapes = []
        for port in re.split(r"\+ PORT", entry):
            layers = re.findall(r"\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if layers and not place:
                sys.exit(f"{path}: pin {name.group(1)} has a shape without a place")
            for layer, *box in layers:
                x, y = int(place.group(1)), int(place.group(2))
                box = [int(value) for value in box]
                if place.group(3) != "N":
                    sys.exit(f"{path}: pin {name.group(1)} has orientation {place.group(3)}, which is not read")
                shapes.append((layer, box[0] + x, box[1] + y, box[2] + x, box[3] + y))
        if not shapes:
            sys.exit(f"{path}: pin {name.group(1)} has no shape")
        pins[name.group(1)] = sorted(shapes)
    if len(pins) != int(pins_section.group(1)):
        sys.exit(f"{path}: {len(pins)} pins read, {pins_section.group(1)} declared")
    return int(units.group(1)), " ".join(die.group(1).split()), pins


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("other")
parser.add_argument("--move", metavar="PIN", help="move this pin of the second layout by one track first")
args = parser.parse_args()

units, die, pins = read_def(args.reference)
other_units, other_die, other_pins = read_def(args.other)
if args.move:
    if args.move not in other_pins:
        sys.exit(f"no pin {args.move} to move")
    other_pins[args.move] = [(layer, x0 + 480, y0, x1 + 480, y1) for layer, x0, y0, x1, y1 in other_pins[args.move]]

faults = []
if units != other_units:
    faults.append(f"units {units} and {other_units}")
if die != other_die:
    faults.append(f"outline ( {die} ) and ( {other_die} )")
for name in sorted(set(pins) | set(other_pins)):
    if name not in other_pins:
        faults.append(f"pin {name} missing from {args.other}")
    elif name not in pins:
        faults.append(f"pin {name} missing from {args.reference}")
    elif pins[name] != other_pins[name]:
        faults.append(f"pin {name}: {pins[name]} and {other_pins[name]}")

print(f"outline ( {die} ), {len(pins)} and {len(other_pins)} pins, "
      f"{sum(len(shapes) for shapes in pins.values())} shapes in the first layout")
for fault in faults:
    print(f"FAIL {fault}")
if faults:
    print(f"pins differ: {len(faults)} faults")
    sys.exit(1)
print("outline and pins identical")
