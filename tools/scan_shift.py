#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 16
SCAN_FLOPS = ("sg13g2_sdfrbpq_", "sg13g2_sdfrbp_")
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")


def fail(message):
    print(f"scan: {message}")
    print("FAIL")
    sys.exit(1)


def read_netlist(text):
    cells = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        cells[name] = (master, pins, match.start(3), match.end(3))
        for pin, net in pins.items():
            if pin not in ("Q", "X", "Y"):
                loads.setdefault(net, []).append((name, pin))
    return cells, loads


# scan inputs and scan outputs behind a net, through buffers and inverters that repair may insert
def scan_loads(net, cells, loads, chain, inverted=0, depth=0):
    found = []
    if net == f"scan_out[{chain}]":
        found.append((None, inverted))
    if depth > 16:
        return found
    for name, pin in loads.get(net, []):
        master, pins, _, _ = cells[name]
        if pin == "SCD":
            found.append((name, inverted))
        elif master.startswith(BUFFERS) and "X" in pins:
            found += scan_loads(pins["X"], cells, loads, chain, inverted, depth + 1)
        elif master.startswith(INVERTERS) and "Y" in pins:
            found += scan_loads(pins["Y"], cells, loads, chain, inverted ^ 1, depth + 1)
    return found


def trace_chains(cells, loads):
    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        inverted = 0
        while True:
            found = scan_loads(net, cells, loads, chain)
            if len(found) != 1:
                fail(f"chain {chain}: {len(found)} scan loads behind {net} after {len(flops)} flops")
            name, parity = found[0]
            inverted ^= parity
            if name is None:
                break
            master, pins, _, _ = cells[name]
            if not master.startswith(SCAN_FLOPS):
                fail(f"chain {chain}: {name} ({master}) is not a scan flop")
            if name in flops:
                fail(f"chain {chain} passes {name} twice")
            flops.append(name)
            net = pins.get("Q")
            if net is None:
                fail(f"chain {chain}: {name} drives nothing")
        chains.append((flops, inverted))
    return chains


# cut the chain in its middle by tying the scan input of one flop low
def break_chain(text, cells, flops):
    name = flops[len(flops) // 2]
    _, pins, start, end = cells[name]
    body = text[start:end]
    cut = re.sub(r"\.SCD\(\s*(\\\S+|[^()\s]+)\s*\)", ".SCD(1'b0)", body, count=1)
    return text[:start] + cut + text[end:], name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, default=Path("build/checks/scan_shift"))
    parser.add_argument("--break", dest="broken", type=int, metavar="CHAIN",
                        help="run on a copy of the netlist with this chain cut")
    parser.add_argument("--simulator", default=os.environ.get("SIM", "poppy"))
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    started = time.monotonic()
    root = Path(__file__).resolve().parent.parent
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    args.out.mkdir(parents=True, exist_ok=True)

    text = args.netlist.read_text()
    cells, loads = read_netlist(text)
    chains = trace_chains(cells, loads)
    total = sum(len(flops) for flops, _ in chains)
    scan_flops = sum(1 for master, _, _, _ in cells.values() if master.startswith(SCAN_FLOPS))
    print(f"scan: {total} flops on {CHAINS} chains, {scan_flops} scan flops in the netlist")
    if total != scan_flops:
        fail(f"{scan_flops - total} scan flops are on no chain")

    netlist = args.netlist.resolve()
    if args.broken is not None:
        text, cut = break_chain(text, cells, chains[args.broken][0])
        netlist = (args.out / "wce_broken.v").resolve()
        netlist.write_text(text)
        print(f"scan: chain {args.broken} cut at the scan input of {cut}")

    macros = sorted({master for master, _, _, _ in cells.values() if master.startswith("RM_")})
    files = [
        "+define+FUNCTIONAL",
        str(kit / "sg13g2_stdcell/verilog/sg13g2_udp.v"),
        str(kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
        str(kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        *(str(kit / f"sg13g2_sram/verilog/{macro}.v") for macro in macros),
        str(netlist),
        str(root / "checks/scan_shift/scan_shift_tb.sv"),
    ]
    (args.out / "files.f").write_text("\n".join(files) + "\n")

    plusargs = []
    for chain, (flops, inverted) in enumerate(chains):
        plusargs += [f"+chain{chain}_length={len(flops)}", f"+chain{chain}_inverted={inverted}"]

    command = [*shlex.split(args.simulator), "sim", "-f", str(args.out / "files.f"), "--top", "scan_shift_tb",
               "-nospecify", "--threads", str(args.threads), *plusargs]
    log = args.out / "simulation.log"
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=600)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("chain ") or line.startswith("scan:"):
            print(line)
    print(f"scan: {time.monotonic() - started:.0f} s")
    if result.returncode != 0 or not lines or lines[-1].strip() != "PASS":
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
