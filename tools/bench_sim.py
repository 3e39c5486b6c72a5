#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split() if not word.startswith("+verilator+"))


def judge(code, lines):
    if code != 0 and not any(re.match(r"ERROR|FATAL", line) for line in lines):
        return f"the simulator exited with {code}"
    errors = [line for line in lines if re.match(r"ERROR|FATAL", line)]
    if errors:
        return errors[0]
    if any("BENCH FAIL" in line for line in lines):
        return "BENCH FAIL"
    if "BENCH PASS" not in lines:
        return "no BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path, help="design file of a patched copy, naming the copy's sources")
    parser.add_argument("--extra", type=Path, action="append", default=[], help="bench file added after the design's")
    parser.add_argument("--run", action="append", default=[], help="only the runs whose plusargs hold this word")
    parser.add_argument("--plusargs", action="append", default=[],
                        help="plusargs of a run to make instead of the design file's runs")
    parser.add_argument("--show", default="", help="lines of a run to print, of which a run that passes must print one")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulator", default=os.environ.get("SIM", "poppy"))
    parser.add_argument("--jobs", type=int, default=1, help="runs side by side")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    root = Path.cwd()
    design = json.loads(args.design.read_text())
    bench = design["bench"]
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    sources = [*design["files"], *bench["files"], *map(str, args.extra)]
    missing = [path for path in sources if not (root / path).is_file()]
    if missing:
        print(f"bench: missing {', '.join(missing)}")
        print("FAIL")
        sys.exit(1)

    args.out.mkdir(parents=True, exist_ok=True)
    defines = [*design.get("defines", []), *bench.get("defines", []), "FUNCTIONAL"]
    files = [
        *(f"+define+{define}" for define in defines),
        str(kit / "sg13g2_stdcell/verilog/sg13g2_udp.v"),
        str(kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
        str(kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        *(str(kit / f"sg13g2_sram/verilog/{macro}.v") for macro in design.get("macros", [])),
        *(str(root / path) for path in sources),
    ]
    (args.out / "files.f").write_text("\n".join(files) + "\n")

    period = design["clocks"][0]["period_ns"]
    runs = args.plusargs or [plusargs for plusargs in bench["plusargs"] if all(word in plusargs for word in args.run)]
    if not runs:
        print(f"bench: no run of {args.design} holds {' '.join(args.run)}")
        print("FAIL")
        sys.exit(1)

    # the cell models carry zero delays, so timing checks and paths are left out
    def simulate(plusargs):
        name = run_name(plusargs)
        log = args.out / f"{name}.log"
        command = [*shlex.split(args.simulator), "sim", "-f", str(args.out / "files.f"), "--top", bench["top"],
                   "-nospecify", "--seed", str(args.seed), "--threads", "1", *plusargs.split(), f"+period_ns={period}"]
        (args.out / f"{name}.cmd").write_text(shlex.join(command) + "\n")
        started = time.monotonic()
        try:
            with open(log, "w") as stream:
                code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=1200).returncode
        except subprocess.TimeoutExpired:
            return name, "no verdict after 20 minutes", [], time.monotonic() - started
        lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
        trouble = judge(code, lines)
        if not trouble and args.show and not any(re.search(args.show, line) for line in lines):
            trouble = f"no line matches {args.show}"
        return name, trouble, lines, time.monotonic() - started

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, trouble, lines, seconds in pool.map(simulate, runs):
            if trouble:
                failed += 1
                print(f"FAIL {name}: {trouble[:300]} ({args.out / name}.log)")
                continue
            print(f"PASS {name} ({seconds:.0f} s)")
            for line in lines:
                if args.show and re.search(args.show, line):
                    print(f"  {line}")
    print(f"bench: {len(runs) - failed} passed, {failed} failed")
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
