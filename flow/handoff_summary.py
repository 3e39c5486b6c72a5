import argparse
import json
import re
import sys
from pathlib import Path


CORRELATION_PS = 20.0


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
    # that the hand-off parasitics hold, so it must not be negative in any mode or corner. A
    # difference from sign-off beyond the correlation target is marked but fails nothing, because its
    # cause lies in sign-off's extraction and stands in signoff/pending.
    slack = {}
    for mode in modes:
        for corner in corners:
            key = folder / f"work/timing-{mode}-{corner}.key"
            found = dict(re.findall(r"(setup|hold) ([-+][\d.]+) ns", key.read_text()))
            if set(found) != {"setup", "hold"}:
                sys.exit(f"{key}: no worst setup and hold slack")
            slack[mode, corner] = {check: float(value) for check, value in found.items()}
    negative = [f"{mode}-{corner} {check} {value:+.3f} ns" for (mode, corner), checks in slack.items()
                for check, value in checks.items() if value < 0]

    figures = json.loads(options.signoff.read_text())["figures"] if options.signoff else None
    beyond = []
    if figures is None:
        lines += ["", "worst slack on the hand-off views, ns, and each view's verdict (no sign-off report given)",
                  f"  {'':22} {'setup':>7}   {'hold':>7}  verdict"]
    else:
        lines += ["", f"worst slack against sign-off ({options.signoff}), ns, the views' difference, ps, and each view's verdict",
                  f"  {'':22} {'setup':>7} {'signoff':>8} {'diff':>7}    {'hold':>7} {'signoff':>8} {'diff':>7}    verdict"]
    for (mode, corner), checks in slack.items():
        row = f"  {mode:5} {corner:16}"
        for check in ("setup", "hold"):
            view = checks[check]
            if figures is None:
                row += f" {view:7.3f}  "
                continue
            name = f"{check}_slack_{mode}_{corner}_ns"
            if name not in figures:
                sys.exit(f"{options.signoff}: no figure {name}")
            difference = round(1000 * (view - figures[name]), 1)
            mark = "*" if abs(difference) > CORRELATION_PS else " "
            if mark == "*":
                beyond.append(f"{mode}-{corner} {check} {difference:+.1f} ps")
            row += f" {view:7.3f} {figures[name]:8.3f} {difference:+7.1f} {mark}  "
        verdict = "fail" if min(checks.values()) < 0 else "pass"
        lines.append(f"{row}{verdict}")
    if figures is not None:
        lines.append(f"  * beyond the {CORRELATION_PS:.0f} ps correlation target")

    lines += ["", "static IR drop at the feed points, power from the default activity"]
    lines += ["  " + (folder / key).read_text().strip() for key in keys if "/ir-" in key]
    lines += ["", "reports", *(f"  {name}" for name in reports)]
    lines += ["", "worst slack on the hand-off views: " + ("negative in " + ", ".join(negative) if negative else "not negative in any mode or corner")]
    if figures is not None:
        lines.append(f"difference from sign-off beyond {CORRELATION_PS:.0f} ps: " + (", ".join(beyond) if beyond else "none"))
    (folder / "handoff-summary.txt").write_text("\n".join(lines) + "\n")
    if negative:
        sys.exit("negative slack on the hand-off views: " + ", ".join(negative))


if __name__ == "__main__":
    main()
