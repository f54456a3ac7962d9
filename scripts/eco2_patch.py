#!/usr/bin/env python3
"""ECO 2 as a gate-level patch on the spare base's netlist: the MAINS_AXIS field of COMB_CFG.

The change of the RTL (interface specification, COMB_CFG and MAINS_STEP) is written here in
gates of the spare mix, on nets of the spare base found by register names and by the structure
around them. The layout stage maps each new gate onto a free spare of its cell, nearest first.
The sign-off's equivalence check proves the patched netlist against the resynthesized RTL.
"""

import argparse
import re
import sys
from collections import defaultdict

OUTPUTS = ("Y", "X", "Q", "L_LO", "L_HI")
FANOUT = 8
AND_PAIRS = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.pins = defaultdict(list)
        for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
            master, name, body = match.groups()
            name = name.replace("\\", "")
            pins = {pin: net.strip().replace("\\", "") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                self.pins[net].append((name, pin))
        if not self.cells:
            sys.exit(f"eco2 patch: no cells read from {path}")

    def driver(self, net):
        for name, pin in self.pins.get(net, []):
            if pin in OUTPUTS:
                return name
        return None

    def loads(self, net):
        return [(name, pin) for name, pin in self.pins.get(net, []) if pin not in OUTPUTS]

    def register(self, pattern):
        found = [name for name, (master, pins) in self.cells.items()
                 if re.search(r"dfrbpq", master) and re.match(pattern, name)]
        if len(found) != 1:
            sys.exit(f"eco2 patch: {len(found)} registers match {pattern}")
        return found[0]

    def root(self, net):
        """The first net up through buffers and inverters, and the parity of net against it"""
        parity = 0
        while True:
            driver = self.driver(net)
            if driver is None:
                return net, parity
            master, pins = self.cells[driver]
            if master.startswith("sg13g2_buf_"):
                net = pins["A"]
            elif master.startswith("sg13g2_inv_"):
                net = pins["A"]
                parity = 1 - parity
            else:
                return net, parity

    def relatives(self, net):
        """Every net of the same signal or its inverse, with its parity against net"""
        root, parity = self.root(net)
        return [(copy, copy_parity ^ parity) for copy, copy_parity in self.copies(root)]

    def copies(self, net, parity=0):
        """Nets that carry net, or its inverse, through buffers and inverters of the start"""
        result = [(net, parity)]
        for name, pin in self.loads(net):
            master, pins = self.cells[name]
            if name.startswith("spare_"):
                continue
            if master.startswith("sg13g2_buf_"):
                result += self.copies(pins["X"], parity)
            elif master.startswith("sg13g2_inv_"):
                result += self.copies(pins["Y"], 1 - parity)
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the spare base's final netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    netlist = Netlist(args.netlist)
    taken = defaultdict(int)

    def tap(net, count=1):
        """A net of the same signal with room for count more loads under the fanout limit"""
        for copy, parity in netlist.relatives(net):
            if parity == 0 and len(netlist.loads(copy)) + taken[copy] + count <= FANOUT:
                taken[copy] += count
                return copy
        sys.exit(f"eco2 patch: no copy of {net} has room for {count} more loads")

    def tap_either(net):
        """As tap, but an inverted copy serves too: the net and its parity"""
        for wanted in (0, 1):
            for copy, parity in netlist.relatives(net):
                if parity == wanted and len(netlist.loads(copy)) + taken[copy] + 1 <= FANOUT:
                    taken[copy] += 1
                    return copy, parity
        sys.exit(f"eco2 patch: no copy of {net} or of its inverse has room for another load")

    lines = []
    cells = []

    def cell(name, master, near, **pins):
        cells.append(name)
        lines.append(f"cell {name} {master} {near}")
        for pin, net in pins.items():
            lines.append(f"connect {name} {pin} {net}")

    # Nets of the register file
    regs = r"u_core\.u_regs\."
    settings = netlist.register(regs + r"comb_settings\[0\]")
    settings_gate = netlist.driver(netlist.cells[settings][1]["D"])
    data_copies = {copy for copy, parity in netlist.copies(netlist.cells[netlist.register(regs + r"access_data\[0\]")][1]["Q"])}
    master, pins = netlist.cells[settings_gate]
    if master != "sg13g2_a22oi_1":
        sys.exit(f"eco2 patch: COMB_CFG bit 0 is written through {master}, not the AND-OR of the survey")
    write_pin = next((AND_PAIRS[pin] for pin, net in pins.items() if net in data_copies and pin in AND_PAIRS), None)
    if write_pin is None:
        sys.exit("eco2 patch: no write enable found beside COMB_CFG bit 0's data")
    write_enable = pins[write_pin]

    # Read enable and COMB_CFG decode, from bit 0 of the read register
    word0 = netlist.register(regs + r"register_word\[0\]")
    word0_q = netlist.cells[word0][1]["Q"]
    load_gate = netlist.driver(netlist.cells[netlist.driver(netlist.cells[word0][1]["D"])][1]["A"])
    master, pins = netlist.cells[load_gate]
    hold_pin = next(pin for pin, net in pins.items() if net == word0_q)
    select_pin = next(pin for pin in AND_PAIRS if pin != hold_pin and AND_PAIRS[pin] != hold_pin
                      and netlist.driver(pins[pin]) and netlist.cells[netlist.driver(pins[pin])][0].startswith("sg13g2_nand"))
    read_enable = pins[AND_PAIRS[select_pin]]
    settings_true = {copy for copy, parity in netlist.copies(netlist.cells[settings][1]["Q"]) if parity == 1}
    decode = None
    queue = [pins[select_pin]]
    seen = set()
    while queue and decode is None:
        net = queue.pop()
        gate = netlist.driver(net)
        if gate is None or gate in seen or not gate.startswith("u_core.u_regs."):
            continue
        seen.add(gate)
        master, gate_pins = netlist.cells[gate]
        for pin, input_net in gate_pins.items():
            if pin in AND_PAIRS and input_net in settings_true:
                decode = gate_pins[AND_PAIRS[pin]]
            elif pin not in OUTPUTS:
                queue.append(input_net)
    if decode is None:
        sys.exit("eco2 patch: no COMB_CFG read decode found in bit 0's read path")

    reset = netlist.cells[settings][1]["RESET_B"]
    reset_nets = sorted({pins["RESET_B"] for name, (master, pins) in netlist.cells.items()
                         if name.startswith("u_core.u_regs.") and "RESET_B" in pins})

    def reset_tap():
        for net in [reset] + reset_nets:
            if len(netlist.loads(net)) + taken[net] < FANOUT:
                taken[net] += 1
                return net
        sys.exit("eco2 patch: no reset net of the register file has room")

    lines.append(f"# write enable {write_enable}, read enable {read_enable}, COMB_CFG decode {decode}")

    # Read pins of the X step in the register file, one a bit
    read_pins = []
    read_of = {}
    for bit in range(16):
        x_step = netlist.cells[netlist.register(rf"u_core\.u_comb_x\.step\[{10 + bit}\]")][1]["Q"]
        reads = []
        for copy, parity in netlist.copies(x_step):
            for name, pin in netlist.loads(copy):
                if name.startswith("u_core.u_regs."):
                    reads.append((name, pin, copy, parity))
        if len(reads) != 1:
            sys.exit(f"eco2 patch: X step bit {bit} has {len(reads)} read pins in the register file")
        read_of[bit] = reads[0]
        read_pins.append(reads[0][0])

    # MAINS_AXIS: two spare flops, each loaded through a MUX2 when COMB_CFG is written
    for bit in (0, 1):
        data = tap(netlist.cells[netlist.register(regs + rf"access_data\[{8 + bit}\]")][1]["Q"])
        cell(f"eco2_axis_{bit}", "sg13g2_sdfrbpq_1", settings, D=f"@eco2_axis_load_{bit}", RESET_B=reset_tap())
        cell(f"eco2_axis_load_{bit}", "sg13g2_mux2_1", f"@eco2_axis_{bit}", A0=f"@eco2_axis_{bit}", A1=data, S=tap(write_enable))
        # Each select bit drives 16 MUX2 cells, in two halves under the fanout limit
        for half in (0, 1):
            cell(f"eco2_axis_drive_{bit}_{half}", "sg13g2_buf_2", read_pins[8 * half], A=f"@eco2_axis_{bit}")

    # MAINS_STEP: X, Y or Z in two MUX2 stages, read where the X step was read
    for bit in range(16):
        steps = {axis: netlist.cells[netlist.register(rf"u_core\.u_comb_{axis}\.step\[{10 + bit}\]")][1]["Q"]
                 for axis in "xyz"}
        name, pin, copy, parity = read_of[bit]
        x_net = copy if parity == 0 else tap(steps["x"])
        # Y and Z drive the long wire to the register file from a buffer beside their step
        # register, or from an inverter where only an inverted copy has room for the load
        for axis in "yz":
            source, inverted = tap_either(steps[axis])
            cell(f"eco2_step_{axis}_{bit}", "sg13g2_inv_1" if inverted else "sg13g2_buf_2",
                 netlist.register(rf"u_core\.u_comb_{axis}\.step\[{10 + bit}\]"), A=source)
        cell(f"eco2_step_xy_{bit}", "sg13g2_mux2_1", name, A0=x_net, A1=f"@eco2_step_y_{bit}", S=f"@eco2_axis_drive_0_{bit // 8}")
        cell(f"eco2_step_{bit}", "sg13g2_mux2_1", name, A0=f"@eco2_step_xy_{bit}", A1=f"@eco2_step_z_{bit}",
             S=f"@eco2_axis_drive_1_{bit // 8}")
        if parity == 0:
            lines.append(f"move {name} {pin} @eco2_step_{bit}")
        else:
            cell(f"eco2_step_inverse_{bit}", "sg13g2_inv_1", name, A=f"@eco2_step_{bit}")
            lines.append(f"move {name} {pin} @eco2_step_inverse_{bit}")

    # COMB_CFG read-back: MAINS_AXIS is loaded into bits 8 and 9 of the read register when a read
    # of COMB_CFG is taken, alongside what those bits loaded before (0 for COMB_CFG)
    word8 = netlist.register(regs + r"register_word\[8\]")
    cell("eco2_read_hit_inverse", "sg13g2_nand2_1", word8, A=tap(read_enable), B=tap(decode))
    cell("eco2_read_hit", "sg13g2_inv_1", word8, A="@eco2_read_hit_inverse")
    for bit in (0, 1):
        word = netlist.register(regs + rf"register_word\[{8 + bit}\]")
        old = netlist.cells[word][1]["D"]
        cell(f"eco2_read_{bit}_inverse", "sg13g2_a21oi_1", word, A1="@eco2_read_hit", A2=f"@eco2_axis_{bit}", B1=old)
        cell(f"eco2_read_{bit}", "sg13g2_inv_1", word, A=f"@eco2_read_{bit}_inverse")
        lines.append(f"move {word} D @eco2_read_{bit}")

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco2_patch.py from the spare base's netlist\n")
        out.write("\n".join(lines) + "\n")
    counts = defaultdict(int)
    for line in lines:
        if line.startswith("cell "):
            counts[line.split()[2]] += 1
    print("eco2 patch: " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
