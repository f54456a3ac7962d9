#!/usr/bin/env python3
"""Hand-off views against each other and against the sign-off's report: compare.py HANDOFF_DIR SIGNOFF_DIR"""

import csv
import json
import re
import struct
import sys
from pathlib import Path

MODES = ["func", "shift", "capture"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# Tolerances
SLACK_NS = 0.010
MODEL_NS = 0.050
POWER_SHARE = 0.05
MARGIN = 1.25


class Table:
    def __init__(self):
        self.rows = []

    def add(self, view, figure, value, reference, passed, note=""):
        self.rows.append([view, figure, value, reference, "pass" if passed else "FAIL", note])

    def fail(self, view, figure, reason):
        self.rows.append([view, figure, "unreadable", "", "FAIL", reason])

    def failures(self):
        return [row for row in self.rows if row[4] == "FAIL"]

    def text(self):
        header = ["View", "Figure", "Hand-off", "Reference", "Result", "Note"]
        widths = [max(len(str(row[column])) for row in [header] + self.rows) for column in range(len(header))]
        line = "  ".join("=" * width for width in widths)
        out = [line, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), line]
        for row in self.rows:
            out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        out.append(line)
        return "\n".join(out)


def read_tsv(path):
    rows = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows[(row["view"], row["corner"], row["check"])] = float(row.get("slack_ns") or row.get("value"))
    return rows


def lef_macro(path):
    text = Path(path).read_text()
    name = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    width, height = (float(value) for value in re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).groups())
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", text, re.M)
    x, y = (float(value) for value in origin.groups()) if origin else (0.0, 0.0)
    pins = set(re.findall(r"^  PIN (\S+)$", text, re.M))
    empty = [pin for pin in pins if not re.search(rf"^  PIN {re.escape(pin)}$.*?PORT.*?^  END {re.escape(pin)}$",
                                                   text, re.M | re.S)]
    return name, (0.0 - x, 0.0 - y, width - x, height - y), pins, empty


def settings_pads(path):
    text = Path(path).read_text()
    return {side: re.search(rf"set pads_{side} \{{(.*?)\}}", text, re.S).group(1).split()
            for side in ("west", "south", "north", "east")}


def check_timing(table, handoff, report):
    figures = report["figures"]
    for mode in MODES:
        for corner in CORNERS:
            path = handoff / "work" / f"timing_{mode}_{corner}.tsv"
            try:
                rows = read_tsv(path)
            except (OSError, ValueError, KeyError) as error:
                table.fail("netlist, SPEF, SDC", f"{mode} {corner}", f"{path}: {error}")
                continue
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                value = rows.get((mode, corner, check))
                if key not in figures or value is None:
                    table.fail("netlist, SPEF, SDC", f"{check} {mode} {corner}", f"no {key} in the report")
                    continue
                difference = value - figures[key]
                table.add("netlist, SPEF, SDC", f"{check} WNS {mode} {corner}", f"{value:.3f}",
                          f"{figures[key]:.3f}", abs(difference) <= SLACK_NS, f"{round(difference, 3) + 0.0:+.3f} ns")
            check_annotation(table, rows, mode, corner)
    rows = read_tsv(handoff / "work" / f"timing_func_{CORNERS[0]}.tsv")
    check_annotation(table, rows, "func", CORNERS[0], "every mode and corner")
    return rows


def check_annotation(table, rows, mode, corner, label=None):
    """Unannotated drivers by their nets, as check_timing.tcl sorts them: those of port nets (pad to
    bond pad, not routed) up to the number of ports, and those of nets with nothing to drive (no
    wire: the open outputs of unused spare cells, the data outputs of the idle previous-period
    memories, and tie or logic cells whose loads an ECO moved away), pass; any other, or a count
    that the classes do not add up to, fails.
    Only a mode and corner that fails gets a row of its own, unless a label is given."""
    total, ports = rows[(mode, corner, "unannotated")], rows[(mode, corner, "ports")]
    port, unloaded, other = (rows[(mode, corner, f"unannotated_{kind}")] for kind in ("port", "unloaded", "other"))
    passed = other == 0 and port <= ports and port + unloaded + other == total
    if label or not passed:
        table.add("SPEF", f"unannotated drivers, {label or mode + ' ' + corner}", f"{total:.0f}",
                  f"at most {ports:.0f} on port nets, others only on unloaded nets", passed,
                  f"{port:.0f} on port nets (pad to bond pad, not routed), {unloaded:.0f} on unloaded nets"
                  f" (unused spare outputs, idle memories' outputs, ties and cells an ECO left unloaded),"
                  f" {other:.0f} on loaded core nets")
    return passed


