#!/usr/bin/env python3
"""Scan shift test of a layout netlist."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 16
FLAVOURS = ("R", "L", "SL")


def write_cell_models(model_dir, out_path):
    """Write the kit's cell models once for each threshold flavour.

    The kit ships RVT models only, so the LVT and SLVT cells are the same
    models under their own names. The scan flip-flops get 10 ps on QN: with
    a zero-delay clock tree, a register clocked a delta later would
    otherwise take its neighbour's new value.
    """
    primitives = {}
    modules = []
    for path in sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_TT_*.v")):
        text = path.read_text()
        for primitive in re.findall(r"^primitive .*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(primitive.split()[1], primitive)
        modules += re.findall(r"^module .*?^endmodule", text, re.S | re.M)
    if not primitives or not modules:
        sys.exit(f"scan shift: no cell models in {model_dir}")
    with open(out_path, "w") as out:
        out.write("`timescale 1ns / 1ps\n")
        out.write("\n".join(primitives.values()) + "\n")
        for flavour in FLAVOURS:
            for module in modules:
                if module.startswith("module SDFH"):
                    module = module.replace("buf (QN, int_fwire_IQN);", "buf #0.01 (QN, int_fwire_IQN);")
                out.write(module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") + "\n")


def read_record(path):
    """Chain lengths from the stitching record (chain, position, instance)."""
    lengths = [0] * CHAINS
    for line in Path(path).read_text().splitlines():
        chain, position, _ = line.split("\t")
        lengths[int(chain)] = max(lengths[int(chain)], int(position) + 1)
    return lengths


def count_scan_flops(netlist):
    return len(re.findall(r"^\s*SDFH\w+\s", Path(netlist).read_text(), re.M))


def measure(log_path, cycles):
    """Length of each chain, or None where no single delay fits.

    Log line t holds scan_out seen at falling edge t and the scan_in bits
    captured at the rising edge before it, so a chain of n inverting
    flip-flops gives out[t] = in[t - n + 1] xor (n mod 2).
    """
    outs, ins = [], []
    for line in Path(log_path).read_text().splitlines():
        _, out, value = line.split()
        outs.append(out[::-1])
        ins.append(value[::-1])
    if len(outs) != cycles:
        sys.exit(f"scan shift: the log has {len(outs)} of {cycles} cycles")
    lengths = []
    for chain in range(CHAINS):
        fits = []
        for length in range(1, cycles - 100):
            lag = length - 1
            flip = length % 2
            good = True
            for t in range(lag, cycles):
                seen = outs[t][chain]
                sent = ins[t - lag][chain]
                if seen not in "01" or sent not in "01" or int(seen) != int(sent) ^ flip:
                    good = False
                    break
            if good:
                fits.append(length)
        lengths.append(fits[0] if len(fits) == 1 else None)
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="stitching record")
    parser.add_argument("--work", required=True, help="folder for the models, build and log")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--cycles", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    root = Path(__file__).resolve().parent.parent
    models = work / "cell_models.v"
    log = work / "scan_shift.txt"
    if log.exists():
        log.unlink()

    print(f"scan shift: models from {os.environ['FLOW_HOME']}/platforms/asap7/verilog/stdcell")
    write_cell_models(Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell", models)
    files = work / "files.f"
    files.write_text("\n".join(str(p) for p in [
        models,
        root / "tb/models/fakeregfile_128x64.sv",
        root / "tb/models/fakeregfile_64x64.sv",
        Path(args.netlist).resolve(),
        root / "tb/tamarack_zc_scan_tb.sv",
    ]) + "\n")

    # Shift a random stream through all chains with scan_en high
    print(f"scan shift: simulating {args.netlist}")
    command = args.simulator.split() + ["-f", str(files), f"+cycles={args.cycles}",
                                        f"+seed={args.seed}", f"+out={log}"]
    run = subprocess.run(command, cwd=work)
    if run.returncode != 0 or not log.exists():
        sys.exit(f"scan shift: the simulation failed (exit {run.returncode})")

    # Compare each chain's length with the stitching record, and their sum
    # with the netlist's scan flip-flops
    expected = read_record(args.chains)
    flops = count_scan_flops(args.netlist)
    measured = measure(log, args.cycles)
    passed = failed = 0
    for chain in range(CHAINS):
        if measured[chain] is None:
            print(f"scan shift: chain {chain} FAIL, no single length fits scan_out (broken chain)")
            failed += 1
        elif measured[chain] != expected[chain]:
            print(f"scan shift: chain {chain} FAIL, {measured[chain]} flip-flops shifted, "
                  f"{expected[chain]} stitched")
            failed += 1
        else:
            print(f"scan shift: chain {chain} pass, {measured[chain]} flip-flops")
            passed += 1
    total = sum(length or 0 for length in measured)
    if total != flops:
        print(f"scan shift: FAIL, the chains hold {total} of the netlist's {flops} scan flip-flops")
        failed += 1
    else:
        print(f"scan shift: the chains hold all {flops} scan flip-flops")
        passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
