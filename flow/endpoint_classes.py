#!/usr/bin/env python3
"""Failing setup endpoints by class, from endpoint_timing.tcl's tables of one layout."""
import argparse
import csv
import re
import statistics
import sys

CLASSES = [
    ("reset recovery", lambda e, s: e.endswith("/RESET_B")),
    ("ports", lambda e, s: "/" not in s or "/" not in e),
    ("SRAM reads", lambda e, s: "u_macro/A_DOUT" in s),
    ("SRAM inputs", lambda e, s: "u_macro/" in e),
    ("clock gate enables", lambda e, s: e.endswith("/GATE")),
    ("crossings", lambda e, s: e.startswith(("u_regs.", "u_cdc.")) or s.startswith(("u_regs.", "u_cdc."))),
    ("input transform", lambda e, s: e.startswith("u_in_xform.")),
    ("load port", lambda e, s: e.startswith("u_load.")),
    ("rescale and output transform", lambda e, s: e.startswith(("u_rescale.", "u_out_xform."))),
    ("MAC array and drain", lambda e, s: e.startswith(("u_mac_array.", "u_drain."))),
    ("other", lambda e, s: True),
]


def read(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["endpoint"]] = row
    if not rows:
        sys.exit(f"{path}: no endpoint")
    return rows


def number(value):
    return float(value) if value not in ("", None) else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True, help="endpoints on the router's extraction")
    parser.add_argument("--signoff", required=True, help="endpoints on sign-off's extraction")
    parser.add_argument("--nowire", required=True, help="endpoints without parasitics")
    parser.add_argument("--aim", type=float, default=0.1, help="slack aimed at, ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    router = read(args.router)
    signoff = read(args.signoff)
    nowire = read(args.nowire)

    summary = {name: [] for name, _ in CLASSES}
    for endpoint in set(router) | set(signoff):
        row = router.get(endpoint) or signoff[endpoint]
        start = row["start_pin"]
        name = next(label for label, test in CLASSES if test(endpoint, start))
        slacks = {}
        for label, table in (("router", router), ("signoff", signoff), ("nowire", nowire)):
            slacks[label] = number(table[endpoint]["slack_ns"]) if endpoint in table else None
        launch, capture = number(row["launch_ns"]), number(row["capture_ns"])
        summary[name].append({
            "endpoint": endpoint, "start": start, **slacks,
            "skew": capture - launch if launch is not None and capture is not None else None,
            "cells": number(row["cells_ns"]), "levels": int(row["levels"]),
        })

    with open(args.out, "w") as out:
        header = ["class", "below aim (router)", "failing (router)", "worst (router)", "failing (sign-off)",
                  "worst (sign-off)", "worst without wires", "wire cost of worst", "skew of worst",
                  "levels of worst", "worst endpoint"]
        out.write("\t".join(header) + "\n")
        for name, _ in CLASSES:
            rows = [r for r in summary[name] if (r["router"] is not None and r["router"] < args.aim)
                    or (r["signoff"] is not None and r["signoff"] < args.aim)]
            if not rows:
                continue
            def key(r):
                return r["router"] if r["router"] is not None else 99.0
            worst = min(rows, key=key)
            failing_router = sum(1 for r in rows if r["router"] is not None and r["router"] < 0)
            failing_signoff = sum(1 for r in rows if r["signoff"] is not None and r["signoff"] < 0)
            signoff_worst = min((r["signoff"] for r in rows if r["signoff"] is not None), default=None)
            wire = (worst["nowire"] - worst["router"]) if worst["nowire"] is not None and worst["router"] is not None else None
            fields = [name, len([r for r in rows if r["router"] is not None and r["router"] < args.aim]),
                      failing_router, f"{worst['router']:.3f}", failing_signoff,
                      f"{signoff_worst:.3f}" if signoff_worst is not None else "-",
                      f"{worst['nowire']:.3f}" if worst["nowire"] is not None else "above 3",
                      f"{wire:.3f}" if wire is not None else "-",
                      f"{worst['skew']:+.3f}" if worst["skew"] is not None else "-",
                      worst["levels"], worst["endpoint"]]
            out.write("\t".join(str(f) for f in fields) + "\n")
    print(open(args.out).read())


if __name__ == "__main__":
    main()
