#!/usr/bin/env python3
import argparse
import os
import shlex
import re
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, default=Path("build/checks/reset"))
    parser.add_argument("--skip-reset", choices=("core", "cfg"),
                        help="leave this reset high, to show that the check fails")
    parser.add_argument("--cycles", type=int, default=2000, help="core_clk cycles after the release")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", default=os.environ.get("SIM", "poppy"))
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    started = time.monotonic()
    root = Path(__file__).resolve().parent.parent
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    args.out.mkdir(parents=True, exist_ok=True)

    text = args.netlist.read_text()
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M)))
    files = [
        "+define+FUNCTIONAL",
        str(kit / "sg13g2_stdcell/verilog/sg13g2_udp.v"),
        str(kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
        str(kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        *(str(kit / f"sg13g2_sram/verilog/{macro}.v") for macro in macros),
        str(args.netlist.resolve()),
        str(root / "checks/reset/reset_tb.sv"),
    ]
    (args.out / "files.f").write_text("\n".join(files) + "\n")

    plusargs = [f"+core_cycles={args.cycles}"]
    if args.skip_reset:
        plusargs.append(f"+skip_{args.skip_reset}_reset=1")
        print(f"reset: {args.skip_reset} reset left out")

    # the cell models carry zero delays, so timing checks and paths are left out
    command = [*shlex.split(args.simulator), "sim", "-f", str(args.out / "files.f"), "--top", "reset_tb",
               "-nospecify", "--seed", str(args.seed), "--threads", str(args.threads), *plusargs]
    log = args.out / "simulation.log"
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=600)
    lines = [line for line in log.read_text().splitlines() if line.strip()]
    for line in lines:
        if re.search(r"unknown|released|after the release", line):
            print(line)
    print(f"reset: {time.monotonic() - started:.0f} s")
    if result.returncode != 0 or not lines or lines[-1].strip() != "PASS":
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
