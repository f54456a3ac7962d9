#!/usr/bin/env python3
"""Constraints of one mode in a single file: write_sdc.py MODE_SDC OUT_SDC"""

import re
import sys
from pathlib import Path

SOURCED = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]$")


def inline(path):
    lines = []
    for line in Path(path).read_text().splitlines():
        match = SOURCED.match(line.strip())
        if match:
            lines.append(f"# From {match.group(1)}")
            lines += inline(Path(path).parent / match.group(1))
        else:
            lines.append(line)
    return lines


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    lines = inline(source)
    leftover = [line for line in lines if line.strip().startswith("source ")]
    if leftover:
        raise SystemExit(f"{source}: cannot inline {leftover[0]}")

    # Sign-off times the routed layout with its clock trees, in on-chip variation
    lines += ["", "# Routed clock trees", "set_propagated_clock [all_clocks]",
              "set_operating_conditions -analysis_type on_chip_variation"]
    target.write_text("\n".join(lines) + "\n")
    print(f"Wrote {target} from {source}")


if __name__ == "__main__":
    main()
