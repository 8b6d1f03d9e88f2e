#!/usr/bin/env python3
"""Ties the scan input of one slice flop low in the final netlist, which breaks its chain."""
import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/layout/twe_slice/6_final.v"
flop = r"\u_interaction_queue.g_slot[0].record[109]$_DFF_P_ "
with open(path) as handle:
    text = handle.read()
start = text.find(flop)
if start < 0:
    sys.exit(f"tie_scan_input: {flop.strip()} is not in {path}")
end = text.find(";", start)
cell, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"tie_scan_input: {count} scan inputs found on {flop.strip()}")
with open(path + ".bad", "w") as handle:
    handle.write(text[:start] + cell + text[end:])
os.replace(path + ".bad", path)
