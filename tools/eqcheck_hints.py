#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"eqcheck_hints: {message}")


def reference_registers(path):
    text = open(path).read()
    widths = {}
    for high, low, name in re.findall(r"^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+)\s*;", text, re.M):
        widths[name] = int(high) - int(low) + 1 if high else 1
    registers = {}
    for cell in re.finditer(r"^\s*\\\$\w*dff\w*\s.*?\);", text, re.M | re.S):
        output = re.search(r"\.Q\(\\?([^\s()]+)\s*\)", cell.group(0))
        if output and output.group(1) in widths:
            registers[output.group(1)] = widths[output.group(1)]
    return registers


def netlist_nets(path):
    return set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?\\?(\S+)\s*;", open(path).read(), re.M))


def bits(side, name, width):
    if width == 1:
        return [f"{side}:\\{name}"]
    return [f"{side}:\\{name}[{bit}]" for bit in range(width - 1, -1, -1)]


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--at-most", action="append", default=[])
parser.add_argument("--alike", action="append", default=[])
options = parser.parse_args()

registers = reference_registers(options.reference)
nets = netlist_nets(options.netlist)
lines = []
bounded = 0
paired = 0

# BOUNDS
for rule in options.at_most:
    suffix, _, value = rule.partition("=")
    if not value.isdigit():
        fail(f"--at-most {rule} wants NAME=VALUE")
    names = sorted(name for name in registers if name == suffix or name.endswith("." + suffix))
    if not names:
        fail(f"no register of {options.reference} ends in {suffix}")
    for name in names:
        width = registers[name]
        if int(value) >= 2 ** width:
            fail(f"{value} does not fit the {width} bits of {name}")
        word = f"w{len(lines)}"
        lines.append(f"word {word} = {' '.join(bits('A', name, width))}")
        lines.append(f"inv {word} <= {width}'d{value}")
        bounded += 1

# PAIRS
for part in options.alike:
    names = sorted(name for name in registers if part in name)
    if not names:
        fail(f"no register of {options.reference} holds {part}")
    for name in names:
        width = registers[name]
        netlist_bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
        missing = [bit for bit in netlist_bits if bit not in nets]
        if missing:
            fail(f"{options.netlist} lacks {missing[0]}")
        golden, candidate = f"a{len(lines)}", f"b{len(lines)}"
        lines.append(f"word {golden} = {' '.join(bits('A', name, width))}")
        lines.append(f"word {candidate} = {' '.join(bits('B', name, width))}")
        lines.append(f"inv {golden} == {candidate}")
        paired += 1

open(options.out, "w").write("\n".join(lines) + "\n")
print(f"eqcheck_hints: {bounded} registers bounded, {paired} paired")
