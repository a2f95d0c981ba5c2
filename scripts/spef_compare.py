#!/usr/bin/env python3
import argparse
import os
import sys

# header lines that name the writer and the time, and differ between any two runs
WRITER_KEYS = ("*DATE", "*VENDOR", "*PROGRAM", "*VERSION")


def fail(message):
    print(f"spef_compare: FAIL {message}")
    sys.exit(1)


def split_header(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"cannot read {path}")
    source = open(path, encoding="ascii", errors="replace")
    header = []
    for line in source:
        if line.startswith("*NAME_MAP"):
            return header, source, line
        header.append(line)
        if len(header) > 100:
            break
    fail(f"{path} has no *NAME_MAP within its first 100 lines, so its header cannot be told from its body")


def compare(handoff, signoff, corner, shown):
    header_a, body_a, first_a = split_header(handoff)
    header_b, body_b, first_b = split_header(signoff)
    kept_a = [line for line in header_a if not line.startswith(WRITER_KEYS)]
    kept_b = [line for line in header_b if not line.startswith(WRITER_KEYS)]
    faults = []
    if kept_a != kept_b:
        faults.append("the headers differ beyond the writer and the date")

    lines = 0
    differing = 0
    line_a, line_b = first_a, first_b
    while line_a or line_b:
        lines += 1
        if line_a != line_b:
            differing += 1
            if differing <= shown:
                faults.append(f"line {len(header_a) + lines}: {line_a.strip() or 'end of file'} | {line_b.strip() or 'end of file'}")
        line_a = body_a.readline()
        line_b = body_b.readline()
    body_a.close()
    body_b.close()
    if lines < 2:
        fail(f"{corner}: no body past the header")

    if faults or differing:
        print(f"spef_compare: {corner} FAIL, {differing} of {lines} lines past the header differ ({handoff} against {signoff})")
        for fault in faults:
            print(f"spef_compare: {corner}   {fault}")
        return False
    print(f"spef_compare: {corner} pass, {lines} lines past the header equal ({handoff} against {signoff})")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", help="the hand-off SPEF")
    parser.add_argument("parasitics", help="sign-off's parasitics folder, with CORNER.spef")
    parser.add_argument("corners", nargs="+", help="the corners that sign-off extracts")
    parser.add_argument("--shown", type=int, default=5, help="differing lines printed for each corner")
    arguments = parser.parse_args()

    passed = [compare(arguments.handoff, os.path.join(arguments.parasitics, f"{corner}.spef"), corner, arguments.shown)
              for corner in arguments.corners]
    if not all(passed):
        print(f"spef_compare: FAIL at {len(passed) - sum(passed)} of {len(passed)} corners")
        sys.exit(1)
    print(f"spef_compare: pass at every corner ({' '.join(arguments.corners)})")


if __name__ == "__main__":
    main()
