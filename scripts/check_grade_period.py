#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib


def fail(message):
    print(f"grade_period: FAIL {message}")
    sys.exit(1)


def sdc_period(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = re.findall(r"^\s*set\s+::clk_period_ps\s+(\S+)\s*$", text, re.M)
    if len(found) != 1:
        fail(f"{path} sets clk_period_ps {len(found)} times, not once")
    try:
        return float(found[0])
    except ValueError:
        fail(f"{path} sets clk_period_ps to {found[0]}")


def config_period(path, mode):
    try:
        with open(path, "rb") as source:
            config = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    modes = [entry for entry in config.get("mode", []) if entry.get("name") == mode]
    if len(modes) != 1:
        fail(f"{path} has {len(modes)} modes named {mode}")
    value = modes[0].get("vars", {}).get("clk_period_ps")
    if value is None:
        fail(f"{path} gives mode {mode} no clk_period_ps")
    try:
        return float(value)
    except ValueError:
        fail(f"{path} gives clk_period_ps as {value}")


def design_periods(path):
    try:
        with open(path) as source:
            design = json.load(source)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    periods = {}
    for clock in design.get("clocks", []):
        for key in ("period_ns", "target_ns"):
            if key not in clock:
                fail(f"{path}: clock {clock.get('port')} has no {key}")
        if clock["period_ns"] != clock["target_ns"]:
            fail(f"{path}: clock {clock.get('port')} has period {clock['period_ns']} ns and target {clock['target_ns']} ns")
        periods[clock.get("port")] = clock["period_ns"] * 1000.0
    for port in ("clk", "ctl_clk"):
        if port not in periods:
            fail(f"{path} gives no period for {port}")
    return periods


def main():
    parser = argparse.ArgumentParser(description="the grade's period in its constraints, sign-off configuration and design description")
    parser.add_argument("sdc")
    parser.add_argument("config")
    parser.add_argument("design")
    parser.add_argument("--mode", default="func")
    arguments = parser.parse_args()

    constraints = sdc_period(arguments.sdc)
    configured = config_period(arguments.config, arguments.mode)
    periods = design_periods(arguments.design)
    print(f"grade_period: clk {constraints:g} ps in {arguments.sdc}, {configured:g} ps in {arguments.config}, "
          f"{periods['clk']:g} ps in {arguments.design}; ctl_clk {periods['ctl_clk']:g} ps")
    if not constraints == configured == periods["clk"]:
        fail("the three files give different clk periods")
    if abs(periods["ctl_clk"] - 2 * periods["clk"]) > 1e-6:
        fail("ctl_clk is not clk divided by two")
    print("grade_period: pass")


if __name__ == "__main__":
    main()
