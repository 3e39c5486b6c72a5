# python3 tools/gate_test_enable.py IN.v OUT.v
# gatesyn ties the test enable (SCE) of the clock gates that it infers low, so in shift mode their
# registers would get no clock. The pins are moved to scan_en, as wce_clock_gate connects the
# instantiated gates, and tie cells and buffers left without loads are removed.
import re
import sys

INSTANCE = re.compile(r"^  (sg13g2_\w+|RM_\w+) (\\\S+ |\S+) \((.*?)\n  \);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=,\n|\n|$)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
OUTPUT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


def main(source, target):
    text = open(source).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        cells[name] = (cell, {pin: connection.strip() for pin, connection in PIN.findall(body)})

    # constant nets, by the tie cell or buffer that drives them
    drivers = {}
    for name, (cell, pins) in cells.items():
        if cell.startswith("sg13g2_buf_"):
            drivers[pins["X"]] = name
        elif cell == "sg13g2_tielo":
            drivers[pins["L_LO"]] = name

    def tied_low(net):
        while net in drivers:
            cell, pins = cells[drivers[net]]
            if cell == "sg13g2_tielo":
                return True
            net = pins["A"]
        return False

    constant = {net: name for net, name in drivers.items() if tied_low(net)}
    moved = {name for name, (cell, pins) in cells.items() if cell == "sg13g2_slgcp_1" and pins["SCE"] in constant}

    # output ports count as loads
    ports = set()
    for high, low, name in OUTPUT.findall(text):
        if high:
            ports.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        else:
            ports.add(name)

    removed = set()
    while True:
        loads = set(ports)
        for name, (cell, pins) in cells.items():
            if name in removed:
                continue
            for pin, connection in pins.items():
                if name in constant.values() and pin in ("X", "L_LO"):
                    continue
                if name in moved and pin == "SCE":
                    continue
                loads.update(net.strip() for net in NET.findall(connection))
        dead = {name for net, name in constant.items() if name not in removed and net not in loads}
        if not dead:
            break
        removed |= dead

    def rewrite(match):
        name = match.group(2)
        if name in removed:
            return ""
        if name in moved:
            return re.sub(r"\.SCE\(.*?\)(?=,\n|\n|$)", ".SCE(scan_en)", match.group(0))
        return match.group(0)

    open(target, "w").write(INSTANCE.sub(rewrite, text))
    print(f"{len(moved)} inferred clock gates take their test enable from scan_en; "
          f"{len(removed)} tie cells and buffers without loads removed")


if __name__ == "__main__":
    main(*sys.argv[1:])
