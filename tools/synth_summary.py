#!/usr/bin/env python3
"""Cells, flops and area of one synthesis, from its cell report, with every flop counted as a scan flop."""
import re
import sys
from pathlib import Path

SCAN_FLOP_AREA = 63.504  # sg13g2_sdfrbpq_1
FLOP = re.compile(r"^sg13g2_(s?dfr|sdfb)")
MACRO = re.compile(r"^(RM_IHPSG13_|rs_codec)")

folder = Path(sys.argv[1])
cells = flops = macros = 0
area = flop_area = macro_area = 0.0
for line in (folder / "cells.txt").read_text().splitlines():
    fields = line.split()
    if len(fields) != 3 or not fields[0].isdigit() or fields[1] == "-":
        continue
    count, cell_area, name = int(fields[0]), float(fields[1]), fields[2]
    if MACRO.match(name):
        macros += count
        macro_area += cell_area
    elif name.startswith("sg13g2_"):
        cells += count
        area += cell_area
        if FLOP.match(name):
            flops += count
            flop_area += cell_area

results = dict(line.split(None, 1) for line in (folder / "results.txt").read_text().splitlines()
               if line and not line.startswith("#") and " " in line)
estimate = ""
for line in (folder / "synth.log").read_text().splitlines():
    found = re.search(r"\[FLOW-040\].*?(met with|missed by) ([0-9.]+) ns", line)
    if found:
        estimate = ("" if found.group(1) == "met with" else "-") + found.group(2)
seconds, peak_kb = (folder / "time.txt").read_text().split()[-2:]

print(f"cells {cells}")
print(f"flops {flops}")
print(f"area_um2 {area:.0f}")
print(f"area_scan_um2 {area - flop_area + flops * SCAN_FLOP_AREA:.0f}")
print(f"macros {macros}")
print(f"macro_area_um2 {macro_area:.0f}")
print(f"estimated_slack_ns {estimate}")
print(f"worst_slack_ns {results.get('worst', '').replace('slack', '').strip()}")
print(f"total_negative_slack_ns {results.get('total', '').replace('negative slack', '').strip()}")
print(f"runtime_s {float(seconds):.0f}")
print(f"peak_memory_mb {int(peak_kb) // 1024}")
