#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def fail(message):
    print(f"rerouted_nets: FAIL: {message}")
    sys.exit(1)


# each signal net's wiring, pins aside, from a DEF's NETS section
def wiring(path):
    nets = {}
    inside = False
    name = None
    text = []
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match and name is None:
            name = match.group(1).replace("\\", "")
            text = []
        text.append(line.strip())
        if line.rstrip().endswith(";") and name is not None:
            joined = " ".join(text)
            at = joined.find("+ ROUTED")
            nets[name] = joined[at:] if at >= 0 else ""
            name = None
    if not nets:
        fail(f"no nets in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("routed_nets", help="the ECO's touched nets with their causes")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    causes = {}
    for line in open(args.routed_nets):
        words = line.split(None, 2)
        if len(words) == 3:
            causes[words[0].replace("\\", "")] = (words[1], re.sub(r" on .*", "", words[2].strip()))
    if not causes:
        fail(f"{args.routed_nets} lists no net")
    start = wiring(args.start_def)
    final = wiring(args.final_def)
    rerouted = sorted(name for name in start if name in final and start[name] != final[name])
    new = sorted(name for name in final if name not in start)
    removed = sorted(name for name in start if name not in final)
    tally = collections.Counter()
    with open(args.report, "w") as file:
        for name in rerouted:
            cause = causes[name][1] if name in causes else "moved beside a touched net"
            tally[cause] += 1
            file.write(f"{name} {cause}\n")
    touched_start = sum(1 for kind, _ in causes.values() if kind == "start")
    print(f"rerouted_nets: {len(rerouted)} start nets rerouted, {touched_start} of them touched by the ECO; "
          f"{len(new)} new nets and {len(removed)} removed; {len(rerouted) + len(new) + len(removed)} in all")
    for cause, count in tally.most_common():
        print(f"rerouted_nets: {count} start nets, {cause}")


if __name__ == "__main__":
    main()
