#!/usr/bin/env python3
"""Figures of ECO 1 against the release layout, from the two DEFs and the stage logs."""

import argparse
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(sg13g2_(fill|decap|antennanp|Filler|Corner)|bondpad|FILLER)")


def components(path):
    """Instance name to (master, x, y) from the COMPONENTS section of a DEF."""
    cells = {}
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                cells[found.group(1)] = (found.group(2), int(found.group(3)), int(found.group(4)))
    return cells


def last_lines(path, pattern):
    if not Path(path).exists():
        return []
    return [line.rstrip() for line in Path(path).read_text(errors="replace").splitlines() if re.search(pattern, line)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the release")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--flow", required=True, help="folder of the ECO's stage logs and reports")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--added", required=True, help="list of the added cells, for the picture")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    if not start or not final:
        raise SystemExit("eco1_summary: no components read")
    logic = lambda cells: {name: cell for name, cell in cells.items() if not PHYSICAL.match(cell[0])}
    start_logic = logic(start)
    final_logic = logic(final)
    added = sorted(set(final_logic) - set(start_logic))
    removed = sorted(set(start_logic) - set(final_logic))
    kept = set(start_logic) & set(final_logic)
    resized = sorted(name for name in kept if start_logic[name][0] != final_logic[name][0])
    moved = sorted(name for name in kept if start_logic[name][1:] != final_logic[name][1:])
    Path(args.added).write_text("".join(f"{name}\n" for name in added))

    flow = Path(args.flow)
    edit_log = flow / "1_edit.log"
    repair_log = flow / "3_repair.log"
    close_log = flow / "4_close1.log"
    figures = {}
    figure_file = flow / "edit_figures.txt"
    if figure_file.exists():
        for line in figure_file.read_text().splitlines():
            key, value = line.split()
            figures[key] = value

    lines = ["ECO 1 on the release 1.0 layout", ""]
    lines.append(f"Registers: {figures.get('registers_changed', '?')} changed, {figures.get('registers_new', '?')} new, "
                 f"{figures.get('registers_removed', '?')} removed")
    lines.append(f"Cells (without fill, decap and diodes): {len(added)} added, {len(removed)} removed, "
                 f"{len(resized)} resized, {len(moved)} moved")
    lines.append(f"Clock leaf buffers added: {figures.get('clock_leaf_buffers_added', '?')}")
    lines.append(f"Nets rerouted by the edit: {figures.get('nets_rerouted', '?')}")
    lines.append(f"New flops left out of the chains: {figures.get('flops_left_out', '?')}")
    lines += last_lines(edit_log, r"^ECO1: left out ")
    lines.append("")
    lines.append("Slack (ns) after the first repair, on this tool's extraction of the routed layout:")
    lines += last_lines(repair_log, r"^After ECO1 repair ")
    lines.append("Slack (ns) on the sign-off's parasitics of that layout, before and after the closing round")
    lines.append("(changed nets estimated; the routed figures are the sign-off's own):")
    lines += last_lines(close_log, r"^ECO1 close \d+, (before|repaired) ")
    lines += last_lines(close_log, r"^ECO1 close \d+: ")
    lines.append("")
    lines += last_lines(close_log, r"^Clock \S+ +group ")
    lines.append("")
    drc = flow / "final_drc.rpt"
    violations = len(re.findall(r"violation type", drc.read_text(errors="replace"))) if drc.exists() else None
    lines.append(f"Router DRC count: {violations if violations is not None else 'no report'}")
    lines += last_lines(repair_log, r"^Antenna violations after")
    lines += last_lines(close_log, r"^Antenna violations after")
    lines += [f"Utilization: {line}" for line in last_lines(close_log, r"^Design area")]
    lines.append("")
    lines.append("Scan chains:")
    for line in Path(args.chains).read_text().splitlines():
        if line.startswith("chain "):
            lines.append("  " + line)

    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    if violations is None:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
