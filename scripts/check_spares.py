#!/usr/bin/env python3
"""Spare islands on a final layout: count by kind, ties, area and reach of every register."""

import argparse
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area-share-max", type=float, default=3.0)
    parser.add_argument("--used", action="store_true", help="spares whose inputs left the tie may be in use")
    args = parser.parse_args()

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
    for name, (master, x, y) in components.items():
        if SPARE.match(name) or not SEQUENTIAL.match(master):
            continue
        registers += 1
        for kind, points in free.items():
            distance = min(abs(x - px) + abs(y - py) for px, py in points) / units
            if distance > worst[0]:
                worst = (distance, name, kind)
    if registers == 0:
        fail("no register found")
    print(f"check_spares: {registers} registers, farthest {worst[0]:.1f} um from a free {worst[2]} ({worst[1]}), reach {reach:.0f} um")
    if worst[0] > reach and not args.used:
        status = 1
    elif worst[0] > reach:
        print("check_spares: the spares in use leave some registers beyond the reach, which a later fix must allow for")

    print("check_spares: " + ("pass" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
