#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_i(\d+)_")


def fail(message):
    print(f"check_spares: FAIL, {message}")
    sys.exit(1)


def read_settings(path):
    script = (
        f"source {path}\n"
        "puts \"mix [concat {*}$spare_mix]\"\n"
        "puts \"islands [llength $spare_islands]\"\n"
        "puts \"reach $spare_reach_um\"\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        key, _, rest = line.partition(" ")
        values[key] = rest.split()
    if set(values) != {"mix", "islands", "reach"} or len(values["mix"]) % 2:
        fail(f"unreadable spare settings in {path}")
    mix = {values["mix"][i]: int(values["mix"][i + 1]) for i in range(0, len(values["mix"]), 2)}
    return mix, int(values["islands"][0]), float(values["reach"][0])


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    components = {}
    connections = {}
    units = None
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                statement = ""
                continue
            if section is None:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.S)
                if not match:
                    fail(f"unparsed component in {path}: {text.strip()[:80]}")
                name, master, _, x, y = match.groups()
                components[name.replace("\\", "")] = (master, int(x), int(y))
            else:
                head = re.match(r"\s*-\s+(\S+)", text)
                if not head:
                    fail(f"unparsed net in {path}: {text.strip()[:80]}")
                net = head.group(1).replace("\\", "")
                body = text.split("+", 1)[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
                    connections[(inst.replace("\\", ""), pin)] = net
    if units is None or not components:
        fail(f"no units or components in {path}")
    return components, connections, units


def read_marks(path):
    marks = {"instance": {}, "net": {}}
    try:
        with open(path) as marks_file:
            lines = marks_file.read().splitlines()
    except OSError as error:
        fail(f"cannot read the don't-touch marks: {error}")
    for line in lines:
        words = line.split()
        if len(words) != 3 or words[0] not in marks or words[2] not in ("0", "1"):
            fail(f"unparsed line in {path}: {line[:80]}")
        marks[words[0]][words[1]] = words[2] == "1"
    if not marks["instance"] or not marks["net"]:
        fail(f"no spare instance or tie net in {path}")
    return marks


def read_pending(path):
    rows = {}
    try:
        with open(path) as pending:
            for line in pending:
                words = line.split(None, 1)
                if words and not words[0].startswith("#"):
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    except OSError as error:
        fail(f"cannot read the pending list: {error}")
    return rows


# a reach row opens with the farthest distance and the count beyond reach, as this check prints them
def row_problem(key, text, pending, farthest, count):
    match = re.match(r"([0-9]+(?:\.[0-9]+)?) um and ([0-9][0-9,]*) registers? beyond reach\b", text)
    if not match:
        return f"the row of {key} in {pending} does not open with the farthest distance and the count beyond reach"
    row_farthest = float(match.group(1))
    row_count = int(match.group(2).replace(",", ""))
    if f"{row_farthest:.1f}" == f"{farthest:.1f}" and row_count == count:
        return None
    run = f"{farthest:.1f} um and {count} registers beyond reach"
    row = f"{row_farthest:.1f} um and {row_count}"
    if round(farthest, 1) > round(row_farthest, 1) or count > row_count:
        return f"{run}, worse than the {row} that the row of {key} in {pending} gives"
    return f"{run}, where the row of {key} in {pending} gives {row}, so the row must open with the run's figures"


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area-share-max", type=float, default=3.0)
    parser.add_argument("--used", action="store_true", help="spares whose inputs left the tie may be in use")
    parser.add_argument("--marks", required=True, help="don't-touch marks of the spares, as the layout database holds them")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key", help="pending key under which a reach miss after --used is listed")
    parser.add_argument("--report", help="file for the figures, one name and value a line")
    parser.add_argument("--units", action="store_true", help="print each unit's registers and placed centre")
    args = parser.parse_args()
    if args.used and not args.key:
        fail("--used needs the pending key of the reach (--key)")
    if args.report and os.path.exists(args.report):
        os.remove(args.report)

    mix, islands, reach = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    components, connections, units = read_def(args.def_file)

    # spares by island and kind
    found = {}
    spare_area = 0.0
    cell_area = 0.0
    for name, (master, x, y) in components.items():
        if master not in sizes:
            if SPARE.match(name) or not master.startswith("fakeram"):
                fail(f"no LEF size for {master}")
            continue
        width, height = sizes[master]
        if PHYSICAL.match(master):
            continue
        cell_area += width * height
        match = SPARE.match(name)
        if match:
            spare_area += width * height
            found.setdefault(int(match.group(1)), {}).setdefault(master, []).append(name)

    status = 0
    if len(found) != islands:
        print(f"check_spares: {len(found)} islands, {islands} planned")
        status = 1
    for island in range(islands):
        kinds = found.get(island, {})
        for master, count in mix.items():
            have = len(kinds.get(master, []))
            if have != count:
                print(f"check_spares: island {island:02d} has {have} {master}, {count} planned")
                status = 1
    total = sum(len(names) for kinds in found.values() for names in kinds.values())
    print(f"check_spares: {total} spare cells in {len(found)} islands, {islands * sum(mix.values())} planned")

    # ties: every spare input on its island's TIELO output, unless the spare is in use
    pins_of = {}
    for (inst, pin), net in connections.items():
        pins_of.setdefault(inst, []).append((pin, net))
    used = []
    for island, kinds in sorted(found.items()):
        tie_net = f"spare_i{island:02d}_tielo"
        for master, names in sorted(kinds.items()):
            for name in names:
                pins = pins_of.get(name, [])
                inputs = [pin for pin, net in pins if pin not in ("Y", "QN", "Q", "H", "L", "CLK", "VDD", "VSS")]
                off_tie = [pin for pin in inputs if connections.get((name, pin)) != tie_net]
                output_loaded = [pin for pin, net in pins if pin in ("Y", "QN", "Q", "H")]
                if off_tie or output_loaded:
                    used.append(name)
                clock = connections.get((name, "CLK"))
                if SEQUENTIAL.match(master) and (clock is None or clock == tie_net):
                    print(f"check_spares: {name} has no clock")
                    status = 1
    if used and not args.used:
        print(f"check_spares: {len(used)} spares not held at their ties, first {used[0]}")
        status = 1
    print(f"check_spares: {len(used)} spares in use")

    # don't-touch marks: free combinational spares, ties and tie nets held, flip-flops free for the tree builder
    marks = read_marks(args.marks)
    spares = {name for kinds in found.values() for names in kinds.values() for name in names}
    if set(marks["instance"]) != spares:
        fail(f"the marks in {args.marks} name other spares than {args.def_file}")
    unheld = []
    for name in sorted(spares):
        master = components[name][0]
        if SEQUENTIAL.match(master) and marks["instance"][name]:
            print(f"check_spares: {name} is marked don't-touch, which keeps the tree builder off its clock")
            status = 1
        elif not SEQUENTIAL.match(master) and not marks["instance"][name] and name not in used:
            unheld.append(name)
    if unheld:
        print(f"check_spares: {len(unheld)} free spares without a don't-touch mark, first {unheld[0]}")
        status = 1
    islands_in_use = {int(SPARE.match(name).group(1)) for name in used}
    open_ties = []
    for island in sorted(found):
        tie_net = f"spare_i{island:02d}_tielo"
        if tie_net not in marks["net"]:
            fail(f"no mark for {tie_net} in {args.marks}")
        if not marks["net"][tie_net]:
            open_ties.append((island, tie_net))
    for island, tie_net in open_ties:
        if args.used and island in islands_in_use:
            print(f"check_spares: {tie_net} has no don't-touch mark, in an island with spares in use")
        else:
            print(f"check_spares: {tie_net} has no don't-touch mark")
            status = 1
    held = sum(1 for name in spares if marks["instance"][name])
    print(f"check_spares: {held} spares and {len(marks['net']) - len(open_ties)} tie nets marked don't-touch")

    # area
    share = 100.0 * spare_area / cell_area if cell_area else 100.0
    print(f"check_spares: {spare_area:.2f} um2 of spares, {share:.2f}% of {cell_area:.1f} um2 of cells (at most {args.area_share_max:.0f}%)")
    if share > args.area_share_max:
        status = 1

    # reach: each register to the nearest free spare of each kind
    free = {master: [] for master in mix}
    for kinds in found.values():
        for master, names in kinds.items():
            for name in names:
                if name not in used and master in free:
                    _, x, y = components[name]
                    free[master].append((x, y))
    if any(not points for points in free.values()):
        fail("a spare kind has no free cell left")
    worst = (0.0, None, None)
    registers = 0
    beyond = collections.Counter()
    placed = {}
    for name, (master, x, y) in components.items():
        if SPARE.match(name) or not SEQUENTIAL.match(master):
            continue
        registers += 1
        placed.setdefault(unit_of(name), []).append((x, y))
        nearest = {kind: min(abs(x - px) + abs(y - py) for px, py in points) / units for kind, points in free.items()}
        kind = max(nearest, key=nearest.get)
        if nearest[kind] > worst[0]:
            worst = (nearest[kind], name, kind)
        if nearest[kind] > reach:
            beyond[unit_of(name)] += 1
    if registers == 0:
        fail("no register found")
    print(f"check_spares: {registers} registers, farthest {worst[0]:.1f} um from a free {worst[2]} ({worst[1]}), reach {reach:.0f} um")

    # a register beyond reach after --used only with its miss listed
    by_unit = ", ".join(f"{unit} {count}" for unit, count in sorted(beyond.items(), key=lambda item: (-item[1], item[0])))
    if beyond:
        print(f"check_spares: {sum(beyond.values())} registers beyond reach: {by_unit}")
    if args.used:
        rows = read_pending(args.pending)
        listed = args.key in rows
        problem = row_problem(args.key, rows[args.key], args.pending, worst[0], sum(beyond.values())) if beyond and listed else None
        if problem:
            print(f"check_spares: {problem}")
            status = 1
        elif beyond and listed:
            print(f"check_spares: the miss is listed under {args.key} in {args.pending}, at the run's figures")
        elif beyond:
            print(f"check_spares: the miss is not listed under {args.key} in {args.pending}")
            status = 1
        elif listed:
            print(f"check_spares: {args.key} is listed in {args.pending}, but every register is within reach")
            status = 1
    elif beyond:
        status = 1

    if args.units:
        centres = {}
        for island, kinds in found.items():
            points = [components[name][1:] for names in kinds.values() for name in names]
            centres[island] = (sum(px for px, _ in points) / len(points) / units, sum(py for _, py in points) / len(points) / units)
        for unit, points in sorted(placed.items(), key=lambda item: -len(item[1])):
            x = sum(px for px, _ in points) / len(points) / units
            y = sum(py for _, py in points) / len(points) / units
            distance, island = min((abs(cx - x) + abs(cy - y), island) for island, (cx, cy) in centres.items())
            print(f"check_spares: unit {unit}, {len(points)} registers, centre ({x:.1f}, {y:.1f}) um, island {island:02d} at {distance:.1f} um")

    if args.report:
        figures = [
            ("spare_cells", total),
            ("islands", len(found)),
            ("spares_in_use", len(used)),
            ("spare_area_um2", f"{spare_area:.2f}"),
            ("cell_area_um2", f"{cell_area:.1f}"),
            ("share_pct", f"{share:.2f}"),
            ("registers", registers),
            ("farthest_um", f"{worst[0]:.1f}"),
            ("reach_um", f"{reach:g}"),
            ("beyond_reach", sum(beyond.values())),
        ] + [(f"beyond_reach_{unit}", count) for unit, count in sorted(beyond.items())]
        with open(args.report, "w") as report:
            report.writelines(f"{name} {value}\n" for name, value in figures)

    print("check_spares: " + ("pass" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
