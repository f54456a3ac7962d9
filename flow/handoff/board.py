#!/usr/bin/env python3
"""Board-level top that holds the chip as one cell, from the abstract's pins: board.py LEF OUT.v"""

import re
import sys
from pathlib import Path


def signal_pins(lef):
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", Path(lef).read_text(), re.M | re.S):
        use = re.search(r"USE (\w+) ;", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+) ;", body)
        pins[name] = direction.group(1).lower() if direction else "inout"
    return pins


def main():
    lef, target = sys.argv[1], Path(sys.argv[2])
    pins = signal_pins(lef)
    if not pins:
        raise SystemExit(f"{lef}: no signal pins")

    # Buses from the bit pins, one declaration each
    ports = {}
    for name, direction in pins.items():
        bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base = bit.group(1) if bit else name
        ports.setdefault(base, [direction, []])
        if bit:
            ports[base][1].append(int(bit.group(2)))

    lines = [f"module touladi_board ({', '.join(ports)});"]
    for base, (direction, bits) in ports.items():
        width = f" [{max(bits)}:{min(bits)}]" if bits else ""
        lines.append(f"  {'output' if direction == 'output' else direction}{width} {base};")
    connections = ",\n    ".join(f".{base}({base})" for base in ports)
    lines += [f"  touladi u_chip (\n    {connections});", "endmodule"]
    target.write_text("\n".join(lines) + "\n")
    print(f"Wrote {target} with {len(pins)} signal pins of {lef}")


if __name__ == "__main__":
    main()
