#!/usr/bin/env python3
"""Puts 2 megohm in the clock wire of one slice scan flop in the slice's FF parasitics.

The flop's clock then comes about a nanosecond late, after the flop ahead of it in the
chain has changed, so its chain loses a bit (a hold race) in the scan shift with delays.
"""
import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/layout/twe_slice/views/6_final_FF.spef"
flop = r"u_interaction_queue\.g_slot\[0\]\.record\[109\]\$_DFF_P_"
with open(path) as handle:
    lines = handle.read().split("\n")

index = None
for line in lines:
    fields = line.split()
    if len(fields) == 2 and fields[1] == flop and fields[0].startswith("*"):
        index = fields[0]
        break
    if line.startswith("*PORTS") or line.startswith("*D_NET"):
        break
if index is None:
    sys.exit(f"late_clock: {flop} is not in the name map of {path}")

clock_pin = f"{index}:CLK"
start = None
for number, line in enumerate(lines):
    if line.startswith("*D_NET"):
        start = number
    elif start is not None and line.split()[:2] == ["*I", clock_pin]:
        break
else:
    sys.exit(f"late_clock: no net connects {clock_pin} in {path}")

changed = 0
section = None
for number in range(start, len(lines)):
    if lines[number].startswith("*END"):
        break
    if lines[number].startswith("*"):
        section = lines[number].split()[0]
        continue
    fields = lines[number].split()
    if section == "*RES" and len(fields) == 4 and clock_pin in fields[1:3] and re.fullmatch(r"\d+", fields[0]):
        lines[number] = " ".join(fields[:3] + ["2e6"])
        changed += 1
if changed != 1:
    sys.exit(f"late_clock: {changed} resistors end at {clock_pin} in {path}, expected 1")

with open(path + ".bad", "w") as handle:
    handle.write("\n".join(lines))
os.replace(path + ".bad", path)
print(f"late_clock: 2 megohm into {clock_pin} ({flop})")
