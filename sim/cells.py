#!/usr/bin/env python3
# Cell models for netlist simulation

import argparse
import os
import re
import sys

KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)
SUFFIX = "_ASAP7_75t_"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)" + SUFFIX)

INSTANCE = re.compile(r"^\s*(\w+" + SUFFIX + r"(?:R|L|SL|SRAM))\s+(\\\S+|\w+)\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\w+)" + SUFFIX + r"R\b.*?^endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.M | re.S)
STORAGE = re.compile(r"^(DFF|SDF|DLL|DHL)")
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((QN?), ", re.M)


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models for every cell that the netlists use, "
                                     "in every threshold flavour that they use.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--sequential", help="models that take the place of the kit's for the same cells")
    parser.add_argument("--output-delay", type=float, default=0.0,
                        help="delay in ns on the output of the kit's flops and latches")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # Read the kit's models, which exist for the regular threshold only
    models = {}
    primitives = {}
    for name in KIT_FILES:
        path = os.path.join(args.kit, name)
        if not os.path.isfile(path):
            sys.exit(f"cells: missing kit model {path}")
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            models[match.group(1)] = match.group(0)
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
    if not models or not primitives:
        sys.exit("cells: no models found in the kit files")

    # Delay flop and latch outputs past every clock edge. Without it a flop behind a clock gate or clock buffer,
    # which sees the edge a few delta cycles late, samples the new value of a flop on an earlier branch.
    if args.output_delay > 0.0:
        for base in [name for name in models if STORAGE.match(name)]:
            text, count = OUTPUT_BUFFER.subn(rf"\1buf #({args.output_delay}) (\2, ", models[base])
            if count != 1:
                sys.exit(f"cells: {base} has {count} output buffers, expected one")
            models[base] = text

    # Replace models where asked
    if args.sequential:
        with open(args.sequential) as handle:
            replaced = {match.group(1): match.group(0) for match in MODULE.finditer(handle.read())}
        if not replaced:
            sys.exit(f"cells: no models found in {args.sequential}")
        models.update(replaced)

    # Collect the cells that the netlists use
    used = set()
    for path in args.netlists:
        with open(path) as handle:
            used.update(match.group(1) for match in INSTANCE.finditer(handle.read()))
    print(f"cells: {len(used)} cell types in {len(args.netlists)} netlists")

    # Rename each model to the flavour in use, and give physical cells an empty body
    missing = []
    written = []
    for cell in sorted(used):
        base, flavour = cell.split(SUFFIX)
        if base in models:
            written.append(models[base].replace(base + SUFFIX + "R", cell, 1))
        elif PHYSICAL.match(cell):
            written.append(f"module {cell};\nendmodule")
        else:
            missing.append(cell)
    if missing:
        sys.exit("cells: no model for " + " ".join(missing))

    with open(args.out, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        handle.write("`celldefine\n")
        for text in written:
            handle.write(text + "\n\n")
        handle.write("`endcelldefine\n")
    print(f"cells: {len(written)} models written to {args.out}")


if __name__ == "__main__":
    main()
