#!/usr/bin/env python3
"""Worst static drop of each rail in both workloads, from the IR logs: ir_table.py FUNCTION_LOG SHIFT_LOG OUT.csv"""

import re
import sys
from pathlib import Path

WORKLOADS = [("function", "function-ir", "functional workload at 1.25 times its power"),
             ("shift", "shift-ir", "scan shift at 1.25 times its power with half the scan flops toggling")]


def main():
    logs, target = sys.argv[1:3], Path(sys.argv[3])
    lines = ["workload,rail,worst_drop_mv,limit_mv,instance,layer,x_um,y_um,map,case"]
    for (name, prefix, case), log in zip(WORKLOADS, logs):
        text = Path(log).read_text()
        found = re.findall(rf"^{prefix}: (VDD|VSS) worst ([0-9.]+) mV at ([^,\s]+),\w+,(\w+),([0-9.]+),([0-9.]+)$",
                           text, re.M)
        if len(found) != 2:
            raise SystemExit(f"{log}: {len(found)} rails found, 2 expected")
        for rail, drop, instance, layer, x, y in found:
            lines.append(f"{name},{rail},{drop},24,{instance},{layer},{x},{y},"
                         f"{name}_ir_{rail.lower()}.png,{case}")
    target.write_text("\n".join(lines) + "\n")
    print(f"Wrote {target}")


if __name__ == "__main__":
    main()
