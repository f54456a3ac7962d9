#!/usr/bin/env python3
"""Four-state reset simulation: no control output may be unknown after reset."""

import argparse
import re
import sys
from pathlib import Path

from netlist_sim import simulate, write_file_list

OUTPUTS = 11


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command line, given a file list and a top")
    parser.add_argument("--models", nargs="+", required=True, help="cell models that replace the kit's")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--library", nargs="+", required=True, help="kit models, read as libraries")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [options.netlist, options.bench, *options.models, *options.library]:
        if not Path(path).is_file():
            print(f"reset-x: FAIL, {path} is missing")
            return 1

    file_list = work / "reset_x.f"
    log = work / "reset_x.log"
    write_file_list(file_list, [*options.models, options.bench, options.netlist], options.library, ["FUNCTIONAL"])
    output, error = simulate(options.simulate, file_list, "reset_x_tb", [], log, options.timeout)
    faults = [f"{error}, see {log}"] if error else []
    output = output or ""

    results = re.findall(r"^OUTPUT (\S+) value (\S+) unknown_samples (\d+) last_unknown_ns (\S+)$", output, re.M)
    for name, value, samples, last in results:
        print(f"  {name}: {value} at the end, unknown in {samples} samples after reset")
        if int(samples):
            faults.append(f"{name} unknown after reset, last at {last} ns")
    if len(results) != OUTPUTS:
        faults.append(f"{len(results)} outputs reported, {OUTPUTS} expected")
    if not re.search(r"^RESET PASS$", output, re.M):
        faults.append(f"the bench did not pass, see {log}")

    unknown = sum(1 for result in results if int(result[2]))
    summary = (f"{unknown} of {OUTPUTS} control outputs unknown in the 3 us after a 1.3 us reset "
               f"from an all-unknown start, on the netlist")
    for fault in faults:
        print(f"  {fault}")
    print(f"reset-x: {'FAIL' if faults else 'PASS'}, {summary}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"reset-x: FAIL, the check stopped ({type(error).__name__}: {error})")
        sys.exit(1)
