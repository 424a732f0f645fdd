#!/usr/bin/env python3
# Corrupted chain file for the chain check

import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()
elements = {}
for number, line in enumerate(lines):
    fields = line.split()
    if len(fields) > 3 and fields[0] == "element":
        elements.setdefault(int(fields[1]), []).append(number)

# Swap two neighbouring elements of chain 0
first, second = elements[0][10], elements[0][11]
first_fields, second_fields = lines[first].split(), lines[second].split()
first_fields[4], second_fields[4] = second_fields[4], first_fields[4]
lines[first], lines[second] = " ".join(first_fields), " ".join(second_fields)
print(f"corrupt chains: swapped {first_fields[4]} and {second_fields[4]} in chain 0")

# Drop the last element of chain 1
dropped = lines[elements[1][-1]].split()[4]
del lines[elements[1][-1]]
print(f"corrupt chains: dropped {dropped}, the last element of chain 1")

open(target, "w").write("\n".join(lines) + "\n")
