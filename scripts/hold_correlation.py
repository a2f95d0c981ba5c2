#!/usr/bin/env python3
import argparse
import math
import os
import sys

MODES = ("func", "shift")
CORNERS = ("FF", "SS")


def fail(message):
    print(f"hold_correlation: FAIL {message}")
    sys.exit(1)


def read_slacks(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    slacks = {}
    count = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if count is not None:
                fail(f"{path}:{number}: line after the end line")
            if len(fields) == 2 and fields[0] == "end" and fields[1].isdigit():
                count = int(fields[1])
                continue
            if len(fields) != 4 or not fields[0]:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            try:
                slack = float(fields[1])
            except ValueError:
                fail(f"{path}:{number}: unparsed slack: {line.rstrip()}")
            if not math.isfinite(slack):
                fail(f"{path}:{number}: slack {fields[1]}")
            # sign-off's layout unescapes the names that the router escapes
            endpoint = fields[0].replace("\\", "")
            if endpoint not in slacks or slack < slacks[endpoint][0]:
                slacks[endpoint] = (slack, fields[2], fields[3].replace("\\", ""))
    if count is None:
        fail(f"{path} has no end line, so it was cut short")
    lines = number - 1
    if count != lines:
        fail(f"{path} lists {lines} endpoints and its end line {count}")
    if not slacks:
        fail(f"{path} lists no endpoint")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    rank = max(1, math.ceil(share * len(ordered)))
    return ordered[rank - 1]


def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    if len(ordered) % 2:
        return ordered[middle]
    return (ordered[middle - 1] + ordered[middle]) / 2


def main():
    parser = argparse.ArgumentParser(description="hold slack of the flow's timer against sign-off's, per endpoint")
    parser.add_argument("folder", help="folder with flow_MODE_CORNER.tsv and signoff_MODE_CORNER.tsv")
    parser.add_argument("--window", type=float, default=30.0, help="flow hold slack under which endpoints count, in ps")
    parser.add_argument("--worst", type=int, default=10, help="endpoints listed where sign-off reads less than the flow")
    parser.add_argument("--report", help="file for the report, besides standard output")
    arguments = parser.parse_args()

    lines = [f"hold_correlation: sign-off minus flow hold slack at endpoints with flow slack under {arguments.window:g} ps, in ps", ""]
    lines.append(f"{'mode':6} {'corner':6} {'count':>6} {'minimum':>8} {'1st pct':>8} {'median':>8} {'lower':>6} {'no sign-off':>11} {'sign-off only':>13}")
    lowest = None
    listings = []
    for mode in MODES:
        for corner in CORNERS:
            flow = read_slacks(os.path.join(arguments.folder, f"flow_{mode}_{corner}.tsv"))
            signoff = read_slacks(os.path.join(arguments.folder, f"signoff_{mode}_{corner}.tsv"))
            window = [endpoint for endpoint, (slack, _, _) in flow.items() if slack < arguments.window]
            unmatched = [endpoint for endpoint in window if endpoint not in signoff]
            extra = [endpoint for endpoint in signoff if endpoint not in flow]
            rows = []
            for endpoint in window:
                if endpoint in signoff:
                    rows.append((signoff[endpoint][0] - flow[endpoint][0], endpoint))
            if not rows:
                fail(f"{mode} {corner}: no endpoint under {arguments.window:g} ps is timed at sign-off")
            differences = [difference for difference, _ in rows]
            lower = sorted(row for row in rows if row[0] < 0)
            lines.append(f"{mode:6} {corner:6} {len(rows):6d} {min(differences):8.1f} {percentile(differences, 0.01):8.1f} "
                         f"{median(differences):8.1f} {len(lower):6d} {len(unmatched):11d} {len(extra):13d}")
            if lowest is None or min(differences) < lowest[0]:
                lowest = (min(differences), mode, corner)
            listings.append(f"{mode} {corner}, endpoints where sign-off reads less than the flow:")
            if not lower:
                listings.append("    none")
            for difference, endpoint in lower[:arguments.worst]:
                listings.append(f"    {difference:6.1f}  flow {flow[endpoint][0]:6.1f}  sign-off {signoff[endpoint][0]:6.1f}  "
                                f"{endpoint} from {flow[endpoint][2]}")
    lines.append("")
    lines.append("lower counts endpoints where sign-off reads less than the flow; no sign-off counts endpoints of the window that")
    lines.append("sign-off does not time, and sign-off only the endpoints that sign-off times and the flow does not.")
    lines.append(f"The least difference is {lowest[0]:.1f} ps ({lowest[1]} {lowest[2]}): on this layout a flow hold margin of "
                 f"{-lowest[0]:.1f} ps would have kept every endpoint of the window at 0 or more at sign-off.")
    lines.append("")
    lines.extend(listings)
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write(text + "\n")


if __name__ == "__main__":
    main()
