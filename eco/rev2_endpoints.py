#!/usr/bin/env python3
import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")


def fail(message):
    print(f"rev2_endpoints: FAIL: {message}")
    sys.exit(1)


# the new registers' data pins and the changed registers' rewired pins, from the patch
def endpoints(patch_tcl):
    ends = {}
    for line in open(patch_tcl):
        match = re.match(r"eco_register \{(\S+)\} ", line)
        if match:
            ends[f"{match.group(1)}/D"] = "new"
        match = re.match(r"eco_reconnect \{(\S+)\} (\w+) ", line)
        if match:
            ends[f"{match.group(1)}/{match.group(2)}"] = "changed"
    if not ends:
        fail(f"{patch_tcl} names no endpoint")
    return ends


# worst setup and hold slack at each endpoint in sign-off's own timing output, in ps
def signoff_slacks(run, mode, corner):
    path = os.path.join(run, "timing", mode, corner, "sta.tsv")
    if not os.path.exists(path):
        fail(f"no {path}")
    slacks = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "slack" and len(words) >= 6:
            side, pin = words[1], words[5].replace("\\", "")
            value = float(words[4]) * 1000
            key = (pin, side)
            slacks[key] = min(value, slacks.get(key, value))
    if not slacks:
        fail(f"{path} holds no slack")
    return slacks


def flow_slacks(path):
    slacks = {}
    for line in open(path):
        words = line.split()
        if len(words) == 5 and words[0] == "flow_slack":
            _, scene, side, pin, value = words
            slacks[(scene, pin.replace("\\", ""), side)] = float(value)
    if not slacks:
        fail(f"{path} holds no slack")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch_tcl")
    parser.add_argument("signoff_run")
    parser.add_argument("--report", required=True)
    parser.add_argument("--flow", nargs="*", default=[], help="NAME=FILE of the flow timer's slacks, for comparison")
    args = parser.parse_args()

    ends = endpoints(args.patch_tcl)
    counts = {kind: sum(1 for found in ends.values() if found == kind) for kind in ("new", "changed")}
    lines = [f"# sign-off's slack in ps at revision 2's {counts['new']} new and {counts['changed']} changed endpoints, "
             f"from {args.signoff_run}/timing/MODE/CORNER/sta.tsv"]
    table = {}
    for mode in MODES:
        for corner in CORNERS:
            slacks = signoff_slacks(args.signoff_run, mode, corner)
            for side, check in (("max", "setup"), ("min", "hold")):
                missing = [pin for pin in ends if (pin, side) not in slacks]
                if missing and mode == "func":
                    fail(f"{len(missing)} endpoints untimed for {check} in {mode} at {corner}, first {missing[0]}")
                timed = {pin: slacks[(pin, side)] for pin in ends if (pin, side) in slacks}
                for kind in ("new", "changed"):
                    values = [(value, pin) for pin, value in timed.items() if ends[pin] == kind]
                    if values:
                        worst = min(values)
                        print(f"rev2_endpoints: {mode} {corner} {check}, {kind} endpoints: {len(values)} timed, "
                              f"worst {worst[0]:+.1f} ps at {worst[1]}")
                    else:
                        print(f"rev2_endpoints: {mode} {corner} {check}, {kind} endpoints: none timed")
                for pin, value in timed.items():
                    table[(pin, mode, corner, check)] = value

    lines.append("endpoint kind " + " ".join(f"{mode}_{corner}_{check}" for mode in MODES for corner in CORNERS
                                              for check in ("setup", "hold")))
    for pin in sorted(ends):
        cells = [f"{table[(pin, mode, corner, check)]:+.1f}" if (pin, mode, corner, check) in table else "--"
                 for mode in MODES for corner in CORNERS for check in ("setup", "hold")]
        lines.append(f"{pin} {ends[pin]} " + " ".join(cells))

    # the flow's timer against sign-off's, endpoint by endpoint, func mode
    for item in args.flow:
        name, path = item.split("=", 1)
        flow = flow_slacks(path)
        lines.append(f"# flow timer '{name}' ({path}) against sign-off, func mode, ps: flow, sign-off, sign-off less flow")
        for corner, side, check in (("SS", "max", "setup"), ("FF", "min", "hold")):
            scene = f"{corner.lower()}_func"
            gaps = []
            for pin in sorted(ends):
                if (scene, pin, side) in flow and (pin, "func", corner, check) in table:
                    ours = flow[(scene, pin, side)]
                    theirs = table[(pin, "func", corner, check)]
                    gaps.append(theirs - ours)
                    lines.append(f"{name} {corner} {check} {pin} {ours:+.1f} {theirs:+.1f} {theirs - ours:+.1f}")
            if not gaps:
                fail(f"no endpoint timed by both for {check} at {corner} in '{name}'")
            gaps.sort()
            print(f"rev2_endpoints: flow timer '{name}' at {corner} {check}: sign-off reads {gaps[0]:+.1f} to {gaps[-1]:+.1f} ps "
                  f"against it, median {gaps[len(gaps) // 2]:+.1f} ps, over {len(gaps)} endpoints")
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