def annotation_only(paths):
    """compare.py --annotation TSV...: the unannotated-driver check alone, on check_timing.tcl results"""
    table = Table()
    for path in paths:
        rows = read_tsv(path)
        for mode, corner in sorted({(key[0], key[1]) for key in rows if key[2] == "unannotated"}):
            check_annotation(table, rows, mode, corner, f"{mode} {corner}")
    if not table.rows:
        table.fail("SPEF", "unannotated drivers", "no results read")
    print(table.text())
    return 1 if table.failures() else 0


def check_model(table, handoff):
    for corner in CORNERS:
        try:
            netlist = read_tsv(handoff / "work" / f"timing_func_{corner}.tsv")
            model = read_tsv(handoff / "work" / f"model_{corner}.tsv")
            model.update(read_tsv(handoff / "work" / f"model_plain_{corner}.tsv"))
        except (OSError, ValueError, KeyError) as error:
            table.fail("Liberty, LEF", f"ports {corner}", str(error))
            continue

        # The writer's model and the netlist, both without derates
        pairs = [(check, value, model.get(("model", corner, check))) for (view, _, check), value in netlist.items()
                 if view == "netlist"]
        missing = [check for check, _, value in pairs if value is None]
        differences = [(abs(value - reference), check) for check, reference, value in pairs if value is not None]
        worst, where = max(differences) if differences else (float("inf"), "none")
        table.add("Liberty, LEF", f"writer's model {corner}, {len(differences)} checks", f"{worst:.3f} ns apart",
                  "netlist, no derates", worst <= MODEL_NS and not missing and bool(differences),
                  f"worst at {where}" + (f", {len(missing)} missing" if missing else ""))

        # The hand-off model as an integrator times it, against the derated netlist. Only optimism fails.
        for side in ("setup", "hold"):
            pairs = [(check, value, model.get(("model_derated", corner, check)))
                     for (view, _, check), value in netlist.items()
                     if view == "netlist_derated" and check.startswith(side + " ")]
            missing = [check for check, _, value in pairs if value is None]
            gaps = [(value - reference, check) for check, reference, value in pairs if value is not None]
            optimism, where = max(gaps) if gaps else (float("inf"), "none")
            pessimism, there = max((-gap, check) for gap, check in gaps) if gaps else (0.0, "none")
            note = f"worst at {where}, " + (f"pessimism up to {pessimism:.3f} ns at {there}" if pessimism >= 0.0005
                                            else "no pessimism")
            table.add("Liberty, LEF", f"model optimism with derates, {side} {corner}",
                      f"{round(optimism, 3) + 0.0:.3f} ns", f"netlist, derated, {len(gaps)} ports",
                      optimism <= MODEL_NS and not missing and bool(gaps),
                      note + (f", {len(missing)} missing" if missing else ""))


def check_layout(table, handoff, settings):
    name, box, pins, empty = lef_macro(handoff / "touladi.lef")
    table.add("LEF", "pins without a shape", str(len(empty)), "0", not empty, " ".join(sorted(empty)))
    gds = (handoff / "work" / "gds.log").read_text()
    match = re.search(r"^gds: top (\S+) box (\S+) (\S+) (\S+) (\S+)", gds, re.M)
    if not match:
        table.fail("GDS", "top cell and box", "KLayout printed no top cell")
    else:
        top = match.group(1)
        gds_box = tuple(float(value) for value in match.groups()[1:])
        table.add("GDS", "top cell", top, f"LEF macro {name}", top == name)
        same = all(abs(a - b) < 0.001 for a, b in zip(gds_box, box))
        table.add("GDS", "bounding box (um)", " ".join(f"{v:g}" for v in gds_box),
                  "LEF " + " ".join(f"{v:g}" for v in box), same)

    with open(handoff / "touladi_pinout.csv") as table_file:
        pads = list(csv.DictReader(table_file))
    absent = sorted({pad["pin"] for pad in pads} - pins)
    table.add("pinout", "pads, each with its pin in the LEF", str(len(pads)), f"{len(pins)} LEF pins",
              bool(pads) and not absent, " ".join(absent))
    for side, names in settings_pads(settings).items():
        order = [pad["pad"].removeprefix("u_pad_") for pad in sorted(pads, key=lambda pad: int(pad["position"]))
                 if pad["side"] == side]
        differences = [place for place, (found, wanted) in enumerate(zip(order, names), 1) if found != wanted]
        note = f"first difference at place {differences[0]}" if differences else ""
        table.add("pinout", f"{side} side order", f"{len(order)} pads", "floorplan settings", order == names, note)


def check_netlists(table, handoff, timing_rows):
    rows = read_tsv(handoff / "work" / "netlist_pg.tsv")
    plain = timing_rows[("func", CORNERS[0], "instances")]
    with_supplies = rows[("netlist_pg", "-", "instances")]
    table.add("netlist", "instances, with and without supply pins", f"{with_supplies:.0f}", f"{plain:.0f}",
              with_supplies == plain)
    unconnected = rows[("netlist_pg", "-", "unconnected supply pins")]
    table.add("netlist", "supply pins left open", f"{unconnected:.0f}", "0", unconnected == 0)


