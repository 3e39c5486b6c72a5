#!/usr/bin/env python3
import argparse
import importlib.util
import math
import os
import re
import sys
from pathlib import Path

# the group of release 1.2's spare plan
release = importlib.util.spec_from_file_location("release_spares", Path(__file__).resolve().parent.parent / "eco" / "spare_plan.py")
release_spares = importlib.util.module_from_spec(release)
release.loader.exec_module(release_spares)
GROUP = release_spares.GROUP
TIES = release_spares.TIES

DENSE_UNITS = ("u_ctrl", "u_load", "u_regs")
NEAR_UNITS = ("u_load", "u_ctrl")
KINDS = ("grid", *DENSE_UNITS, "sram", "reach")
SPARE = re.compile(r"spare_(\d+)_([a-z]+\d*)$")


def fail(message):
    print(f"spare plan: {message}", file=sys.stderr)
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not path.is_file():
            fail(f"missing LEF {path}")
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


class Layout:
    def __init__(self, path, sizes):
        self.cells = []
        self.macros = []
        self.rows = []
        self.blockages = []
        self.filler = 0
        scale = None
        section = None
        declared = None
        component = re.compile(r"\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
        rect = re.compile(r"\s*- PLACEMENT .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
        for line in open(path):
            if scale is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    scale = float(match.group(1))
                continue
            if line.startswith("END "):
                section = None
                continue
            for name in ("COMPONENTS", "BLOCKAGES", "PINS"):
                if line.startswith(name + " "):
                    section = name
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
            # the wiring, which comes last, says nothing of places
            if line.startswith(("SPECIALNETS ", "NETS ")):
                break
            if section == "PINS":
                continue
            match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", line)
            if match:
                x, y, count, step = (int(value) for value in match.groups())
                self.rows.append((x / scale, y / scale, (x + count * step) / scale))
                continue
            if section == "BLOCKAGES":
                match = rect.match(line)
                if match:
                    self.blockages.append(tuple(int(value) / scale for value in match.groups()))
                continue
            if section != "COMPONENTS":
                continue
            if not line.lstrip().startswith("- "):
                continue
            match = component.match(line)
            if not match:
                fail(f"unplaced or unread component in {path}: {line.strip()}")
            name, master = match.group(1).replace("\\", ""), match.group(2)
            x, y = int(match.group(4)) / scale, int(match.group(5)) / scale
            if master not in sizes:
                fail(f"no size for {master} in the LEF files")
            width, height = sizes[master]
            if match.group(6) in ("E", "W", "FE", "FW"):
                width, height = height, width
            if master.startswith("RM_IHPSG13"):
                self.macros.append((name, match.group(6), x, y, x + width, y + height))
            elif re.match(r"sg13g2_(fill|decap)_", master):
                self.filler += 1
            else:
                self.cells.append((name, master, x + width / 2, y + height / 2))
        if scale is None or not self.rows or not self.cells:
            fail(f"{path} has no units, rows or cells")
        if declared != len(self.cells) + len(self.macros) + self.filler:
            fail(f"{path} declares {declared} components and {len(self.cells) + len(self.macros) + self.filler} were read")
        heights = sorted({row[1] for row in self.rows})
        self.row_height = min(b - a for a, b in zip(heights, heights[1:]))
        self.core = (min(row[0] for row in self.rows), heights[0],
                     max(row[2] for row in self.rows), heights[-1] + self.row_height)
        self.row_index = {}
        for x0, y0, x1 in self.rows:
            self.row_index.setdefault(round((y0 - self.core[1]) / self.row_height), []).append((x0, x1))

        # Global placement leaves some cells over the SRAMs and in their keep-outs, which
        # legalization moves out. Such a cell is taken at the nearest free point.
        self.cells = [(name, master, *self.settle(x, y)) for name, master, x, y in self.cells]

    # a point where a cell could stand: on a row and outside every keep-out
    def free(self, x, y):
        spans = self.row_index.get(math.floor((y - self.core[1]) / self.row_height), ())
        on_row = any(x0 <= x <= x1 for x0, x1 in spans)
        return on_row and not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in self.blockages)

    def settle(self, x, y):
        for step in range(76):
            for dx, dy in ((0, 2 * step), (0, -2 * step), (2 * step, 0), (-2 * step, 0)):
                if self.free(x + dx, y + dy):
                    return x + dx, y + dy
        return x, y


def unit_of(name):
    return name.split(".")[0]


def nearest(points, x, y, limit):
    best = None
    for px, py in points:
        if abs(px - x) <= limit and abs(py - y) <= limit:
            gap = math.hypot(px - x, py - y)
            if best is None or gap < best[0]:
                best = (gap, px, py)
    return best


# points every step along the middle of each row, wherever a cell could stand
def free_points(layout, step):
    points = []
    for x0, y0, x1 in layout.rows:
        y = y0 + layout.row_height / 2
        x = x0 + step / 2
        while x < x1:
            if layout.free(x, y):
                points.append((x, y))
            x += step
    return points


def plan(layout, reach, step):
    points = [(x, y) for name, master, x, y in layout.cells]
    core = layout.core
    groups = []

    # base grid
    # A square grid of pitch reach * sqrt(2) leaves no point farther than the reach from a node.
    # A node off the rows moves to the nearest cell in its square, and a node with no cell in its
    # square is dropped.
    pitch = math.floor(reach * math.sqrt(2) / 10) * 10
    columns = math.ceil((core[2] - core[0]) / pitch)
    lines = math.ceil((core[3] - core[1]) / pitch)
    for line in range(lines):
        for column in range(columns):
            x = core[0] + pitch * (column + 0.5)
            y = core[1] + pitch * (line + 0.5)
            near = nearest(points, x, y, pitch / 2)
            if near is None:
                continue
            if not layout.free(x, y) or near[0] > reach:
                x, y = near[1], near[2]
            groups.append((x, y, "grid"))

    # a second grid, offset by half a pitch, for the control, load and register units
    for unit in DENSE_UNITS:
        members = [(x, y) for name, master, x, y in layout.cells if unit_of(name) == unit]
        if not members:
            fail(f"no cells of {unit}")
        for line in range(lines + 1):
            for column in range(columns + 1):
                x = core[0] + pitch * column
                y = core[1] + pitch * line
                local = [point for point in members if math.hypot(point[0] - x, point[1] - y) <= pitch / 2]
                if len(local) < 40:
                    continue
                x = sum(point[0] for point in local) / len(local)
                y = sum(point[1] for point in local) / len(local)
                groups.append((x, y, unit))

    # beside the middle of each SRAM's pin edge, past its keep-out
    for name, orient, x0, y0, x1, y1 in layout.macros:
        x = (x0 + x1) / 2
        direction = 1.0 if orient in ("FS", "MX") else -1.0
        y = y1 if direction > 0 else y0
        for _ in range(100):
            y += direction
            if layout.free(x, y):
                break
        else:
            fail(f"no free row beside the pins of {name}")
        near = nearest(points, x, y + 10 * direction, 60)
        if near is None:
            fail(f"no cells beside the pins of {name}")
        groups.append((near[1], near[2], "sram"))

    # groups for any free point of the rows left outside the reach
    # Timing-driven placement and repair still move cells by up to some hundred microns, so the
    # reach is kept for every point where a cell could end, less half the step between points.
    cover = [(None, None, x, y) for x, y in free_points(layout, step)] + layout.cells
    while True:
        far = [(gap, x, y) for gap, name, x, y in distances(cover, groups) if gap > reach - step / 2]
        if not far:
            break
        best = max(far, key=lambda entry: (sum(1 for other in far if math.hypot(other[1] - entry[1], other[2] - entry[2]) <= reach),
                                           -entry[1], -entry[2]))
        groups.append((best[1], best[2], "reach"))
    return groups, pitch, columns, lines


def distances(cells, groups):
    result = []
    for name, master, x, y in cells:
        result.append((min(math.hypot(x - gx, y - gy) for gx, gy, *_ in groups), name, x, y))
    return result


def near_units(cells, groups, reach):
    unit_cells = [(x, y) for name, master, x, y in cells if unit_of(name) in NEAR_UNITS]
    return [group for group in groups if any(math.hypot(group[0] - x, group[1] - y) <= reach for x, y in unit_cells)]


def synthesized_cells(path):
    count = sum(1 for line in open(path) if re.match(r"\s*sg13g2_\w+\s+\S+\s*\($", line))
    if count == 0:
        fail(f"no cells in {path}")
    return count


def group_lines(groups, synthesized, reach, cells):
    size = sum(count for _, _, count in GROUP) + len(TIES)
    gates = sum(count for kind, _, count in GROUP if kind != "flop")
    flops = sum(count for kind, _, count in GROUP if kind == "flop")
    near = near_units(cells, groups, reach)
    return [
        f"groups             {len(groups)}: " + ", ".join(
            f"{sum(1 for group in groups if group[2] == kind)} {kind}" for kind in KINDS),
        f"cells per group    {size}: " + ", ".join(f"{count} {master}" for _, master, count in GROUP) +
        ", " + ", ".join(master for _, master in TIES),
        f"spare cells        {len(groups) * size}, {100.0 * len(groups) * size / synthesized:.2f} % of {synthesized} synthesized cells",
        f"near load and control units: {len(near)} groups, {len(near) * gates} gates, {len(near) * flops} flip-flops "
        f"within {reach:.0f} um of their cells",
    ]


def write_plan(path, groups):
    lines = ["# generated by compact/spare_plan.py from the first global placement"]
    lines.append("set spare_types {" + " ".join(f"{kind} {master} {count}" for kind, master, count in GROUP) + "}")
    lines.append("set spare_ties {" + " ".join(f"{kind} {master}" for kind, master in TIES) + "}")
    lines += [f"spare_group {index} {x:.2f} {y:.2f} {kind}" for index, (x, y, kind) in enumerate(groups)]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def read_plan(path):
    groups = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == "spare_group":
            groups[int(words[1])] = words[4]
    if not groups:
        fail(f"no groups in {path}")
    return groups


# groups as laid out: every cell of its kind, master and count, all within the span of its centre
def whole_groups(layout, planned, span):
    expected = {f"{kind}{number}": master for kind, master, count in GROUP for number in range(count)}
    expected.update({f"tie{kind}": master for kind, master in TIES})
    found = {}
    for name, master, x, y in layout.cells:
        match = SPARE.match(name)
        if match:
            found.setdefault(int(match.group(1)), {})[match.group(2)] = (master, x, y)
    groups = []
    broken = []
    for index, kind in sorted(planned.items()):
        members = found.pop(index, {})
        wrong = [cell for cell, master in expected.items() if members.get(cell, (None,))[0] != master]
        wrong += [cell for cell in members if cell not in expected]
        if not members:
            broken.append(f"group {index} is missing")
            continue
        x = sum(member[1] for member in members.values()) / len(members)
        y = sum(member[2] for member in members.values()) / len(members)
        spread = max(math.hypot(member[1] - x, member[2] - y) for member in members.values())
        if wrong:
            broken.append(f"group {index} lacks or changed {', '.join(sorted(wrong)[:4])}")
        elif spread > span:
            broken.append(f"group {index} spreads {spread:.1f} um from its centre")
        else:
            groups.append((x, y, kind, spread))
    for index in found:
        broken.append(f"group {index} is not in the plan")
    return groups, broken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", type=Path, help="DEF of the placement")
    parser.add_argument("netlist", type=Path, help="synthesized netlist, for the cell count")
    parser.add_argument("--reach", type=float, default=150.0, help="um from any cell to a whole group")
    parser.add_argument("--step", type=float, default=4.0, help="um between the free points that the plan covers")
    parser.add_argument("--plan", type=Path, required=True, help="plan to write, or with --measure to read")
    parser.add_argument("--measure", action="store_true", help="measure the groups as they stand in the layout")
    parser.add_argument("--span", type=float, default=25.0, help="um from a whole group's centre to each of its cells")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.layout, args.netlist) + ((args.plan,) if args.measure else ()):
        if not path.is_file():
            fail(f"missing {path}")
    lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef"
    sizes = lef_sizes([lef_dir / "sg13g2_stdcell.lef", *sorted(lef_dir.glob("RM_IHPSG13_1P_*.lef"))])
    layout = Layout(args.layout, sizes)
    synthesized = synthesized_cells(args.netlist)

    if args.measure:
        groups, broken = whole_groups(layout, read_plan(args.plan), args.span)
        if not groups:
            fail(f"no whole group in {args.layout}; " + "; ".join(broken[:5]))
        cells = [cell for cell in layout.cells if not SPARE.match(cell[0])]
        worst = max(distances(cells, groups))
        report = [
            f"layout             {args.layout}",
            *group_lines(groups, synthesized, args.reach, cells),
            f"groups not whole   {len(broken)}" + "".join(f"\n  {line}" for line in broken),
            f"widest group       {max(group[3] for group in groups):.1f} um from its centre to a cell",
            f"farthest cell      {worst[0]:.1f} um from a whole group ({worst[1]})",
        ]
    else:
        groups, pitch, columns, lines = plan(layout, args.reach, args.step)
        write_plan(args.plan, groups)
        broken = []
        worst = max(distances(layout.cells, groups))
        report = [
            f"placement          {args.layout}",
            f"reach              {args.reach:.0f} um from every free point of the rows, grid pitch {pitch} um, "
            f"{columns} x {lines} nodes",
            *group_lines(groups, synthesized, args.reach, layout.cells),
            f"farthest cell      {worst[0]:.1f} um from a group's place ({worst[1]})",
        ]

    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if broken:
        fail(f"{len(broken)} groups are not whole")
    if worst[0] > args.reach:
        fail(f"a cell lies {worst[0]:.1f} um from the nearest whole group")


if __name__ == "__main__":
    main()
