#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

# one group: every spare type beside its own tie cells
GROUP = [
    ("nand", "sg13g2_nand2_1", 2),
    ("nor", "sg13g2_nor2_1", 2),
    ("xor", "sg13g2_xor2_1", 1),
    ("inv", "sg13g2_inv_1", 2),
    ("andor", "sg13g2_a21o_1", 1),
    ("orand", "sg13g2_o21ai_1", 1),
    ("mux", "sg13g2_mux2_1", 1),
    ("buf", "sg13g2_buf_2", 1),
    ("flop", "sg13g2_sdfrbpq_1", 1),
]
TIES = [("high", "sg13g2_tiehi"), ("low", "sg13g2_tielo")]
DENSE_UNITS = ("u_ctrl", "u_load", "u_regs")
HALO = 20.0


def fail(message):
    print(f"spare plan: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    scale = None
    cells = []
    macros = []
    core = None
    rows = []
    for line in open(path):
        if scale is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                scale = float(match.group(1))
            continue
        match = re.match(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", line)
        if match:
            x, y, count, step = (int(value) for value in match.groups())
            rows.append((x / scale, y / scale, (x + count * step) / scale))
            continue
        match = re.match(r"\s+- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", line)
        if match:
            name, master = match.group(1), match.group(2)
            x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
            if master.startswith("RM_IHPSG13"):
                macros.append((name, master, x, y, match.group(5)))
            elif not re.match(r"sg13g2_(fill|decap)_", master):
                cells.append((name, x, y))
    if scale is None or not rows or not cells:
        fail(f"{path} has no units, rows or cells")
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[1] for row in rows))
    return cells, macros, core


def macro_sizes(lef_dir, masters):
    sizes = {}
    for master in masters:
        path = Path(lef_dir) / f"{master}.lef"
        if not path.is_file():
            fail(f"missing LEF {path}")
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", path.read_text())
        if not match:
            fail(f"no SIZE in {path}")
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def unit_of(name):
    name = name.replace("\\", "")
    if name.startswith("eco_u_"):
        return "u_" + name[len("eco_u_"):].split("_")[0]
    return name.split(".")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", type=Path, help="routed DEF of the start layout")
    parser.add_argument("netlist", type=Path, help="synthesized netlist, for the cell count")
    parser.add_argument("--reach", type=float, default=150.0, help="um from any cell to a whole group")
    parser.add_argument("--plan", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.layout, args.netlist):
        if not path.is_file():
            fail(f"missing {path}")
    cells, macros, core = read_def(args.layout)
    lef_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    sizes = macro_sizes(lef_dir, {macro[1] for macro in macros})
    blocked = []
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        blocked.append((name, orient, x - HALO, y - HALO, x + width + HALO, y + height + HALO))
    synthesized = sum(1 for line in open(args.netlist) if re.match(r"\s*sg13g2_\w+\s+\S+\s*\($", line))
    if synthesized == 0:
        fail(f"no cells in {args.netlist}")

    def inside(x, y):
        return any(box[2] <= x <= box[4] and box[3] <= y <= box[5] for box in blocked)

    def nearest_cell(x, y, limit):
        best = None
        for _, cx, cy in cells:
            if abs(cx - x) <= limit and abs(cy - y) <= limit:
                gap = math.hypot(cx - x, cy - y)
                if best is None or gap < best[0]:
                    best = (gap, cx, cy)
        return best

    groups = []

    # base grid
    # A square grid of pitch reach * sqrt(2) leaves no point farther than the reach from a node.
    # Nodes on an SRAM move to the nearest cell in their square, and nodes that no cell needs are
    # dropped.
    pitch = math.floor(args.reach * math.sqrt(2) / 10) * 10
    columns = math.ceil((core[2] - core[0]) / pitch)
    rows = math.ceil((core[3] - core[1]) / pitch)
    for row in range(rows):
        for column in range(columns):
            x = core[0] + pitch * (column + 0.5)
            y = core[1] + pitch * (row + 0.5)
            near = nearest_cell(x, y, pitch / 2)
            if near is None:
                continue
            if inside(x, y) or near[0] > args.reach:
                x, y = near[1], near[2]
            groups.append((x, y, "grid"))

    # denser in the control, load and register units
    # each unit gets a second grid, offset by half a pitch, where it has cells
    for unit in DENSE_UNITS:
        members = [(x, y) for name, x, y in cells if unit_of(name) == unit]
        if not members:
            fail(f"no cells of {unit}")
        for row in range(rows + 1):
            for column in range(columns + 1):
                x = core[0] + pitch * column
                y = core[1] + pitch * row
                local = [point for point in members if math.hypot(point[0] - x, point[1] - y) <= pitch / 2]
                if len(local) < 40:
                    continue
                x = sum(point[0] for point in local) / len(local)
                y = sum(point[1] for point in local) / len(local)
                groups.append((x, y, unit))

    # beside each SRAM's pins, which face the logic
    for name, orient, x0, y0, x1, y1 in blocked:
        y = y1 + 10 if orient in ("FS", "MX") else y0 - 10
        near = nearest_cell((x0 + x1) / 2, y, 60)
        if near is None:
            fail(f"no cells beside the pins of {name}")
        groups.append((near[1], near[2], "sram"))

    # reach, and groups for any cell left outside it
    def distances():
        result = []
        for name, x, y in cells:
            result.append((min(math.hypot(x - gx, y - gy) for gx, gy, _ in groups), name, x, y))
        return result

    while True:
        far = [entry for entry in distances() if entry[0] > args.reach]
        if not far:
            break
        best = max(far, key=lambda entry: (sum(1 for other in far if math.hypot(other[2] - entry[2], other[3] - entry[3]) <= args.reach), -entry[2], -entry[3]))
        groups.append((best[2], best[3], "reach"))

    reach = distances()
    worst = max(reach)

    # spares near the load and control units
    near_units = [g for g in groups if any(math.hypot(g[0] - x, g[1] - y) <= args.reach
                                           for name, x, y in cells if unit_of(name) in ("u_load", "u_ctrl"))]
    per_group = {kind: count for kind, _, count in GROUP}
    gates = sum(count for kind, _, count in GROUP if kind != "flop")

    lines = [f"spare_group {index} {x:.2f} {y:.2f} {reason}" for index, (x, y, reason) in enumerate(groups)]
    args.plan.parent.mkdir(parents=True, exist_ok=True)
    args.plan.write_text("\n".join(lines) + "\n")

    size = sum(count for _, _, count in GROUP) + len(TIES)
    report = [
        f"start layout       {args.layout}",
        f"synthesized cells  {synthesized} ({args.netlist})",
        f"reach              {args.reach:.0f} um, grid pitch {pitch} um, {columns} x {rows} nodes",
        f"groups             {len(groups)}: " + ", ".join(
            f"{sum(1 for g in groups if g[2] == reason)} {reason}" for reason in ("grid", *DENSE_UNITS, "sram", "reach")),
        f"cells per group    {size}: " + ", ".join(f"{count} {master}" for _, master, count in GROUP) +
        ", " + ", ".join(master for _, master in TIES),
        f"spare cells        {len(groups) * size}, {100.0 * len(groups) * size / synthesized:.2f} % of the synthesized cells",
        f"farthest cell      {worst[0]:.1f} um from a group ({worst[1]})",
        f"near load and control units: {len(near_units)} groups, {len(near_units) * gates} gates, "
        f"{len(near_units) * per_group['flop']} flip-flops within {args.reach:.0f} um of their cells",
    ]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if worst[0] > args.reach:
        fail(f"a cell lies {worst[0]:.1f} um from the nearest group")


if __name__ == "__main__":
    main()
