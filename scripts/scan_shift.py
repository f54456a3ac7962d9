#!/usr/bin/env python3
"""Scan shift simulation of the stitched or final netlist."""

import argparse
import re
import sys
from pathlib import Path

from netlist_sim import simulate, write_file_list

CHAINS = 6


def read_chains(path):
    """Chain order file: a 'chain N group G length L' line, then one indented flop a line, # for comments."""
    lengths, counts = {}, {}
    chain = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = re.fullmatch(r"chain (\d+) group (\d+) length (\d+)", line)
        if header:
            chain = int(header.group(1))
            lengths[chain] = int(header.group(3))
            counts[chain] = 0
        elif re.fullmatch(r"  \S+", line) and chain is not None:
            counts[chain] += 1
        elif line.strip() and not line.startswith("#"):
            raise ValueError(f"{path}:{number}: unparsed line")
    if sorted(lengths) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(lengths)}, {CHAINS} expected")
    for chain, length in lengths.items():
        if counts[chain] != length:
            raise ValueError(f"{path}: chain {chain} lists {counts[chain]} flops for length {length}")
    return [lengths[chain] for chain in range(CHAINS)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command line, given a file list and a top")
    parser.add_argument("--models", nargs="+", required=True, help="cell models that replace the kit's")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--library", nargs="+", required=True, help="kit models, read as libraries")
    parser.add_argument("--delay-cell-ns", nargs="+", type=float, default=[0.25, 0.6])
    parser.add_argument("--bits", type=int, default=64)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    options = parser.parse_args()

    faults = []
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        lengths = read_chains(options.chains)
    except (OSError, ValueError) as error:
        print(f"scan-shift: FAIL, chain order unreadable ({error})")
        return 1
    for path in [options.netlist, options.bench, *options.models, *options.library]:
        if not Path(path).is_file():
            print(f"scan-shift: FAIL, {path} is missing")
            return 1

    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)] + [f"+bits={options.bits}"]
    passes = 0
    for delay in options.delay_cell_ns:
        file_list = work / f"scan_shift_{delay:g}.f"
        log = work / f"scan_shift_{delay:g}.log"
        write_file_list(file_list, [*options.models, options.bench, options.netlist], options.library,
                        ["FUNCTIONAL", f"DELAY_CELL_NS={delay}"])
        output, error = simulate(options.simulate, file_list, "scan_shift_tb", plusargs, log, options.timeout)
        if error:
            faults.append(f"delay cells at {delay} ns: {error}, see {log}")
            if output is None:
                continue
        results = re.findall(r"^CHAIN (\d) pass (\d) .* length (\d+) delay (-?\d+) compared (\d+) "
                             r"mismatches (\d+) unknown (\d+)$", output, re.M)
        for chain, shift_pass, length, measured, compared, mismatches, unknown in results:
            print(f"  cells {delay} ns, pass {shift_pass}, chain {chain}: length {length}, "
                  f"measured {measured}, {compared} bits, {mismatches} wrong, {unknown} unknown")
            if int(mismatches) or int(unknown) or measured != length:
                faults.append(f"chain {chain} at {delay} ns, pass {shift_pass}: delay {measured} for "
                              f"{length} flops, {mismatches} wrong and {unknown} unknown bits")
            else:
                passes += 1
        if len(results) != 2 * CHAINS:
            faults.append(f"delay cells at {delay} ns: {len(results)} chain results, {2 * CHAINS} expected")
        if not re.search(r"^SCAN PASS$", output, re.M):
            faults.append(f"delay cells at {delay} ns: the bench did not pass, see {log}")

    for fault in faults:
        print(f"  {fault}")
    summary = (f"{passes} of {2 * CHAINS * len(options.delay_cell_ns)} chain passes, chains of "
               f"{min(lengths)} to {max(lengths)} flops at 25 ns, delay cells at "
               f"{' and '.join(f'{delay:g}' for delay in options.delay_cell_ns)} ns")
    if faults:
        print(f"scan-shift: FAIL, {summary}")
        return 1
    print("scan-shift: every flop took its scan input, which is the proof of the shift-mode false paths "
          "to the D pins and clock gate enables")
    print(f"scan-shift: PASS, {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"scan-shift: FAIL, the check stopped ({type(error).__name__}: {error})")
        sys.exit(1)
