#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys

GROUPS = ("clock tree", "registers", "combinational", "hold buffers", "spares", "SRAMs")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clock_root_buffer|ctl_clk_delay|.*_clock_(buffer|driver|delay))")


def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if instance.startswith("spare_i"):
        return "spares"
    if cell.startswith("ICG") or CLOCK_NAMES.match(instance):
        return "clock tree"
    if instance.startswith("hold"):
        return "hold buffers"
    if cell.startswith(("SDF", "DFF", "DLL", "DHL")):
        return "registers"
    return "combinational"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="instances.tsv of sign-off's power check")
    parser.add_argument("--report", help="sign-off's report.json, whose power figure the groups must add up to")
    args = parser.parse_args()

    totals = {group: [0.0, 0.0, 0.0, 0] for group in GROUPS}
    with open(args.table, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: {args.table} has an unknown header {header}")
        for line, row in enumerate(reader, start=2):
            if len(row) != 6:
                sys.exit(f"power_breakdown: {args.table} line {line} has {len(row)} fields")
            instance, cell = row[0], row[1]
            try:
                internal, switching, leakage, total = map(float, row[2:])
            except ValueError:
                sys.exit(f"power_breakdown: {args.table} line {line} has a value that is not a number")
            if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            entry = totals[group_of(instance, cell)]
            entry[0] += internal + switching
            entry[1] += leakage
            entry[2] += total
            entry[3] += 1

    grand = sum(entry[2] for entry in totals.values())
    if grand <= 0.0:
        sys.exit(f"power_breakdown: {args.table} sums to no power")
    print(f"power_breakdown: {args.table}")
    print(f"{'group':15s} {'cells':>7s} {'dynamic mW':>11s} {'leakage mW':>11s} {'total mW':>9s} {'share':>6s}")
    for group in GROUPS:
        dynamic, leakage, total, count = totals[group]
        print(f"{group:15s} {count:7d} {dynamic * 1e3:11.2f} {leakage * 1e3:11.3f} {total * 1e3:9.2f} {100 * total / grand:5.1f}%")
    print(f"{'total':15s} {sum(e[3] for e in totals.values()):7d} {'':11s} {'':11s} {grand * 1e3:9.2f}")
    if args.report:
        with open(args.report) as handle:
            figures = json.load(handle).get("figures", {})
        if "power_mw" not in figures:
            sys.exit(f"power_breakdown: {args.report} gives no power_mw")
        added = figures["power_mw"] - grand * 1e3
        print(f"power_breakdown: sign-off's figure {figures['power_mw']:.2f} mW, of which {added:.2f} mW lies outside the cells' table "
              "(the supply that the limits add to each SRAM)")


if __name__ == "__main__":
    main()
