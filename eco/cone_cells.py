#!/usr/bin/env python3
"""Cells by type in the fan-in cone of a register group's D pins in a synthesized netlist."""
import re
import sys
from collections import Counter

netlist, register = sys.argv[1], sys.argv[2]
outputs = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

# read the cells and their connections
text = open(netlist).read()
cells = []
for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+|fakeregfile\w*)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, body = match.groups()
    pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\)", body))
    cells.append((master, name, {pin: net.strip() for pin, net in pins.items()}))
if not cells:
    sys.exit(f"CONE FAIL: no cells read from {netlist}")
driver = {}
for cell in cells:
    for pin, net in cell[2].items():
        if pin in outputs:
            driver[net] = cell

# walk back from the register's D pins to flops and ports
targets = [cell for cell in cells if register in cell[1] and cell[0].startswith(("DFF", "SDF"))]
if not targets:
    sys.exit(f"CONE FAIL: no register {register} in {netlist}")
seen = set()
stack = [cell[2]["D"] for cell in targets]
cone = Counter()
while stack:
    net = stack.pop()
    cell = driver.get(net)
    if cell is None or cell[1] in seen or cell[0].startswith(("DFF", "SDF", "ICG")):
        continue
    seen.add(cell[1])
    cone[cell[0]] += 1
    stack.extend(net for pin, net in cell[2].items() if pin not in outputs)

print(f"{netlist}: {len(targets)} flops of {register}, {sum(cone.values())} cells in the D cone")
for master, count in sorted(cone.items()):
    print(f"  {master} {count}")
