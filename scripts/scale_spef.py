#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = re.compile(r"^-?\d+(\.\d*)?([eE][-+]?\d+)?$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()
    section = ""
    scaled = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET" and len(fields) == 3 and NUMBER.match(fields[2]):
                    line = f"*D_NET {fields[1]} {float(fields[2]) * args.factor:.6g}\n"
                    scaled += 1
                section = keyword if keyword in ("*CAP", "*RES", "*CONN", "*END") else section
            elif section == "*CAP" and len(fields) in (3, 4):
                if not NUMBER.match(fields[-1]):
                    sys.exit(f"scale_spef: unparsed capacitance line: {line.strip()}")
                fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            target.write(line)
    if scaled == 0:
        sys.exit(f"scale_spef: no capacitance found in {args.source}")
    print(f"scale_spef: {scaled} values scaled by {args.factor} into {args.target}")


main()
