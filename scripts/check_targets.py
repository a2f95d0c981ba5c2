#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tomllib

BOUNDS = {"min": "at least", "max": "at most", "above": "above", "below": "below"}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def read_report(path):
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError:
        raise Unreadable(f"{path} is not JSON")


def figure(target, path):
    figures = read_report(path).get("figures", {})
    if target["name"] not in figures:
        raise Unreadable(f"{path} gives no {target['name']}")
    return figures[target["name"]] * target.get("scale", 1), ""


def drop(target, path):
    item = f"drop/{target['rail']}"
    for entry in read_report(path).get("checks", {}).get("ir", {}).get("items", []):
        if entry.get("name") == item:
            match = re.match(r"([0-9.]+) % .* at (\S+)", entry.get("text", ""))
            if not match:
                raise Unreadable(f"{path}: cannot parse {item}: {entry.get('text')}")
            return float(match.group(1)), f"at {match.group(2)}"
    raise Unreadable(f"{path} has no item {item} in its ir check")


# the cells check's rule: every kit cell but taps, fill and decaps
def slvt(target, path):
    total = 0
    slvt_cells = 0
    modules = 0
    last = ""
    for line in read_text(path).splitlines():
        words = line.split(None, 1)
        if not words:
            continue
        last = words[0]
        if words[0] == "module":
            modules += 1
        elif words[0] == "endmodule":
            modules -= 1
        elif re.search(r"_ASAP7_75t_(L|R|SL)$", words[0]) and not re.match(r"(TAPCELL|FILLER|DECAP)", words[0]):
            total += 1
            slvt_cells += words[0].endswith("_SL")
    if last != "endmodule" or modules != 0:
        raise Unreadable(f"{path} does not end with the endmodule of every module, so it was cut short")
    if total == 0:
        raise Unreadable(f"{path} has no kit cells")
    return 100 * slvt_cells / total, f"{slvt_cells} of {total} cells"


def hold_buffers(target, path):
    count = None
    for line in read_text(path).splitlines():
        if line.startswith("COMPONENTS "):
            count = 0
        elif line.startswith("END COMPONENTS"):
            return count, ""
        elif count is not None and re.match(r"\s*- hold[0-9]+ ", line):
            count += 1
    raise Unreadable(f"{path} has no complete COMPONENTS section")


