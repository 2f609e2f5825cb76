#!/usr/bin/env python3
"""Judges the log of scripts/reset_noise.tcl as laypnr writes it.

laypnr's repair_design names nets ahead of set or reset pins, or into hardened blocks, that
switching neighbours could flip: RSZ-9970 counts them, RSZ-9971 names the worst of those it may
not touch (held nets). Either fails the check unless signoff/pending lists LEVEL_reset_noise; a log
in which the repair's table or the script's last line is missing always fails.
"""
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


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: reset_noise.py LEVEL LOG PENDING")
    level, log, pending = sys.argv[1:]
    text = Path(log).read_text()
    broken = []
    if "reset noise: repair ended" not in text:
        broken.append("the script did not reach its end")
    if not re.search(r"^\s*final\s*\|", text, re.M):
        broken.append("no final row in the repair's table")
    if broken:
        for line in broken:
            print(f"FAIL {level} reset noise: {line}")
        sys.exit(1)
    found = [line.strip() for line in text.splitlines() if "RSZ-9970" in line or "RSZ-9971" in line]
    if not found:
        print(f"PASS {level} reset noise: no net ahead of a set or reset pin, or into a block, "
              "that neighbours could flip")
        return
    key = f"{level}_reset_noise"
    verdict = "LISTED" if key in pending_keys(pending) else "FAIL"
    for line in found:
        print(f"{verdict} {level} reset noise: {line}")
    if verdict == "FAIL":
        print(f"FAIL {level} reset noise: {key} is not pending")
        sys.exit(1)


main()
