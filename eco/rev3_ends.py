#!/usr/bin/env python3
"""Sign-off's slack at revision 3's changed ends, beside the ECO's own reading of them."""

import argparse
import os
import sys


def fail(message):
    print(f"rev3_ends: FAIL, {message}")
    sys.exit(1)


def signoff_slacks(path, side):
    slacks = {}
    if not os.path.exists(path):
        fail(f"no sign-off timing table {path}")
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and fields[0] == "slack" and fields[1] == side and fields[2] in ("setup", "hold"):
                end = fields[5]
                slack = float(fields[4]) * 1e3
                slacks[end] = min(slack, slacks.get(end, slack))
    if not slacks:
        fail(f"no {side} slack in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ends", help="the ECO's r3_ends.txt")
    parser.add_argument("signoff_run")
    args = parser.parse_args()

    tables = {
        ("ss_func", "max"): signoff_slacks(os.path.join(args.signoff_run, "timing", "func", "SS", "sta.tsv"), "max"),
        ("ff_func", "min"): signoff_slacks(os.path.join(args.signoff_run, "timing", "func", "FF", "sta.tsv"), "min"),
    }
    rows = []
    with open(args.ends) as ends:
        for line in ends:
            fields = line.split()
            if len(fields) != 5 or fields[0] != "rev3_end":
                fail(f"unparsed line in {args.ends}: {line.strip()}")
            _, scene, side, pin, flow = fields
            pin = pin.replace("\\", "")
            table = tables.get((scene, side))
            if table is None or pin not in table:
                fail(f"sign-off times no {side} path to {pin}")
            rows.append((scene, side, pin, float(flow), table[pin]))
    if not rows:
        fail(f"no end in {args.ends}")

    status = 0
    for scene, side in tables:
        chosen = [row for row in rows if row[0] == scene and row[1] == side]
        worst = min(chosen, key=lambda row: row[4])
        spread = max(abs(row[4] - row[3]) for row in chosen)
        print(f"rev3_ends: {scene} {side}: {len(chosen)} ends, worst {worst[4]:.1f} ps at sign-off ({worst[2]}), "
              f"{worst[3]:.1f} ps in the ECO's reading; the readings differ by at most {spread:.1f} ps")
        if worst[4] < 0:
            status = 1
    print("rev3_ends: " + ("pass" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
