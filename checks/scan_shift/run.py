#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
FLAVOURS = ("L", "R", "SL")


class ShiftError(Exception):
    pass


def say(message):
    print(f"scan shift: {message}", flush=True)


def read_chains(path):
    """Count the flops of each chain and note the partition chain that it passes."""
    if not path.is_file():
        raise ShiftError(f"cannot read chain file {path}")
    flops = {}
    partition = {}
    declared = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        where = f"{path}:{number}"
        try:
            if fields[0] == "chain" and len(fields) == 6:
                declared.add(int(fields[1]))
                continue
            if fields[0] == "element" and fields[3] in ("flop", "latch") and len(fields) == 8:
                chain = int(fields[1])
                flops[chain] = flops.get(chain, 0) + (fields[3] == "flop")
                continue
            if fields[0] == "element" and fields[3] == "partition" and len(fields) == 6:
                partition[int(fields[1])] = int(fields[5])
                continue
        except (ValueError, IndexError):
            pass
        raise ShiftError(f"{where}: cannot read '{line}'")
    if set(flops) != declared:
        raise ShiftError(f"{path}: chains declared {sorted(declared)}, with elements {sorted(flops)}")
    return flops, partition


def chain_lengths(args):
    flops, partition = read_chains(args.chains)
    if args.level == "lcp_cam":
        return [flops[chain] for chain in sorted(flops)]
    partition_flops, _ = read_chains(args.partition_chains)
    lengths = []
    for chain in sorted(flops):
        if chain not in partition or partition[chain] not in partition_flops:
            raise ShiftError(f"top chain {chain} names no partition chain that the partition's file holds")
        lengths.append(flops[chain] + partition_flops[partition[chain]])
    return lengths


def used_cells(netlists):
    """Return the cells that the netlists instantiate and the modules that they define."""
    cells = set()
    defined = set()
    for netlist in netlists:
        if not netlist.is_file():
            raise ShiftError(f"cannot read netlist {netlist}")
        with open(netlist) as handle:
            for line in handle:
                if line.startswith("module "):
                    defined.add(line.split()[1].split("(")[0])
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    cells.add(match.group(1))
    return cells, defined


def kit_modules():
    """Read the kit's combinational and physical cell models, keyed by their RVT names."""
    model_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    files = [path for path in sorted(model_dir.glob("*.v")) if "_SEQ_" not in path.name and path.name != "dff.v"]
    if not files:
        raise ShiftError(f"no cell models in {model_dir}")
    modules = {}
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    return modules