def check_spef(table, handoff, signoff):
    for corner in CORNERS:
        ours, theirs = handoff / f"touladi_{corner}.spef", signoff / "parasitics" / f"{corner}.spef"
        try:
            with open(ours) as first, open(theirs) as second:
                same = all(a == b for a, b in zip(first, second) if not a.startswith("*DATE"))
                same = same and first.read(1) == second.read(1) == ""
        except OSError as error:
            table.fail("SPEF", f"{corner} against the sign-off's", str(error))
            continue
        table.add("SPEF", f"{corner}, line by line", "same" if same else "differs", "sign-off's SPEF", same,
                  "the date line aside")


def check_scan(table, handoff):
    log = (handoff / "work" / "scan_chains.log").read_text()
    match = re.search(r"scan flops: (\d+) in the layout, (\d+) on the chains", log)
    if not match:
        table.fail("scan chains", "flops on the chains", "no count in the tracing log")
    else:
        table.add("scan chains", "scan flops on the chains", match.group(2), f"{match.group(1)} in the layout",
                  match.group(1) == match.group(2))
    shift = (handoff / "work" / "scan_shift.log").read_text()
    verdict = re.search(r"^scan-shift: (PASS|FAIL), (.*)$", shift, re.M)
    table.add("scan chains", "simulated shift through every chain",
              verdict.group(2).split(",")[0] if verdict else "no verdict",
              "output is input delayed by the length", bool(verdict) and verdict.group(1) == "PASS")


def check_ir(table, handoff, report):
    for name, check in (("function", "function-ir"), ("shift", "shift-ir")):
        log = (handoff / "work" / f"{name}_ir.log").read_text()
        verdict = re.search(rf"^{check}: (PASS|FAIL), (.*)$", log, re.M)
        table.add("IR maps", f"{name}, worst drop a rail", verdict.group(2).split(" at ")[0] if verdict else "none",
                  "24 mV", bool(verdict) and verdict.group(1) == "PASS")
        for rail in ("vdd", "vss"):
            picture = handoff / "ir" / f"{name}_ir_{rail}.png"
            header = picture.read_bytes()[:24] if picture.exists() else b""
            readable = header[:8] == b"\x89PNG\r\n\x1a\n"
            size = "x".join(str(value) for value in struct.unpack(">II", header[16:24])) if readable else "missing"
            table.add("IR maps", f"{name} map {rail.upper()}", size, "PNG", readable)
    log = (handoff / "work" / "function_ir.log").read_text()
    power = re.search(r"^function-ir: power ([0-9.eE+-]+) W", log, re.M)
    reference = report["figures"].get("power_mw")
    if not power or reference is None:
        table.fail("IR maps", "workload power", "no power in the log or the report")
    else:
        ours = float(power.group(1)) * 1000.0
        expected = reference * MARGIN
        table.add("IR maps", f"workload power x{MARGIN} (mW)", f"{ours:.2f}", f"{expected:.2f}",
                  abs(ours - expected) <= POWER_SHARE * expected, f"{100 * (ours / expected - 1):+.1f}%")


def main():
    handoff, signoff = Path(sys.argv[1]), Path(sys.argv[2])
    settings = Path(sys.argv[3]) if len(sys.argv) > 3 else Path("flow/settings.tcl")
    table = Table()
    report = json.loads((signoff / "report.json").read_text())
    timing_rows = {}
    steps = [("timing", lambda: timing_rows.update(check_timing(table, handoff, report))),
             ("model", lambda: check_model(table, handoff)),
             ("layout", lambda: check_layout(table, handoff, settings)),
             ("netlists", lambda: check_netlists(table, handoff, timing_rows)),
             ("parasitics", lambda: check_spef(table, handoff, signoff)),
             ("scan", lambda: check_scan(table, handoff)),
             ("IR", lambda: check_ir(table, handoff, report))]
    for name, step in steps:
        try:
            step()
        except (OSError, KeyError, ValueError, TypeError, AttributeError) as error:
            table.fail("read-back", name, f"{type(error).__name__}: {error}")

    failures = table.failures()
    text = table.text()
    lines = [f"Read-back of {handoff} against {signoff}, run {report.get('name', '')}",
             f"Tolerances: slack {SLACK_NS} ns against the sign-off, {MODEL_NS} ns between model and netlist, "
             f"{100 * POWER_SHARE:.0f}% on power", "", text, "",
             f"{sum(row[4] == 'pass' for row in table.rows)} passed, {len(failures)} failed"]
    (handoff / "readback.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(annotation_only(sys.argv[2:]) if sys.argv[1:2] == ["--annotation"] else main())
