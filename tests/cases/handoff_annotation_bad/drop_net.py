#!/usr/bin/env python3
"""A bad hand-off SPEF: drop_net.py IN OUT copies IN without the first net that a core cell drives
and another cell reads (no port on it), so that the read-back's unannotated-driver check must fail
on a loaded core net. Prints the net's name."""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    sections = re.split(r"(?m)^(?=\*D_NET )", text)
    for index, section in enumerate(sections[1:], 1):
        conn = re.search(r"(?ms)^\*CONN\n(.*?)^\*CAP", section)
        if not conn:
            continue
        lines = conn.group(1).splitlines()
        ports = [line for line in lines if line.startswith("*P ")]
        drivers = [line for line in lines if line.startswith("*I ") and line.split()[2] == "O"]
        loads = [line for line in lines if line.startswith("*I ") and line.split()[2] == "I"]
        if not ports and len(drivers) == 1 and loads:
            name = section.split()[1]
            open(target, "w").write("".join(sections[:index] + sections[index + 1:]))
            print(f"dropped net {name}, driven by {drivers[0].split()[1]}")
            return 0
    print("no loaded core net found", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
