#!/usr/bin/env python3
import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def arcs(path):
    found = {}
    pin = None
    timing = None
    table = None
    buffer = ""
    for line in open(path):
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"\s*timing\(\)\s*\{", line):
            timing = {"related_pin": "", "timing_type": "", "index": 0}
            continue
        if timing is not None:
            match = re.match(r'\s*(related_pin|timing_type)\s*:\s*"?([^";]+)"?;', line)
            if match:
                timing[match.group(1)] = match.group(2)
                continue
            match = re.match(r"\s*(\w+)\(\w+\)\s*\{", line)
            if match and match.group(1) in TABLES:
                table = match.group(1)
                buffer = ""
                continue
            if table:
                buffer += line
                if "}" in line:
                    values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", buffer.split("values", 1)[-1])]
                    key = (pin, timing["related_pin"], timing["timing_type"], table)
                    number = 0
                    while key + (number,) in found:
                        number += 1
                    found[key + (number,)] = values
                    table = None
    if not found:
        print(f"compare_liberty: FAIL: no timing tables in {path}")
        sys.exit(1)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--moved_ps", type=float, default=0.5)
    parser.add_argument("--show", type=int, default=12)
    args = parser.parse_args()
    before = arcs(args.before)
    after = arcs(args.after)
    if set(before) != set(after):
        print(f"compare_liberty: the views differ in their arcs: {len(set(before) ^ set(after))} tables in one alone")
    moved = []
    reindexed = []
    for key in sorted(set(before) & set(after)):
        old, new = before[key], after[key]
        if len(old) != len(new):
            reindexed.append(key)
            continue
        change = max((b - a for a, b in zip(old, new)), key=abs)
        if abs(change) > args.moved_ps:
            moved.append((abs(change), change, key))
    print(f"compare_liberty: {len(before.keys() & after.keys())} tables, {len(moved)} moved by more than {args.moved_ps} ps, "
          f"{len(reindexed)} written on other index points and not compared")
    for _, change, (pin, related, kind, table, number) in sorted(moved, reverse=True)[:args.show]:
        print(f"compare_liberty: {pin} {kind} {table} from {related}: {change:+.1f} ps")
    for pin, related, kind, table, number in reindexed[:args.show]:
        print(f"compare_liberty: {pin} {kind} {table} from {related}: other index points")


if __name__ == "__main__":
    main()
