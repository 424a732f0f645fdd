#!/usr/bin/env python3
# Corrupted chain definitions for the shift simulation

import sys

mode, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
lines = open(source).read().splitlines()

if mode == "swap":
    # Swap the names of flops 100 and 101 of chain 0
    rows = {}
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[:2] == ["flop", "0"] and fields[2] in ("100", "101"):
            rows[fields[2]] = number
    first, second = lines[rows["100"]].split(), lines[rows["101"]].split()
    first[3], second[3] = second[3], first[3]
    lines[rows["100"]], lines[rows["101"]] = " ".join(first), " ".join(second)
    print(f"corrupt definitions: swapped {first[3]} and {second[3]}, flops 100 and 101 of chain 0")
elif mode == "invert":
    # Count one inversion too many on chain 1
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[:2] == ["chain", "1"]:
            fields[9] = str(int(fields[9]) + 1)
            lines[number] = " ".join(fields)
            print(f"corrupt definitions: chain 1 given {fields[9]} inversions")
            break
    else:
        sys.exit(f"corrupt definitions: no chain 1 in {source}")
else:
    sys.exit(f"corrupt definitions: unknown mode {mode}")

open(target, "w").write("\n".join(lines) + "\n")