# the power breakdown of sign-off's own power table, with the run's report for its total
def power_table(table):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_breakdown.py")
    run = os.path.dirname(os.path.dirname(table))
    result = subprocess.run([sys.executable, script, table, "--report", os.path.join(run, "report.json")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise Unreadable(f"the power breakdown of {table} failed: {(result.stdout + result.stderr).strip()}")
    rows = {}
    for line in result.stdout.splitlines():
        if line.startswith("power_breakdown: ") or line.split()[:2] == ["group", "cells"]:
            continue
        match = re.fullmatch(r"(\S+(?: \S+)?)\s+(\d+)\s+(?:[0-9.]+\s+[0-9.]+\s+)?([0-9.]+)(?:\s+[0-9.]+%)?", line.strip())
        if not match:
            raise Unreadable(f"the power breakdown of {table} printed a line that is not a group: {line.strip()}")
        rows[match.group(1)] = float(match.group(3))
    if "total" not in rows:
        raise Unreadable(f"the power breakdown of {table} printed no total")
    return rows


def group_sum(table, groups):
    rows = power_table(table)
    missing = [group for group in groups if group not in rows]
    if missing:
        raise Unreadable(f"the power breakdown of {table} has no group {', '.join(missing)}")
    return sum(rows[group] for group in groups)


def power_groups(target, table):
    return group_sum(table, target["groups"]), ""


def power_share(target, table, reference_table):
    power = group_sum(table, target["groups"])
    reference = group_sum(reference_table, target["reference_groups"])
    if reference <= 0:
        raise Unreadable(f"the power breakdown of {reference_table} gives no power in {', '.join(target['reference_groups'])}")
    return 100 * power / reference, f"{power:.2f} against {reference:.2f} mW"


# hold_correlation.py's table of hold buffers that sign-off would not need, by class
def hold_classes(target, path):
    lines = read_text(path).splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("hold buffers that timing would not need"))
    except StopIteration:
        raise Unreadable(f"{path} has no table of hold buffers by class")
    worst = None
    listed = 0.0
    total = None
    for line in lines[start + 1:]:
        if not line.strip() or line.startswith("class "):
            if worst is None:
                continue
            break
        match = re.fullmatch(r"(.+?)\s+([0-9.]+)\s+(--|[0-9.]+ \(\d+%\))\s+(--|([0-9.]+) \(\d+%\))", line.strip())
        if not match:
            raise Unreadable(f"{path}: cannot parse the class row: {line.strip()}")
        name, buffers = match.group(1), float(match.group(2))
        if name == "total":
            total = buffers
            break
        listed += buffers
        need = buffers - float(match.group(5) or 0)
        if buffers == 0:
            excess = 0.0
        elif need == 0:
            excess = float("inf")
        else:
            excess = 100 * (buffers - need) / need
        if worst is None or excess > worst[0]:
            worst = (excess, f"{name} {buffers:.0f} against {need:.0f}")
    if worst is None:
        raise Unreadable(f"{path} has no class rows")
    if total is None:
        raise Unreadable(f"{path}: the table of hold buffers by class has no total line, so it was cut short")
    if abs(listed - total) >= 0.5:
        raise Unreadable(f"{path}: the classes hold {listed:.1f} hold buffers against the total line's {total:.0f}")
    return worst


def spares(target, path):
    values = {}
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        words = line.split()
        if len(words) != 2 or not re.fullmatch(r"-?[0-9.]+", words[1]):
            raise Unreadable(f"{path} line {number} is not a name and a value: {line.strip()}")
        values[words[0]] = float(words[1])
    if target["name"] not in values:
        raise Unreadable(f"{path} gives no {target['name']}")
    return values[target["name"]], ""


def rerouted(target, path):
    lines = [line for line in read_text(path).splitlines() if line.strip()]
    if not lines:
        raise Unreadable(f"{path} lists no net")
    count = 0
    for line in lines:
        words = line.split(None, 1)
        if len(words) != 2:
            raise Unreadable(f"{path}: a net without its cause: {line.strip()}")
        count += words[1].strip() == target["cause"]
    return count, f"of {len(lines)} rerouted"


READERS = {
    "figure": figure,
    "drop": drop,
    "slvt": slvt,
    "hold_buffers": hold_buffers,
    "power_groups": power_groups,
    "power_share": power_share,
    "hold_classes": hold_classes,
    "spares": spares,
    "rerouted": rerouted,
}


def load_table(path):
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    configurations = table.get("configuration", {})
    keys = set()
    for target in table.get("target", []):
        key = target.get("key", "")
        problems = []
        if not re.fullmatch(r"[a-z0-9_]+", key):
            problems.append("a key of lower-case words joined by underscores")
        if key in keys:
            problems.append("a key of its own")
        if target.get("configuration") not in configurations:
            problems.append("a configuration of the table")
        if target.get("reader") not in READERS:
            problems.append(f"a reader among {', '.join(READERS)}")
        if len([bound for bound in BOUNDS if bound in target]) == 0:
            problems.append("a bound")
        for field in ("figure", "file", "release", "basis"):
            if not target.get(field):
                problems.append(f"a {field}")
        if problems:
            sys.exit(f"check_targets: FAIL, {path}: target {key or '(no key)'} needs " + "; ".join(problems))
        keys.add(key)
    return configurations, table.get("target", [])


# an own row opens with its figure as this check prints it: 1.45%, 61.2 um, 637 or unbounded
ROW_FIGURE = re.compile(r"(unbounded|-?[0-9][0-9,]*(?:\.[0-9]+)?)(%| (?:um2|um|mW|mV|ps|ns)\b)?(?=[\s,;]|$)")


def row_figure(reason):
    match = ROW_FIGURE.match(reason)
    if not match:
        return None
    if match.group(1) == "unbounded":
        return float("inf"), "", match.group(0)
    return float(match.group(1).replace(",", "")), match.group(2) or "", match.group(0)


def read_pending(path):
    rows = []
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split(None, 1)
        rows.append((number, words[0], words[1].strip() if len(words) > 1 else ""))
    return rows


def bound_text(target, unit):
    parts = [f"{BOUNDS[bound]} {target[bound]:g}{unit}" for bound in BOUNDS if bound in target]
    return " and ".join(parts)


def shown(value, unit):
    if value == float("inf"):
        return "unbounded"
    return (f"{value:.2f}" if isinstance(value, float) else f"{value}") + unit


# how far a figure lies outside its bounds
def shortfall(target, value):
    distances = [0.0]
    for bound in ("max", "below"):
        if bound in target:
            distances.append(value - target[bound])
    for bound in ("min", "above"):
        if bound in target:
            distances.append(target[bound] - value)
    return max(distances)


# a listed miss against the figure that its row opens with, at the precision printed
def row_problem(target, value, unit, figure, pending):
    key = target["key"]
    row_value, row_unit, text = figure
    if row_value != float("inf") and unit and row_unit != unit:
        return f"{key}: its row in {pending} opens with {text}, which is not a figure in {unit.strip()}"
    if isinstance(value, float) or row_value == float("inf"):
        row_shown = shown(float(row_value), unit)
    else:
        row_shown = shown(int(row_value), unit) if row_value.is_integer() else f"{row_value}{unit}"
    if row_shown == shown(value, unit):
        return None
    if shortfall(target, value) > shortfall(target, row_value):
        return f"{key} reads {shown(value, unit)}, worse than the {row_shown} that its row in {pending} gives"
    return f"{key} reads {shown(value, unit)}, where its row in {pending} gives {row_shown}, so the row must open with the run's figure"


def met(target, value):
    return (("min" not in target or value >= target["min"]) and ("max" not in target or value <= target["max"])
            and ("above" not in target or value > target["above"]) and ("below" not in target or value < target["below"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("configuration")
    parser.add_argument("--build", default="build", help="the build folder whose runs are read")
    parser.add_argument("--table", default="signoff/targets.toml")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    configurations, targets = load_table(args.table)
    if args.configuration not in configurations:
        sys.exit(f"check_targets: FAIL, {args.configuration} is not a configuration of {args.table}")
    folders = {name: {kind: os.path.join(args.build, folder) for kind, folder in entry.items()}
               for name, entry in configurations.items()}
    failures = []

    try:
        pending = read_pending(args.pending)
    except Unreadable as error:
        sys.exit(f"check_targets: FAIL, {error}")
    listed = {key: reason for _, key, reason in pending}

    # sign-off's rows are NAME:CHECK or NAME:CHECK:ITEM with a configuration and one of its checks
    try:
        checks = set(read_report(os.path.join(folders[args.configuration]["run"], "report.json")).get("checks", {}))
    except Unreadable as error:
        checks = set()
        failures.append(f"sign-off's checks unknown, {error}")
    own_keys = {target["key"] for target in targets}
    for number, key, reason in pending:
        parts = key.split(":")
        if len(parts) > 1:
            signoffs = len(parts) <= 3 and parts[1] in checks and any(
                fnmatch.fnmatchcase(name, parts[0]) or name.startswith(parts[0] + "-") for name in configurations)
            if not signoffs:
                failures.append(f"{args.pending} line {number}: {key} is the project's own row, whose key must have no colon")
        elif key not in own_keys:
            failures.append(f"{args.pending} line {number}: {key} names no target of {args.table}")
        elif not reason:
            failures.append(f"{args.pending} line {number}: {key} gives no figure or reason")
        elif row_figure(reason) is None:
            failures.append(f"{args.pending} line {number}: {key} does not open with its figure")

    print(f"check_targets: {args.configuration}, runs under {args.build}")
    counts = {"met": 0, "missed": 0}
    for target in [target for target in targets if target["configuration"] == args.configuration]:
        key = target["key"]
        unit = target.get("unit", "")
        unit = unit if unit == "%" else f" {unit}" if unit else ""
        where = folders[args.configuration]
        path = target["file"].format(**where)
        try:
            if target["reader"] == "power_share":
                reference = folders[target["reference"]]
                value, detail = power_share(target, path, target["file"].format(**reference))
            else:
                value, detail = READERS[target["reader"]](target, path)
        except (Unreadable, KeyError) as error:
            print(f"{key:28s} unreadable: {error}")
            failures.append(f"{key}: the figure cannot be read")
            continue
        verdict = "met" if met(target, value) else "missed"
        counts[verdict] += 1
        state = "not listed"
        figure = row_figure(listed.get(key, ""))
        if key in listed:
            state = f"listed at {figure[2]}" if figure else "listed without a figure"
        print(f"{key:28s} {shown(value, unit)}{' (' + detail + ')' if detail else ''}, {bound_text(target, unit)}: {verdict}, {state}")
        if verdict == "missed" and key not in listed:
            failures.append(f"{key} is missed and {args.pending} does not list it")
        elif verdict == "missed" and figure:
            problem = row_problem(target, value, unit, figure, args.pending)
            if problem:
                failures.append(problem)
        if verdict == "met" and key in listed:
            failures.append(f"{key} is met, so its row in {args.pending} must go")

    for failure in failures:
        print(f"check_targets: FAIL, {failure}")
    print(f"check_targets: {counts['met']} met, {counts['missed']} missed, " + ("FAIL" if failures else "pass"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
