#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def read_liberty(path):
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        indices = {key: numbers(values) for key, values in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"', match.group(2))}
        templates[match.group(1)] = indices
    tables = {}
    capacitances = {}
    pin = None
    timing = None
    table = None
    body = ""
    for line in text.splitlines():
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
            timing = None
            continue
        match = re.match(r"\s*capacitance\s*:\s*([-\d.e]+)\s*;", line)
        if match and pin and timing is None:
            capacitances[pin] = float(match.group(1))
            continue
        if re.match(r"\s*timing\(\)\s*\{", line):
            timing = {"related_pin": "", "timing_type": ""}
            continue
        if timing is None:
            continue
        match = re.match(r'\s*(related_pin|timing_type)\s*:\s*"?([^";]+)"?;', line)
        if match:
            timing[match.group(1)] = match.group(2)
            continue
        match = re.match(r"\s*(\w+)\((\w+)\)\s*\{", line)
        if match and match.group(1) in TABLES:
            table = (match.group(1), templates.get(match.group(2), {}))
            body = ""
            continue
        if table:
            body += line
            if "}" in line:
                kind, indices = table
                indices = dict(indices)
                for key, values in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"', body):
                    indices[key] = numbers(values)
                key = (pin, timing["related_pin"], timing["timing_type"], kind)
                number = 0
                while key + (number,) in tables:
                    number += 1
                tables[key + (number,)] = (indices.get("index_1", [0.0]), indices.get("index_2", [0.0]),
                                           numbers(body.split("values", 1)[-1]))
                table = None
    if not tables:
        print(f"model_changes: FAIL: no timing tables in {path}")
        sys.exit(1)
    return tables, capacitances


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    at = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return at, at + 1, (value - axis[at]) / (axis[at + 1] - axis[at])


def lookup(table, x, y):
    first, second, values = table
    columns = len(second)
    i0, i1, fx = interpolate(first, x)
    j0, j1, fy = interpolate(second, y)

    def at(i, j):
        return values[i * columns + j]

    low = at(i0, j0) + (at(i0, j1) - at(i0, j0)) * fy
    high = at(i1, j0) + (at(i1, j1) - at(i1, j0)) * fy
    return low + (high - low) * fx


# the release's table against the revision's, read at the release's index points that
# both tables cover, so that tables written on other index points compare too
def change(before, after):
    first, second, values = before
    largest = (0.0, None)
    for i, x in enumerate(first):
        if not after[0][0] <= x <= after[0][-1]:
            continue
        for j, y in enumerate(second):
            if not after[1][0] <= y <= after[1][-1]:
                continue
            moved = lookup(after, x, y) - values[i * len(second) + j]
            if abs(moved) > abs(largest[0]):
                largest = (moved, (x, y))
    return largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--moved_ps", type=float, default=0.5)
    parser.add_argument("--show", type=int, default=12)
    parser.add_argument("--pins", default="", help="a pattern of the pins to list")
    args = parser.parse_args()
    before, caps_before = read_liberty(args.before)
    after, caps_after = read_liberty(args.after)
    if set(before) != set(after):
        print(f"model_changes: FAIL: the views differ in their arcs, {len(set(before) ^ set(after))} tables in one alone")
        sys.exit(1)

    moved = []
    reindexed = 0
    for key in sorted(before):
        if before[key][:2] != after[key][:2]:
            reindexed += 1
        shift, point = change(before[key], after[key])
        if abs(shift) > args.moved_ps:
            moved.append((abs(shift), shift, point, key))
    print(f"model_changes: {len(before)} tables, {reindexed} on other index points, {len(moved)} moved by more than "
          f"{args.moved_ps} ps at the release's index points")
    listed = [item for item in sorted(moved, reverse=True) if re.match(args.pins, item[3][0])]
    for _, shift, (x, y), (pin, related, kind, table, number) in listed[:args.show]:
        print(f"model_changes: {pin} {kind} {table} from {related}: {shift:+.1f} ps at index point ({x:g}, {y:g})")

    pins = sorted(set(caps_before) | set(caps_after))
    changed = [pin for pin in pins if caps_before.get(pin) != caps_after.get(pin)]
    print(f"model_changes: {len(pins)} pin capacitances, {len(changed)} changed")
    for pin in changed[:args.show]:
        print(f"model_changes: {pin} capacitance {caps_before.get(pin)} to {caps_after.get(pin)} fF")
    for pin in ("scan_en",):
        print(f"model_changes: {pin} capacitance {caps_before.get(pin)} fF and {caps_after.get(pin)} fF")


if __name__ == "__main__":
    main()
