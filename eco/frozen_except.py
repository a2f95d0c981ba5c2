#!/usr/bin/env python3
import argparse
import re
import sys

FILL = re.compile(r"^FILLER")


def fail(message):
    print(f"frozen_except: FAIL: {message}")
    sys.exit(1)


def read_removals(path):
    removals = {}
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            if len(words) != 3:
                fail(f"{path}: cannot read '{line.strip()}'")
            removals[words[0]] = words[1]
    if not removals:
        fail(f"{path} lists no cell")
    return removals


def read_sinks(patch_tcl):
    sinks = [match.group(1) for match in re.finditer(r"^eco_register \{(\S+)\}", open(patch_tcl).read(), re.M)]
    if not sinks:
        fail(f"{patch_tcl} adds no register")
    return sorted(sinks)


def placed_cells(def_path):
    names = set()
    inside = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            if not FILL.match(words[2]):
                names.add(words[1].replace("\\", ""))
    if not names:
        fail(f"no components in {def_path}")
    return names


def block(removals, sinks, reasons):
    lines = ["except = ["]
    for kind in reasons:
        names = sorted(name for name, found in removals.items() if found == kind)
        lines.append(f"  # {reasons[kind]}")
        lines += [f'  "{name}",' for name in names]
    lines.append("  # the new registers, sinks that the ECO adds to the clock tree, and their leaf buffer")
    lines += [f'  "{name}",' for name in sinks]
    lines.append('  "rev2_clock_leaf",')
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("removals")
    parser.add_argument("patch_tcl")
    parser.add_argument("config")
    parser.add_argument("--write", action="store_true")
    parser.add_argument("--start-def")
    parser.add_argument("--final-def")
    args = parser.parse_args()

    removals = read_removals(args.removals)
    reasons = {}
    for line in open(args.removals):
        match = re.match(r"# (\w+): (.*)", line)
        if match:
            reasons[match.group(1)] = match.group(2)
    unknown = sorted(set(removals.values()) - set(reasons))
    if unknown:
        fail(f"{args.removals} gives no reason for the class {unknown[0]}")
    sinks = read_sinks(args.patch_tcl)
    text = open(args.config).read()
    match = re.search(r"^except = \[(?:\]|.*?^\])", text, re.M | re.S)
    if not match:
        fail(f"{args.config} has no except list")
    wanted = block(removals, sinks, reasons)
    if args.write:
        open(args.config, "w").write(text[:match.start()] + wanted + text[match.end():])
        print(f"frozen_except: wrote {len(removals)} removed cells and {len(sinks)} new sinks to {args.config}")
        return
    failed = []

    # the layout's removals against the list
    if args.start_def and args.final_def:
        start = placed_cells(args.start_def)
        removed = start - placed_cells(args.final_def)
        extra = sorted(removed - set(removals))
        kept = sorted(set(removals) - removed)
        for name in extra:
            print(f"frozen_except: {name} removed from the layout but not in {args.removals}")
        for name in kept:
            print(f"frozen_except: {name} in {args.removals} but {'still in the layout' if name in start else 'not a start cell'}")
        if extra or kept:
            failed.append(f"the layout removed {len(removed)} start cells, {len(extra)} of them unlisted, and {len(kept)} listed cells were not removed")
        else:
            print(f"frozen_except: pass, the layout removed exactly the {len(removed)} start cells of {args.removals}")

    if match.group(0) != wanted:
        failed.append(f"{args.config} does not list the {len(removals)} removals of {args.removals} and the {len(sinks)} new sinks")
    else:
        print(f"frozen_except: pass, {args.config} lists the {len(removals)} removals of {args.removals} and the {len(sinks)} new sinks")
    for message in failed:
        print(f"frozen_except: FAIL: {message}")
    sys.exit(1 if failed else 0)

if __name__ == "__main__":
    main()
