#!/usr/bin/env python3
"""Write the signal pins of a routed DEF in their order along each edge, as CSV."""

import argparse
import csv
import re
import sys

DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
PIN = re.compile(r"^- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\S+) \+ USE (\S+)$")
LAYER = re.compile(r"^\+ LAYER (\S+) \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)$")
PLACED = re.compile(r"^\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) \S+ ;$")


def read_pins(path):
    units = None
    die = None
    pins = []
    declared = None
    in_pins = False
    current = None
    with open(path) as stream:
        for raw in stream:
            line = raw.strip()
            if not in_pins:
                if match := UNITS.match(line):
                    units = int(match.group(1))
                elif match := DIE.match(line):
                    die = [int(value) for value in match.groups()]
                elif line.startswith("PINS "):
                    declared = int(line.split()[1])
                    in_pins = True
                continue
            if line == "END PINS":
                break
            if match := PIN.match(line):
                current = {"pin": match.group(1), "direction": match.group(2), "use": match.group(3),
                           "layer": None}
            elif line == "+ PORT":
                continue
            elif match := LAYER.match(line):
                if current["layer"] is None:
                    current["layer"] = match.group(1)
            elif match := PLACED.match(line):
                current["x"] = int(match.group(1))
                current["y"] = int(match.group(2))
                pins.append(current)
                current = None
            else:
                sys.exit(f"pin_order: unparsed line in PINS: {line}")
    if units is None or die is None or declared is None:
        sys.exit("pin_order: UNITS, DIEAREA or PINS missing")
    if len(pins) != declared:
        sys.exit(f"pin_order: {len(pins)} pins read, {declared} declared")
    return units, die, pins


def side_of(pin, die):
    x0, y0, x1, y1 = die
    distance = {
        "south": pin["y"] - y0,
        "north": y1 - pin["y"],
        "west": pin["x"] - x0,
        "east": x1 - pin["x"],
    }
    return min(distance, key=distance.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    parser.add_argument("--frozen", help="committed order that the written one must equal")
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    if not signals:
        sys.exit("pin_order: no signal pins")

    # South and north count west to east, west and east count south to north
    rows = []
    for side in ("south", "west", "east", "north"):
        on_side = [pin for pin in signals if side_of(pin, die) == side]
        key = (lambda pin: (pin["x"], pin["y"])) if side in ("south", "north") else (lambda pin: (pin["y"], pin["x"]))
        for index, pin in enumerate(sorted(on_side, key=key)):
            rows.append([side, index, pin["pin"], pin["direction"].lower(), pin["layer"],
                         f"{pin['x'] / units:.3f}", f"{pin['y'] / units:.3f}"])

    with open(args.csv_file, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["side", "index", "pin", "direction", "layer", "x_um", "y_um"])
        writer.writerows(rows)
    counts = {side: sum(1 for row in rows if row[0] == side) for side in ("south", "west", "east", "north")}
    print("pin_order: " + ", ".join(f"{side} {count}" for side, count in counts.items()))
    if args.frozen:
        compare(args.csv_file, args.frozen)


def read_rows(path):
    with open(path, newline="") as stream:
        return [row for row in csv.reader(stream) if row and not row[0].startswith("#")]


def compare(written, frozen):
    built = read_rows(written)
    expected = read_rows(frozen)
    if not expected or expected[0] != built[0]:
        sys.exit(f"pin_order: {frozen} has no header line equal to {written}'s")
    built_pins = {row[2]: row for row in built[1:]}
    expected_pins = {row[2]: row for row in expected[1:]}
    missing = sorted(set(expected_pins) - set(built_pins))
    extra = sorted(set(built_pins) - set(expected_pins))
    moved = [pin for pin in sorted(set(built_pins) & set(expected_pins)) if built_pins[pin] != expected_pins[pin]]
    for pin in missing:
        print(f"pin_order: {pin} is in the frozen order but not in the layout")
    for pin in extra:
        print(f"pin_order: {pin} is in the layout but not in the frozen order")
    for pin in moved[:20]:
        print(f"pin_order: {pin} frozen {','.join(expected_pins[pin])}, built {','.join(built_pins[pin])}")
    if missing or extra or moved:
        sys.exit(f"pin_order: differs from {frozen}: {len(missing)} missing, {len(extra)} extra, {len(moved)} moved")
    print(f"pin_order: {len(built) - 1} pins equal to {frozen}")


if __name__ == "__main__":
    main()