def write_models(cells, defined, work):
    """Write the cell models that the netlists need, one copy for each threshold flavour."""
    kit = kit_modules()
    sequential_text = (HERE / "cells_seq.v").read_text()
    sequential = set(re.findall(r"(\w+_ASAP7_75t_R)\b", sequential_text))
    sources = []
    missing = []
    combinational = []
    for cell in sorted(cells):
        if cell in defined:
            continue
        if cell == "fakeram_256x64":
            sources.append(ROOT / "tb/models/fakeram_256x64.sv")
            continue
        match = KIT_CELL.match(cell)
        base = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if base in sequential:
            continue
        if base in kit:
            combinational.append(kit[base].replace(base, cell, 1))
            continue
        missing.append(cell)
    if missing:
        raise ShiftError(f"no model for {len(missing)} cells: {' '.join(missing[:10])}")

    cell_file = work / "cells.v"
    cell_file.write_text("`timescale 1ns/10ps\n\n" + "\n\n".join(combinational) + "\n")
    sources.append(cell_file)
    for flavour in FLAVOURS:
        flavour_file = work / f"cells_seq_{flavour}.v"
        flavour_file.write_text(sequential_text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
        sources.append(flavour_file)
    say(f"{len(combinational)} kit cell models, {len(sequential)} sequential models in {len(FLAVOURS)} flavours")
    return sources


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a final netlist.")
    parser.add_argument("--level", choices=("lcp_cam", "lcp_top"), required=True)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--partition-netlist", type=Path, default=Path("build/lcp_cam/final.v"))
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--partition-chains", type=Path, default=Path("build/lcp_cam/scan_chains.txt"))
    parser.add_argument("--work", type=Path)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the build and for the run")
    args = parser.parse_args()
    os.chdir(ROOT)
    args.netlist = args.netlist or Path(f"build/{args.level}/final.v")
    args.chains = args.chains or Path(f"build/{args.level}/scan_chains.txt")
    args.work = args.work or Path(f"build/check_scan/shift_{args.level}")
    args.work.mkdir(parents=True, exist_ok=True)

    # Read the chain lengths
    lengths = chain_lengths(args)
    wanted = 4 if args.level == "lcp_cam" else 32
    if len(lengths) != wanted:
        raise ShiftError(f"{len(lengths)} chains in {args.chains}, wanted {wanted}")
    say(f"{args.level}, {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops from {args.chains}")
    (args.work / "chains.svh").write_text(
        f"localparam int CHAINS = {len(lengths)};\n"
        f"localparam int LENGTHS [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n"
        f"localparam int SHORTEST = {min(lengths)};\n"
        f"localparam int LONGEST = {max(lengths)};\n")

    # Gather the netlists and their cell models
    netlists = [args.netlist]
    if args.level == "lcp_top":
        netlists.append(args.partition_netlist)
    cells, defined = used_cells(netlists)
    if args.level not in defined or (args.level == "lcp_top" and "lcp_cam" not in defined):
        raise ShiftError(f"the netlists define {sorted(defined)[:5]}, not the level's modules")
    say(f"netlists {' '.join(str(netlist) for netlist in netlists)}, {len(cells)} cell types")
    sources = write_models(cells, defined, args.work)

    # Build with Verilator, without C++ optimization, since the build takes far longer than the run
    binary = args.work / "obj" / "Vscan_shift_tb"
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "-Mdir", str(args.work / "obj"),
               "-j", str(args.threads), "--build-jobs", str(args.threads),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--x-assign", "unique",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING",
               "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN", f"-I{args.work}",
               str(HERE / "scan_shift_tb.sv"), *map(str, sources), *map(str, netlists)]

    # Build the partition once, as its own block, for all eight copies. This more than halves the top's build time.
    if args.level == "lcp_top":
        config = args.work / "shift.vlt"
        config.write_text("`verilator_config\nhier_block -module \"lcp_cam\"\n")
        command[1:1] = ["-DTOP_LEVEL", "--hierarchical", str(config)]
    shutil.rmtree(args.work / "obj", ignore_errors=True)
    say(f"building with Verilator, log in {args.work}/build.log")
    started = time.time()
    with open(args.work / "build.log", "w") as log:
        try:
            built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise ShiftError(f"the build ran past {args.timeout} s")
    if built.returncode != 0 or not binary.is_file():
        raise ShiftError(f"the build failed (exit {built.returncode}), see {args.work}/build.log")
    say(f"built in {time.time() - started:.0f} s")

    # Run from random flop states
    started = time.time()
    verdict = None
    with open(args.work / "run.log", "w") as log:
        try:
            run = subprocess.run([str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise ShiftError(f"the run went past {args.timeout} s")
        log.write(run.stdout)
    for line in run.stdout.splitlines():
        if line.strip() in ("SCAN SHIFT PASS", "SCAN SHIFT FAIL"):
            verdict = line.strip()
        else:
            print(line, flush=True)
    say(f"ran in {time.time() - started:.0f} s")
    if run.returncode != 0 or verdict != "SCAN SHIFT PASS":
        raise ShiftError(f"the simulation ended with {verdict or 'no verdict'} (exit {run.returncode})")
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ShiftError, OSError) as error:
        say(str(error))
        print("SCAN SHIFT FAIL")
        sys.exit(1)
