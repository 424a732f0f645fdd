#!/usr/bin/env python3
# Netlist copy with the core reset synchronizer cut from rst_n

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: cut_reset.py NETLIST OUT")

with open(sys.argv[1]) as handle:
    netlist = handle.read()

# Tie RESETN of both synchronizer flops high, so the core never sees rst_n
instance = re.compile(r"(\n\s*\w+\s+\\u_reset_sync\.stage[12]\S*\s*\(.*?\);)", re.S)
cut = 0


def tie_reset(match):
    global cut
    text, count = re.subn(r"\.RESETN\(\s*[^()]*?\s*\)", ".RESETN(1'b1)", match.group(1))
    cut += count
    return text


netlist = instance.sub(tie_reset, netlist)
if cut != 2:
    sys.exit(f"cut_reset: expected two synchronizer reset pins, cut {cut}")

with open(sys.argv[2], "w") as handle:
    handle.write(netlist)
print(f"cut_reset: RESETN of u_reset_sync.stage1 and stage2 tied high in {sys.argv[2]}")
