#!/usr/bin/env python3
"""The [frozen] except list of revision 2's sign-off configuration, from the ECO's patch summary."""
import argparse
import re
import sys


def names(patch_cells):
    removed = []
    sinks = []
    for line in open(patch_cells):
        words = line.split()
        if len(words) < 3:
            continue
        if words[0] == "removed":
            removed.append(words[1])
        elif words[0] == "added" and words[2].startswith("SDFH"):
            sinks.append(words[1].replace("\\", ""))
    return sorted(removed), sorted(sinks)


def block(removed, sinks):
    lines = ["except = ["]
    lines.append("  # start cells of the old read decode and its hold buffers, removed by the patch")
    lines += [f'  "{name}",' for name in removed]
    lines.append("  # the new registers, sinks that the ECO adds to the clock tree")
    lines += [f'  "{name}",' for name in sinks]
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch_cells")
    parser.add_argument("config")
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()
    removed, sinks = names(args.patch_cells)
    if not removed and not sinks:
        print(f"frozen_except: FAIL: {args.patch_cells} names no removed cell and no new register")
        sys.exit(1)
    text = open(args.config).read()
    match = re.search(r"^except = \[(?:\]|.*?^\])", text, re.M | re.S)
    if not match:
        print(f"frozen_except: FAIL: {args.config} has no except list")
        sys.exit(1)
    wanted = block(removed, sinks)
    if args.write:
        open(args.config, "w").write(text[:match.start()] + wanted + text[match.end():])
        print(f"frozen_except: wrote {len(removed)} removed cells and {len(sinks)} new sinks to {args.config}")
    elif match.group(0) != wanted:
        print(f"frozen_except: FAIL: {args.config} does not list the {len(removed)} removed cells and {len(sinks)} new sinks of {args.patch_cells}")
        sys.exit(1)
    else:
        print(f"frozen_except: pass, {args.config} lists the {len(removed)} removed cells and {len(sinks)} new sinks of the patch")


if __name__ == "__main__":
    main()
