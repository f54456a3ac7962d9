#!/usr/bin/env python3
"""Wire and coupling capacitance of the nets on one timing path, from several SPEF files.

path_caps.py REPORT START END SPEF[=LABEL]...

REPORT is a timing report (the sign-off's setup.rpt); the first path in it from START to END
(instance names) gives the output pins of the data path, in order. Each SPEF's *CONN sections
give the net on each of those pins. A net's wire capacitance is the sum of its *CAP entries to
ground (one node), its coupling capacitance the sum of its entries between two nodes (to other
nets), both scaled by the file's *C_UNIT (the sign-off writes its corner factor there) and
printed in fF. A net missing from a file is printed as missing.
"""

import re
import sys


def path_pins(report, start, end):
    text = open(report).read()
    for block in text.split("Startpoint: ")[1:]:
        if not block.startswith(start) or f"Endpoint: {end}" not in block:
            continue
        pins, started = [], False
        for line in block.splitlines():
            match = re.match(r"\s+\d+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\d.]+ [\^v] (\S+)/(\S+) \(", line)
            if match and match.group(1) == start:
                started = True
            if started and match:
                pins.append((match.group(1), match.group(2)))
            if started and f"{end}/" in line:
                return pins
    sys.exit(f"no path from {start} to {end} in {report}")


def spef_nets(path, wanted):
    """{(instance, pin): (net, wire fF, coupling fF)} for the wanted driver pins."""
    names, scale, found, net = {}, 1.0, {}, None
    unescape = lambda name: re.sub(r"\\(.)", r"\1", name)
    with open(path) as spef:
        section = ""
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and " " in line.strip():
                key, name = line.split(None, 1)
                names[key] = unescape(name.strip())
            elif line.startswith("*D_NET"):
                section, net, pins, ground, coupling = "net", line.split()[1], [], 0.0, 0.0
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                if net and line.startswith("*END"):
                    for pin in pins:
                        if pin in wanted:
                            found[pin] = (names.get(net, net), ground * scale, coupling * scale)
                    net = None
                section = "res" if line.startswith("*RES") else ""
            elif net and line.startswith("*I "):
                instance, pin = line.split()[1].rsplit(":", 1)
                pins.append((names.get(instance, instance), pin))
            elif net and section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    ground += float(fields[2])
                elif len(fields) == 4:
                    coupling += float(fields[3])
    return found


def main():
    report, start, end, *spefs = sys.argv[1:]
    pins = path_pins(report, start, end)
    columns = [(spef.split("=", 1) + [spef])[:2] for spef in spefs]
    tables = [spef_nets(path, set(pins)) for path, _ in columns]
    print("net\tdriver\t" + "\t".join(f"{label or path} wire\t{label or path} coupling" for path, label in columns))
    sums = [[0.0, 0.0] for _ in columns]
    for pin in pins:
        cells = []
        for table, total in zip(tables, sums):
            if pin in table:
                total[0] += table[pin][1]
                total[1] += table[pin][2]
                cells += [f"{table[pin][1]:.3f}", f"{table[pin][2]:.3f}"]
            else:
                cells += ["missing", "missing"]
        net = next((table[pin][0] for table in tables if pin in table), "?")
        print(f"{net}\t{pin[0]}/{pin[1]}\t" + "\t".join(cells))
    print("all\t\t" + "\t".join(f"{wire:.3f}\t{coupling:.3f}" for wire, coupling in sums))


if __name__ == "__main__":
    main()
