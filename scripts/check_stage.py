#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, key):
    for pattern in keys:
        regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
        if re.match(regex, key):
            return True
    return False


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_stage.py LEVEL REPORT PENDING")
    level, report, pending = sys.argv[1:]
    figures = {}
    for line in Path(report).read_text().splitlines():
        parts = line.split()
        if len(parts) == 2:
            figures[parts[0]] = parts[1]
    keys = pending_keys(pending)
    misses = []
    stage = figures.get("stage", "?")
    # The finished layout is judged as sign-off times it: setup at the slow corner on the extraction
    # scaled by 1.12 and hold at the fast corner on the one scaled by 0.88
    slacks = ("setup_wns_ns", "hold_wns_ns")
    if stage == "final":
        slacks = ("setup_wns_scaled_ns", "hold_wns_scaled_ns")
    for name in slacks:
        if name not in figures:
            sys.exit(f"{report}: no {name}")
        key = f"{level}_{stage}_{name.split('_')[0]}"
        value = float(figures[name])
        if value < 0 and not listed(keys, key):
            misses.append(f"{name} {value} is negative and {key} is not pending")
    for name in ("overflow", "drc", "unrouted"):
        if name not in figures:
            continue
        key = f"{level}_{stage}_{name}"
        count = int(figures[name])
        if count > 0 and not listed(keys, key):
            misses.append(f"{name} {count} and {key} is not pending")
    for line in misses:
        print(f"FAIL {level} {stage}: {line}")
    if misses:
        sys.exit(1)
    print(f"PASS {level} {stage}: " + ", ".join(f"{k} {v}" for k, v in figures.items() if k != "stage"))


main()
