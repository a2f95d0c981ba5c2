#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"sram_read_load: FAIL, {message}")
    sys.exit(1)


# total capacitance of every net that a pin of the given cell drives, by instance
def read_loads(path, cell, pin):
    names = {}
    loads = {}
    net_cap = None
    in_map = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"(\*\d+) (\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    fail(f"{path}: cannot read {line.strip()}")
                net_cap = float(words[2])
                continue
            if net_cap is not None and line.startswith("*I "):
                words = line.split()
                if len(words) >= 5 and words[2] == "O" and words[3] == "*D" and words[4] == cell:
                    instance, _, driver_pin = words[1].rpartition(":")
                    if re.fullmatch(rf"{pin}\[\d+\]", driver_pin):
                        loads.setdefault(names.get(instance, instance), []).append(net_cap)
            if line.startswith("*END"):
                net_cap = None
    if not loads:
        fail(f"{path} has no net driven by {pin} of a {cell}")
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef", help="the layout's parasitics")
    parser.add_argument("--cell", required=True, help="the SRAM whose outputs are measured")
    parser.add_argument("--reference", required=True, help="the reference layout's parasitics")
    parser.add_argument("--reference-cell", required=True)
    parser.add_argument("--reference-instance", required=True, help="the SRAM whose mean load per net is the bound")
    parser.add_argument("--pin", default="rd_out")
    args = parser.parse_args()

    reference = read_loads(args.reference, args.reference_cell, args.pin)
    if args.reference_instance not in reference:
        fail(f"{args.reference} has no {args.pin} nets of {args.reference_instance}")
    reference_nets = reference[args.reference_instance]
    bound = sum(reference_nets) / len(reference_nets)
    print(f"sram_read_load: {args.reference_instance} in the reference drives {len(reference_nets)} nets of "
          f"{sum(reference_nets):.3f} pF, {1000 * bound:.2f} fF a net")

    failures = 0
    for instance, nets in sorted(read_loads(args.spef, args.cell, args.pin).items()):
        mean = sum(nets) / len(nets)
        verdict = "pass" if mean <= bound else "FAIL"
        failures += verdict == "FAIL"
        print(f"sram_read_load: {verdict} {instance} drives {len(nets)} nets of {sum(nets):.3f} pF, "
              f"{1000 * mean:.2f} fF a net, at most {1000 * bound:.2f} fF, largest {1000 * max(nets):.2f} fF")
    if failures:
        fail(f"{failures} SRAMs drive more than the reference's load a net")
    print("sram_read_load: pass")


if __name__ == "__main__":
    main()
