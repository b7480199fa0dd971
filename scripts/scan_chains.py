"""Scan chain lengths of a flat hopt_chip netlist, traced from each rx_data[k] pad along the SCD pins."""

import re
import sys
from collections import defaultdict

CHAINS = 16
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)")
# Cells that repairs may put on a scan link
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
# AND gate with scan_en at the head of a chain
HEAD_GATE = re.compile(r"^sg13g2_and2_\d+$")


def read(path):
    cells = {}
    loads = defaultdict(list)
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        master, name, body = match.groups()
        pins = {pin: net for pin, net in PIN.findall(body) if net}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    return cells, loads


def buffered(net, cells, loads):
    found = set()
    pending = [net]
    while pending:
        net = pending.pop()
        found.add(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if PASS_THROUGH.match(master) and pin == "A" and "X" in pins:
                pending.append(pins["X"])
    return found


def scan_loads(net, cells, loads, enable):
    found = []
    pending = [net]
    while pending:
        for name, pin in loads.get(pending.pop(), []):
            master, pins = cells[name]
            if pin == "SCD":
                found.append(name)
            elif PASS_THROUGH.match(master) and pin == "A" and "X" in pins:
                pending.append(pins["X"])
            elif HEAD_GATE.match(master) and pin in ("A", "B") and "X" in pins:
                if pins.get("B" if pin == "A" else "A") in enable:
                    pending.append(pins["X"])
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scan_chains.py NETLIST")
    cells, loads = read(sys.argv[1])
    flops = sum(1 for master, pins in cells.values() if "SCD" in pins)
    enable_pad = cells.get("u_pad_scan_en")
    if enable_pad is None or "p2c" not in enable_pad[1]:
        sys.exit("no pad u_pad_scan_en with a p2c net")
    enable = buffered(enable_pad[1]["p2c"], cells, loads)
    chained = 0
    for chain in range(CHAINS):
        pad = cells.get(f"u_pad_rx_data_{chain}")
        if pad is None or "p2c" not in pad[1]:
            sys.exit(f"no pad u_pad_rx_data_{chain} with a p2c net")
        net = pad[1]["p2c"]
        length = 0
        seen = set()
        while True:
            following = scan_loads(net, cells, loads, enable)
            if not following:
                break
            if len(following) > 1:
                sys.exit(f"chain {chain} forks after {length} flops into {', '.join(following[:3])}")
            flop = following[0]
            if flop in seen or "Q" not in cells[flop][1]:
                sys.exit(f"chain {chain} loops or ends without Q at {flop}")
            seen.add(flop)
            length += 1
            net = cells[flop][1]["Q"]
        if length == 0:
            sys.exit(f"chain {chain} has no flop after rx_data[{chain}]")
        chained += length
        print(chain, length)
    if chained != flops:
        sys.exit(f"{chained} of {flops} scan flops are on the chains")


main()
