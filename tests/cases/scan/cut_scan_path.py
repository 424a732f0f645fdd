#!/usr/bin/env python3
# Netlist with one cut scan connection, for the shift simulation

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Tie the SI of the 500th scan flop low
flops = list(re.finditer(r"^\s*SDFHx\d+_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.S | re.M))
if len(flops) < 500:
    sys.exit(f"cut scan path: only {len(flops)} scan flops in {source}")
flop = flops[499]
body, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", flop.group(2))
if count != 1:
    sys.exit(f"cut scan path: {flop.group(1)} has {count} SI connections")
text = text[:flop.start(2)] + body + text[flop.end(2):]
print(f"cut scan path: tied SI of {flop.group(1)} low")
open(target, "w").write(text)
