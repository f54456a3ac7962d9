#!/usr/bin/env python3
"""Figures of an ECO against its start layout, from the two DEFs and the stage logs (ECO 1 unless told)."""

import argparse
import re
import sys
from collections import defaultdict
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
    parser.add_argument("--added", required=True, help="list of the added cells and the spares taken, for the picture")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="ECO 1 on the release 1.0 layout")
    parser.add_argument("--label", default="ECO1", help="the stage's name in its log lines")
    parser.add_argument("--spares", help="spares that the stage took for new cells: spare, cell, distance")
    parser.add_argument("--used", help="spares in use after the stage, with the function of each")
    parser.add_argument("--reasons", help="removed cells with the reason for each")
    args = parser.parse_args()
    label = re.escape(args.label)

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
    taken = []
    if args.spares:
        taken = [line.split() for line in Path(args.spares).read_text().splitlines() if line.strip()]
    Path(args.added).write_text("".join(f"{name}\n" for name in added + [entry[0] for entry in taken]))

    flow = Path(args.flow)
    edit_log = flow / "1_edit.log"
    repair_log = flow / "3_repair.log"
    close_logs = sorted(flow.glob("4_close*.log"))
    if not close_logs:
        raise SystemExit(f"eco1_summary: no closing round log in {flow}")
    figures = {}
    figure_file = flow / "edit_figures.txt"
    if figure_file.exists():
        for line in figure_file.read_text().splitlines():
            key, value = line.split()
            figures[key] = value

    lines = [args.title, ""]
    lines.append(f"Registers: {figures.get('registers_changed', '?')} changed, {figures.get('registers_new', '?')} new, "
                 f"{figures.get('registers_removed', '?')} removed")
    lines.append(f"Cells (without fill, decap and diodes): {len(added)} added, {len(removed)} removed, "
                 f"{len(resized)} resized, {len(moved)} moved")
    lines.append(f"Clock leaf buffers added: {figures.get('clock_leaf_buffers_added', '?')}")
    lines.append(f"Nets rerouted by the edit: {figures.get('nets_rerouted', '?')}")
    lines.append(f"New flops left out of the chains: {figures.get('flops_left_out', '?')}")
    lines += last_lines(edit_log, rf"^{label}: left out ")
    if args.used:
        used = [line for line in Path(args.used).read_text().splitlines() if line.strip()]
        lines.append(f"Spares in use after the stage: {len(used)}")
    if args.spares:
        lines.append(f"Spares taken for new cells: {len(taken)}")
        lines += [f"  {spare} for {cell}, {distance} um from the placer's place" for spare, cell, distance in taken]
    lines.append("")
    lines.append("Slack (ns) after the first repair, on this tool's extraction of the routed layout:")
    lines += last_lines(repair_log, rf"^After {label} repair ")
    lines.append("Slack (ns) on the sign-off's parasitics of that layout, before and after the closing round")
    lines.append("(changed nets estimated; the routed figures are the sign-off's own):")
    for close_log in close_logs:
        lines += last_lines(close_log, rf"^{label} close \d+, (before|repaired) ")
        lines += last_lines(close_log, rf"^{label} close \d+: ")
    lines.append("")
    lines += last_lines(close_logs[-1], r"^Clock \S+ +group ")
    lines.append("")
    drc = flow / "final_drc.rpt"
    violations = len(re.findall(r"violation type", drc.read_text(errors="replace"))) if drc.exists() else None
    lines.append(f"Router DRC count: {violations if violations is not None else 'no report'}")
    lines += last_lines(repair_log, r"^Antenna violations after")
    for close_log in close_logs:
        lines += last_lines(close_log, r"^Antenna violations after")
    lines += [f"Utilization: {line}" for line in last_lines(close_logs[-1], r"^Design area")]
    if args.reasons:
        # Reasons shared by many cells are counted, the others listed with their cells
        by_reason = defaultdict(list)
        for line in Path(args.reasons).read_text().splitlines():
            if line.strip():
                name, reason = line.split("  ", 1)
                by_reason[reason].append(name)
        lines.append("")
        lines.append(f"Removed cells, by reason (each cell in {args.reasons}):")
        for reason, names in sorted(by_reason.items(), key=lambda item: -len(item[1])):
            if len(names) > 20:
                lines.append(f"  {len(names)} cells: {reason}")
            else:
                lines += [f"  {name}: {reason}" for name in names]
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
