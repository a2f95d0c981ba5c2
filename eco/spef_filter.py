#!/usr/bin/env python3
import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("nets")
    parser.add_argument("output")
    args = parser.parse_args()

    dropped_names = {plain(line.strip()) for line in open(args.nets) if line.strip()}
    names = {}
    dropped = 0
    skipping = False
    in_map = False
    with open(args.spef) as source, open(args.output, "w") as output:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = plain(words[1])
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                net = line.split()[1]
                skipping = names.get(net, plain(net)) in dropped_names
                if skipping:
                    dropped += 1
            if not skipping:
                output.write(line)
            elif line.startswith("*END"):
                skipping = False
    if dropped == 0:
        print(f"spef_filter: FAIL: none of the {len(dropped_names)} nets of {args.nets} is in {args.spef}")
        sys.exit(1)
    print(f"spef_filter: {dropped} of the {len(dropped_names)} nets of {args.nets} left out of {args.output}")


if __name__ == "__main__":
    main()
