"""Compare the cells and wiring of two DEFs of one block, before and after a metal-only change."""

import argparse
import re
import sys


def sections(path):
    found = {}
    name = None
    lines = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if name is None:
                if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                    name = words[0]
                    lines = []
            elif words[:2] == ["END", name]:
                found[name] = lines
                name = None
            else:
                lines.append(line)
    return found


def entries(lines):
    """Statements of a section by name, each as its list of words."""
    result = {}
    words = []
    for line in lines:
        words.extend(line.split())
        if words and words[-1] == ";":
            if words[0] != "-":
                raise ValueError(f"unexpected statement {' '.join(words[:4])}")
            result[words[1]] = words[2:-1]
            words = []
    return result


def wiring(words):
    """Pins and the multiset of wire pieces of a net, so that the order of the pieces does not count."""
    text = " ".join(words)
    head, _, routes = text.partition(" + ROUTED ")
    if not routes:
        head, _, routes = text.partition(" + FIXED ")
    pins = sorted(re.findall(r"\( (\S+ \S+) \)", head.split(" + ")[0]))
    pieces = []
    for piece in re.split(r" NEW ", routes.split(" + ")[0]) if routes else []:
        pieces.append(piece.strip())
    return pins, sorted(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--nets", help="file of the nets that may change, one a line")
    parser.add_argument("--report", help="file for the list of changed nets")
    args = parser.parse_args()

    start = sections(args.start)
    final = sections(args.final)
    allowed = set()
    if args.nets:
        with open(args.nets) as stream:
            allowed = {line.strip() for line in stream if line.strip()}
    failures = []

    # cells, fill included, and the supply wiring
    for name in ("COMPONENTS", "SPECIALNETS", "PINS"):
        before = entries(start.get(name, []))
        after = entries(final.get(name, []))
        changed = sorted(key for key in before.keys() | after.keys() if before.get(key) != after.get(key))
        print(f"{name.lower():<16} {len(before)} before, {len(after)} after, {len(changed)} differ")
        if changed:
            failures.append(f"{len(changed)} {name.lower()} differ, first {changed[0]}")

    # signal wiring
    before = entries(start["NETS"])
    after = entries(final["NETS"])
    rerouted = []
    rewired = []
    for key in sorted(before.keys() | after.keys()):
        if before.get(key) == after.get(key):
            continue
        old = wiring(before[key]) if key in before else ([], [])
        new = wiring(after[key]) if key in after else ([], [])
        if old[1] != new[1]:
            rerouted.append(key)
        elif old[0] != new[0]:
            rewired.append(key)
        elif key not in allowed:
            failures.append(f"net {key} differs in its properties")
    outside = [key for key in rerouted + rewired if key not in allowed]
    print(f"{'nets':<16} {len(before)} before, {len(after)} after")
    print(f"{'nets rerouted':<16} {len(rerouted)}")
    print(f"{'pins only':<16} {len(rewired)}")
    if args.nets:
        print(f"{'outside the list':<16} {len(outside)}")
        if outside:
            failures.append(f"{len(outside)} nets changed outside the list, first {outside[0]}")
    if args.report:
        with open(args.report, "w") as stream:
            for key in rerouted:
                stream.write(f"rerouted {key}{'' if key in allowed or not args.nets else '  (held)'}\n")
            for key in rewired:
                stream.write(f"pins     {key}\n")
    for failure in failures:
        print(f"error: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
