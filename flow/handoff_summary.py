import argparse
import json
import re
import sys
from pathlib import Path


def size(path):
    value = path.stat().st_size
    for unit in ("B", "KB", "MB", "GB"):
        if value < 1000 or unit == "GB":
            return f"{value:.0f} {unit}" if unit == "B" else f"{value:.1f} {unit}"
        value /= 1000


def clock_to_output(text, pin):
    body = text[text.index(f'pin("{pin}")'):]
    match = re.search(r'related_pin : "(\w+)";.*?cell_rise\(\w+\) \{\s*values\("([\d.]+)', body, re.S)
    return match[1], float(match[2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--signoff", type=Path)
    options = parser.parse_args()
    folder, corners, modes = options.folder, options.corners, options.modes

    views = {
        "wce.gds": "GDS of the routed block",
        "wce.v": "netlist of the routed block",
        "wce.lef": "abstract",
    }
    for corner in corners:
        views[f"wce_{corner}.lib"] = f"timing model at {corner}, func mode"
    for corner in corners:
        views[f"wce_{corner}.spef"] = f"parasitics for {corner}"
    for mode in modes:
        views[f"wce_{mode}.sdc"] = f"constraints of the {mode} mode"
    reports = [f"reports/{kind}-{mode}-{corner}.rpt" for kind in ("timing", "ir") for mode in modes for corner in corners]
    keys = [f"work/{kind}-{mode}-{corner}.key" for kind in ("timing", "ir") for mode in modes for corner in corners]

    missing = [name for name in [*views, *reports, *keys] if not (folder / name).is_file() or not (folder / name).stat().st_size]
    if missing:
        sys.exit(f"missing or empty in {folder}: {', '.join(missing)}")

    lines = [f"wce hand-off from {options.layout}",
             f"standard cells timed with the Liberty of {options.liberty}, SRAMs with the kit's", "", "views"]
    for name, text in views.items():
        lines.append(f"  {name:26} {size(folder / name):>9}  {text}")

    # abstract
    lef = (folder / "wce.lef").read_text()
    outline = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", lef)
    pins = re.findall(r"^  PIN (\S+)", lef, re.M)
    obstructions = re.findall(r"^    LAYER (\S+) ;", lef[lef.index("\n  OBS\n"):], re.M)
    supply = {net: len(re.findall(r"^\s*RECT ", re.search(rf"^  PIN {net}\n(.*?)^  END {net}", lef, re.M | re.S)[1], re.M))
              for net in ("VDD", "VSS")}
    lines += ["", "abstract",
              f"  outline {outline[1]} x {outline[2]} um, {len(pins)} pins, obstructions on {', '.join(obstructions)}",
              f"  supply pins on TopMetal1: {supply['VDD']} VDD and {supply['VSS']} VSS shapes"]

    # timing models, which must grow slower from the fast to the slow corner
    delays = {corner: clock_to_output((folder / f"wce_{corner}.lib").read_text(), "tile_ready") for corner in corners}
    lines += ["", "timing models, clock to tile_ready at the smallest load and slew"]
    lines += [f"  {corner:16} {clock} to tile_ready {delay:.3f} ns" for corner, (clock, delay) in delays.items()]
    ordered = [delays[corner][1] for corner in sorted(corners, key=lambda name: ("slow", "typ", "fast").index(name.split("_")[0]))]
    if ordered != sorted(ordered, reverse=True):
        sys.exit("the timing models are not slower at the slower corners: " + ", ".join(f"{c} {d[1]:.3f}" for c, d in delays.items()))

    # constraints
    lines += ["", "constraints, mean register clock arrival early / late, ns"]
    for mode in modes:
        sdc = (folder / f"wce_{mode}.sdc").read_text()
        for corner, table in re.findall(r"^  (\S+) \{(.*)\}$", sdc, re.M):
            arrivals = ", ".join(f"{clock} {early} / {late}" for clock, early, late in re.findall(r"(\w+) \{([\d.]+) ([\d.]+)\}", table))
            lines.append(f"  {mode:5} {corner:16} {arrivals}")

    lines += ["", "timing on the hand-off views, worst slack over the path groups"]
    lines += ["  " + (folder / key).read_text().strip() for key in keys if "/timing-" in key]

    # The views' own worst slack stands in for sign-off's, whose extraction leaves out capacitance
    # that the hand-off parasitics hold, so it must not be negative in any mode or corner.
    negative = []
    for key in keys:
        if "/timing-" not in key:
            continue
        found = dict(re.findall(r"(setup|hold) ([-+][\d.]+) ns", (folder / key).read_text()))
        if set(found) != {"setup", "hold"}:
            sys.exit(f"{folder / key}: no worst setup and hold slack")
        negative += [f"{key[len('work/timing-'):-len('.key')]} {check} {value} ns" for check, value in found.items()
                     if float(value) < 0]
    # worst slack against the sign-off command's, where its report is given
    if options.signoff:
        figures = json.loads(options.signoff.read_text())["figures"]
        lines += ["", f"worst slack against sign-off ({options.signoff}), ns, and the views' difference, ps",
                  f"  {'':22} {'setup':>7} {'signoff':>8} {'diff':>7}   {'hold':>7} {'signoff':>8} {'diff':>7}"]
        for mode in modes:
            for corner in corners:
                key = (folder / f"work/timing-{mode}-{corner}.key").read_text()
                views = dict(re.findall(r"(setup|hold) ([-+][\d.]+) ns", key))
                row = f"  {mode:5} {corner:16}"
                for check in ("setup", "hold"):
                    view = float(views[check])
                    reference = figures[f"{check}_slack_{mode}_{corner}_ns"]
                    row += f" {view:7.3f} {reference:8.3f} {1000 * (view - reference):+7.1f}  "
                lines.append(row.rstrip())

    lines += ["", "static IR drop at the feed points, power from the default activity"]
    lines += ["  " + (folder / key).read_text().strip() for key in keys if "/ir-" in key]
    lines += ["", "reports", *(f"  {name}" for name in reports)]
    lines += ["", "worst slack on the hand-off views: " + ("negative in " + ", ".join(negative) if negative else "not negative in any mode or corner")]
    (folder / "handoff-summary.txt").write_text("\n".join(lines) + "\n")
    if negative:
        sys.exit("negative slack on the hand-off views: " + ", ".join(negative))


if __name__ == "__main__":
    main()
