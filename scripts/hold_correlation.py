#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("FF", "SS")


def fail(message):
    print(f"hold_correlation: FAIL {message}")
    sys.exit(1)


CLASSES = {
    "stream": "stream inputs",
    "sram": "SRAM inputs",
    "scan": "scan hops",
    "egress": "drain and egress",
    "rest": "the rest",
}


END_CLASSES = {
    "stream": "stream ports",
    "csr": "AXI4-Lite ports",
    "sram": "SRAM inputs",
    "scan": "scan hops",
    "egress": "drain and egress",
    "mac": "multiply-accumulate",
    "other": "the rest",
}
STREAM_PORT = re.compile(r"^(rt|act|wgt|res)_")
SRAM_PIN = re.compile(r"^u_(act_bank|wgt_buf)[0-9]+\.u_ram/")


def end_class(endpoint, start):
    if SRAM_PIN.match(endpoint):
        return "sram"
    if endpoint.endswith("/SI"):
        return "scan"
    if STREAM_PORT.match(endpoint) or STREAM_PORT.match(start):
        return "stream"
    if endpoint.startswith("csr_") or start.startswith("csr_"):
        return "csr"
    if endpoint.startswith(("u_res_egress", "u_drain")):
        return "egress"
    if endpoint.startswith("u_mac_array"):
        return "mac"
    return "other"


def read_rows(path, columns):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    rows = []
    count = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if count is not None:
                fail(f"{path}:{number}: line after the end line")
            if len(fields) == 2 and fields[0] == "end" and fields[1].isdigit():
                count = int(fields[1])
            elif len(fields) == columns and fields[0]:
                rows.append(fields)
            else:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if count is not None and count != len(rows):
        fail(f"{path} lists {len(rows)} rows and its end line {count}")
    return rows, count is not None


def time_or_none(path, text):
    if text == "none":
        return None
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}: unparsed time {text}")
    if not math.isfinite(value):
        fail(f"{path}: time {text}")
    return value


def read_slacks(path):
    rows, ended = read_rows(path, 4)
    if not ended:
        fail(f"{path} has no end line, so it was cut short")
    if not rows:
        fail(f"{path} lists no endpoint")
    slacks = {}
    for endpoint, text, role, start in rows:
        slack = time_or_none(path, text)
        if slack is None:
            fail(f"{path}: {endpoint} has no slack")
        # names are compared without escapes, which sign-off's export of the layout can drop
        endpoint = endpoint.replace("\\", "")
        if endpoint not in slacks or slack < slacks[endpoint][0]:
            slacks[endpoint] = (slack, role, start.replace("\\", ""))
    return slacks


