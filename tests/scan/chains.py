#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist from the scan input gates to their tails."""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 4
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "p2c", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", re.S)
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
LATCH = re.compile(r"sg13g2_dl")
CLOCK_MUX = re.compile(r"sg13g2_mux2_")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    sinks = defaultdict(list)
    drivers = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net for pin, net in PIN.findall(body) if net}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                sinks[net].append((name, pin))
    return cells, sinks, drivers


def scan_in_net(cells, chain):
    for name, (master, pins) in cells.items():
        if name.strip("\\ ") == f"g_scan_in[{chain}].u_gate":
            return pins["X"]
    sys.exit(f"no g_scan_in[{chain}].u_gate in the netlist")


def next_stage(cells, sinks, net):
    """Scan flops and lockup latches that the net reaches through buffers."""
    found = []
    frontier = [(net, False)]
    seen = set()
    while frontier:
        net, parity = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in sinks.get(net, []):
            master, pins = cells[name]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append((name, parity))
            elif LATCH.match(master) and pin == "D":
                found.append((name, parity))
            elif BUFFER.match(master) and pin == "A":
                frontier.append((pins["X"], parity))
            elif INVERTER.match(master) and pin == "A":
                frontier.append((pins["Y"], not parity))
    if len(found) > 1:
        sys.exit(f"net {net} forks into {len(found)} chain stages: {[name for name, _ in found[:4]]}")
    return found[0] if found else (None, False)


def clock_falls(cells, drivers, net):
    """True when the cell's clock is core_clk inverted, with test_mode high."""
    inverted = False
    for _ in range(200):
        if net not in drivers:
            return inverted
        name, pin = drivers[net]
        master, pins = cells[name]
        if BUFFER.match(master):
            net = pins["A"]
        elif INVERTER.match(master):
            inverted = not inverted
            net = pins["A"]
        elif CLOCK_GATE.match(master):
            net = pins["CLK"]
        elif CLOCK_MUX.match(master):
            net = pins["A1"]
        else:
            return inverted
    sys.exit(f"clock of net {net} does not end")


def trace(cells, sinks, drivers, chain):
    flops = []
    latches = 0
    inversions = 0
    net = scan_in_net(cells, chain)
    while True:
        name, inverted = next_stage(cells, sinks, net)
        if name is None:
            break
        inversions += inverted
        master, pins = cells[name]
        if LATCH.match(master):
            latches += 1
        else:
            flops.append((name, clock_falls(cells, drivers, pins["CLK"])))
        net = pins["Q"]
        if len(flops) > len(cells):
            sys.exit(f"chain {chain} loops")
    return flops, latches, inversions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    cells, sinks, drivers = read_netlist(arguments.netlist)
    lengths = []
    for chain in range(CHAINS):
        flops, latches, inversions = trace(cells, sinks, drivers, chain)
        falling = sum(falls for _, falls in flops)

        # A falling-edge flop behind a rising-edge one takes its bit in the same
        # cycle, so the chain would shift one bit short of its length
        late_falls = sum(1 for before, after in zip(flops, flops[1:]) if not before[1] and after[1])
        print(f"chain {chain}: {len(flops)} flops, {falling} falling-edge, {latches} lockup latches, "
              f"{inversions} inversions, {late_falls} falling-edge behind rising-edge, "
              f"head {flops[0][0] if flops else '-'}, tail {flops[-1][0] if flops else '-'}", file=sys.stderr)
        lengths.append(len(flops))
    print(" ".join(f"+length{chain}={length}" for chain, length in enumerate(lengths)))


if __name__ == "__main__":
    main()
