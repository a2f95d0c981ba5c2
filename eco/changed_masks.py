#!/usr/bin/env python3
"""Masks whose shapes differ between a start DEF and a final DEF, wires and vias of every net."""

import argparse
import collections
import re
import sys

VIA = re.compile(r"^(?:VIA|via)(\d)(\d)")
GENERATED_VIA = re.compile(r"^via(\d)_(\d)_")


def fail(message):
    print(f"changed_masks: FAIL, {message}")
    sys.exit(1)


def via_masks(name, via_layers):
    if name in via_layers:
        return via_layers[name]
    for pattern in (VIA, GENERATED_VIA):
        match = pattern.match(name)
        if match:
            lower, upper = match.groups()
            return [f"M{lower}", f"V{lower}", f"M{upper}"]
    fail(f"via {name} names no layers")


def shapes(path):
    via_layers = {}
    by_mask = collections.defaultdict(collections.Counter)
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            if line.startswith(("VIAS ", "NETS ", "SPECIALNETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                statement = ""
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "VIAS":
                match = re.match(r"\s*-\s+(\S+)\s", text)
                layers = re.findall(r"\+ RECT (\S+)", text) or re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                if match and layers:
                    flat = layers if isinstance(layers[0], str) else list(layers[0])
                    via_layers[match.group(1)] = sorted(set(flat))
                continue
            head = re.match(r"\s*-\s+(\S+)", text)
            if not head:
                fail(f"unparsed net in {path}: {text.strip()[:80]}")
            net = head.group(1).replace("\\", "")
            for kind, body in re.findall(r"(\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW) (.*?)(?= NEW |\+ |;)", text):
                words = body.split()
                if not words:
                    continue
                layer = words[0]
                via = [word for word in words[1:] if not word.startswith("(") and not word.endswith(")")
                       and not re.match(r"^[-\d*]+$", word) and word not in ("MASK", "RECT", "SHAPE", "STRIPE", "COREWIRE",
                                                                               "FOLLOWPIN", "IOWIRE", "BLOCKWIRE", "FILLWIRE", "DRCFILL", "RING", "PADRING",
                                                                               "TAPER", "TAPERRULE", "VIRTUAL", "STYLE")
                       and not re.match(r"^(N|S|E|W|FN|FS|FE|FW)$", word)]
                wire = " ".join(words)
                if via:
                    for mask in via_masks(via[-1], via_layers):
                        by_mask[mask][(net, wire)] += 1
                else:
                    by_mask[layer][(net, wire)] += 1
    if not by_mask:
        fail(f"no wiring in {path}")
    return by_mask


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--held", nargs="*", default=[], help="masks that must not change")
    parser.add_argument("--nets-on", nargs="*", default=[], help="list the start's nets with shapes on these masks, and stop")
    args = parser.parse_args()

    if args.nets_on:
        start = shapes(args.start)
        nets = sorted({net for mask in args.nets_on for net, _ in start[mask]})
        with open(args.final, "w") as output:
            output.write("".join(f"{net}\n" for net in nets))
        print(f"changed_masks: {len(nets)} nets of {args.start} have shapes on {' '.join(args.nets_on)}")
        return 0

    start = shapes(args.start)
    final = shapes(args.final)
    status = 0
    changed = []
    for mask in sorted(set(start) | set(final), key=lambda name: (name[1:].zfill(2), name[0])):
        difference = (start[mask] - final[mask]) + (final[mask] - start[mask])
        nets = {net for net, _ in difference}
        if difference:
            changed.append(mask)
        print(f"changed_masks: {mask:4s} {sum(difference.values()):6d} shapes differ on {len(nets):4d} nets")
        if difference and mask in args.held:
            status = 1
    print(f"changed_masks: changed {' '.join(changed) if changed else 'none'}; held {' '.join(args.held) if args.held else 'none'}")
    print("changed_masks: " + ("pass" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