def removable_buffers(folder, side, classes_file, margin, sram_gain=0.0):
    rows, ended = read_rows(classes_file, 3)
    if not ended:
        fail(f"{classes_file} has no end line, so it was cut short")
    shares = {}
    for name, found, _ in rows:
        names = found.split(",")
        if not found or any(key not in CLASSES for key in names):
            fail(f"{classes_file}: {name} has classes '{found}'")
        shares[name] = {key: 1 / len(names) for key in names}
    if not shares:
        fail(f"{classes_file} lists no hold buffer")

    # slack through each buffer and its delay, per mode and corner
    slacks = {name: [] for name in shares}
    delays = {name: [] for name in shares}
    children = {name: set() for name in shares}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, f"{side}_{mode}_{corner}_buffers.tsv")
            buffer_rows, ended = read_rows(path, 4)
            if not ended:
                fail(f"{path} has no end line, so it was cut short")
            seen = set()
            for name, slack, delay, driven in buffer_rows:
                if name not in shares:
                    fail(f"{path}: {name} is no hold buffer of {classes_file}")
                seen.add(name)
                slack = time_or_none(path, slack)
                # an earlier SRAM clock gives its inputs' hold paths that much more slack
                if slack is not None and set(shares[name]) == {"sram"}:
                    slack += sram_gain
                slacks[name].append(slack)
                delays[name].append(time_or_none(path, delay) or 0.0)
                children[name].update(child for child in driven.split(",") if child)
            if seen != set(shares):
                fail(f"{path} lacks {len(set(shares) - seen)} hold buffers of {classes_file}")

    parents = {name: set() for name in shares}
    for name, driven in children.items():
        for child in driven:
            if child not in parents:
                fail(f"{child}, driven by {name}, is no hold buffer of {classes_file}")
            parents[child].add(name)

    def reach(name, links):
        found = set()
        waiting = list(links[name])
        while waiting:
            other = waiting.pop()
            if other not in found:
                found.add(other)
                waiting.extend(links[other])
        return found

    # A buffer goes when every buffer on its chain, upstream or down, keeps its
    # slack at every mode and corner after all delays removed so far on that
    # chain. Upstream slack is charged with every removal below it, since its
    # worst path may pass any of them.
    related = {name: reach(name, parents) | reach(name, children) for name in shares}
    sessions = len(MODES) * len(CORNERS)
    spent = {name: [0.0] * sessions for name in shares}

    def budget(name):
        return min((slack if slack is not None else math.inf) - delay
                   for slack, delay in zip(slacks[name], delays[name]))

    removed = []
    for name in sorted(shares, key=lambda name: (-budget(name), name)):
        chain = {name} | related[name]
        fits = all(slacks[other][k] is None or
                   slacks[other][k] - spent[other][k] - delays[name][k] >= margin
                   for other in chain for k in range(sessions))
        if fits:
            removed.append(name)
            for other in chain:
                for k in range(sessions):
                    spent[other][k] += delays[name][k]
    untimed = [name for name in shares if all(slack is None for slack in slacks[name])]
    return shares, removed, untimed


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


def setup_lines(folder, window):
    lines = ["", f"setup: sign-off minus flow setup slack at SS at endpoints where either timer reads under {window:g} ps, in ps", ""]
    lines.append(f"{'mode':6} {'class':22} {'count':>6} {'minimum':>8} {'median':>8} {'maximum':>8} {'flow worst':>10} {'sign-off worst':>14}")
    for mode in MODES:
        flow = read_slacks(os.path.join(folder, f"flow_{mode}_SS_setup.tsv"))
        signoff = read_slacks(os.path.join(folder, f"signoff_{mode}_SS_setup.tsv"))
        window_ends = sorted({end for end, (slack, _, _) in flow.items() if slack < window} |
                             {end for end, (slack, _, _) in signoff.items() if slack < window})
        missing = [end for end in window_ends if end not in flow or end not in signoff]
        if missing:
            fail(f"setup {mode}: {len(missing)} endpoints of the window are timed by one timer only, such as {missing[0]}")
        if not window_ends:
            lines.append(f"{mode:6} {'all':22} {0:6d}")
            continue
        groups = {"all": window_ends}
        for end in window_ends:
            groups.setdefault(end_class(end, flow[end][2]), []).append(end)
        for key in ["all"] + list(END_CLASSES):
            ends = groups.get(key)
            if not ends:
                continue
            differences = [signoff[end][0] - flow[end][0] for end in ends]
            title = "all" if key == "all" else END_CLASSES[key]
            lines.append(f"{mode:6} {title:22} {len(ends):6d} {min(differences):8.1f} {median(differences):8.1f} {max(differences):8.1f} "
                         f"{min(flow[end][0] for end in ends):10.1f} {min(signoff[end][0] for end in ends):14.1f}")
    return lines


def hold_class_lines(folder, window):
    lines = ["", f"hold by class: sign-off minus flow hold slack at FF at endpoints where either timer reads under {window:g} ps, in ps", ""]
    lines.append(f"{'mode':6} {'class':22} {'count':>6} {'minimum':>8} {'median':>8} {'maximum':>8} {'flow worst':>10} {'sign-off worst':>14}")
    for mode in MODES:
        flow = read_slacks(os.path.join(folder, f"flow_{mode}_FF.tsv"))
        signoff = read_slacks(os.path.join(folder, f"signoff_{mode}_FF.tsv"))
        ends = [end for end in sorted(set(flow) & set(signoff)) if min(flow[end][0], signoff[end][0]) < window]
        groups = {}
        for end in ends:
            groups.setdefault(end_class(end, flow[end][2]), []).append(end)
        for key, title in END_CLASSES.items():
            members = groups.get(key)
            if not members:
                continue
            differences = [signoff[end][0] - flow[end][0] for end in members]
            lines.append(f"{mode:6} {title:22} {len(members):6d} {min(differences):8.1f} {median(differences):8.1f} {max(differences):8.1f} "
                         f"{min(flow[end][0] for end in members):10.1f} {min(signoff[end][0] for end in members):14.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="hold slack of the flow's timer against sign-off's, per endpoint")
    parser.add_argument("folder", help="folder with flow_MODE_CORNER.tsv and signoff_MODE_CORNER.tsv")
    parser.add_argument("--window", type=float, default=30.0, help="hold slack under which an endpoint counts, in either timer, in ps")
    parser.add_argument("--worst", type=int, default=10, help="endpoints listed where sign-off reads less than the flow")
    parser.add_argument("--classes", help="hold_classes_buffers.tsv of the same layout, for the buffers that sign-off would not need")
    parser.add_argument("--margin", type=float, default=0.0, help="sign-off hold slack that a removal must leave, in ps")
    parser.add_argument("--sram-lead", type=float, default=0.0,
                        help="also count the flow's removals with every SRAM clocked this much earlier, in ps")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "settings_back.tcl"),
                        help="the flow's settings, which give its hold margin")
    parser.add_argument("--setup-window", type=float,
                        help="also compare setup at SS (flow_MODE_SS_setup.tsv, signoff_MODE_SS_setup.tsv) under this window, in ps")
    parser.add_argument("--report", help="file for the report, besides standard output")
    arguments = parser.parse_args()

    lines = [f"hold_correlation: sign-off minus flow hold slack at endpoints where either timer reads under {arguments.window:g} ps, in ps", ""]
    lines.append(f"{'mode':6} {'corner':6} {'count':>6} {'minimum':>8} {'1st pct':>8} {'median':>8} {'lower':>6} "
                 f"{'sign-off low':>12} {'no sign-off':>11} {'no flow':>8}")
    least = {}
    listings = []
    for mode in MODES:
        for corner in CORNERS:
            flow = read_slacks(os.path.join(arguments.folder, f"flow_{mode}_{corner}.tsv"))
            signoff = read_slacks(os.path.join(arguments.folder, f"signoff_{mode}_{corner}.tsv"))
            window = sorted({endpoint for endpoint, (slack, _, _) in flow.items() if slack < arguments.window} |
                            {endpoint for endpoint, (slack, _, _) in signoff.items() if slack < arguments.window})
            no_signoff = [endpoint for endpoint in window if endpoint not in signoff]
            no_flow = [endpoint for endpoint in window if endpoint not in flow]
            rows = [(signoff[endpoint][0] - flow[endpoint][0], endpoint) for endpoint in window
                    if endpoint in flow and endpoint in signoff]
            if not rows:
                fail(f"{mode} {corner}: no endpoint under {arguments.window:g} ps is timed by both")
            differences = [difference for difference, _ in rows]
            lower = sorted(row for row in rows if row[0] < 0)
            signoff_low = [endpoint for _, endpoint in rows if flow[endpoint][0] >= arguments.window]
            lines.append(f"{mode:6} {corner:6} {len(rows):6d} {min(differences):8.1f} {percentile(differences, 0.01):8.1f} "
                         f"{median(differences):8.1f} {len(lower):6d} {len(signoff_low):12d} {len(no_signoff):11d} {len(no_flow):8d}")
            if corner not in least or min(differences) < least[corner][0]:
                least[corner] = (min(differences), mode)
            listings.append(f"{mode} {corner}, endpoints where sign-off reads less than the flow:")
            if not lower:
                listings.append("    none")
            for difference, endpoint in lower[:arguments.worst]:
                listings.append(f"    {difference:6.1f}  flow {flow[endpoint][0]:6.1f}  sign-off {signoff[endpoint][0]:6.1f}  "
                                f"{endpoint} from {flow[endpoint][2]}")
    lines.append("")
    lines.append("count is the endpoints timed by both timers, lower those where sign-off reads less than the flow, and sign-off low")
    lines.append("those that only sign-off reads under the window. no sign-off counts endpoints of the window that sign-off does")
    lines.append("not time, and no flow those that the flow does not time.")
    for corner in CORNERS:
        difference, mode = least[corner]
        lines.append(f"{corner}: the least difference is {difference:.1f} ps ({mode}), so on this layout a flow hold margin of "
                     f"{max(0.0, -difference):.1f} ps would have kept every endpoint of the window at 0 or more at sign-off.")
    lines.extend(hold_class_lines(arguments.folder, arguments.window))
    if arguments.setup_window is not None:
        lines.extend(setup_lines(arguments.folder, arguments.setup_window))
    lines.append("")
    lines.extend(listings)

    if arguments.classes:
        flow_margin = None
        if not os.path.isfile(arguments.settings):
            fail(f"cannot read {arguments.settings}")
        with open(arguments.settings) as source:
            for line in source:
                fields = line.split()
                if fields[:2] == ["set", "hold_margin"] and len(fields) == 3:
                    flow_margin = time_or_none(arguments.settings, fields[2])
        if flow_margin is None:
            fail(f"{arguments.settings} sets no hold_margin")
        shares, flow_removed, _ = removable_buffers(arguments.folder, "flow", arguments.classes, flow_margin)
        _, removed, untimed = removable_buffers(arguments.folder, "signoff", arguments.classes, arguments.margin)
        choices = [(f"flow {flow_margin:g} ps", flow_removed), (f"sign-off {arguments.margin:g} ps", removed)]
        if arguments.sram_lead:
            _, earlier, _ = removable_buffers(arguments.folder, "flow", arguments.classes, flow_margin, arguments.sram_lead)
            choices.append((f"SRAMs {arguments.sram_lead:g} ps earlier", earlier))
        lines.append("")
        lines.append("hold buffers that timing would not need, in the flow's timer at its margin and in sign-off's at the margin given")
        lines.append("")
        lines.append(f"{'class':26} {'buffers':>8}" + "".join(f" {title:>24}" for title, _ in choices))
        for key, title in CLASSES.items():
            total = sum(share.get(key, 0.0) for share in shares.values())
            columns = []
            for _, chosen in choices:
                gone = sum(shares[name].get(key, 0.0) for name in chosen)
                columns.append(f"{gone:.1f} ({100 * gone / total:.0f}%)" if total else "--")
            lines.append(f"{title:26} {total:8.1f}" + "".join(f" {column:>24}" for column in columns))
        lines.append(f"{'total':26} {len(shares):8d}" + "".join(
            f" {f'{len(chosen)} ({100 * len(chosen) / len(shares):.0f}%)':>24}" for _, chosen in choices))
        lines.append("")
        lines.append("A buffer counts when the worst hold slack through it, less its own delay and wire and those of the buffers")
        lines.append("already counted on its chain, stays at the margin in every mode and corner. The estimate leaves out the")
        lines.append("change in the driver's load and slew once a buffer is gone.")
        if arguments.sram_lead:
            lines.append(f"With the SRAMs {arguments.sram_lead:g} ps earlier, each buffer whose chain ends only at SRAM inputs has that much")
            lines.append("more slack in every mode and corner, and the rest are counted at the flow's margin as before.")
        if untimed:
            lines.append(f"{len(untimed)} of the buffers lie on no hold path at sign-off in any mode or corner, such as {untimed[0]}.")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write(text + "\n")


if __name__ == "__main__":
    main()
