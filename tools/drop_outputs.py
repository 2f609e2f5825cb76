#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top module turned into plain wires.

Usage: drop_outputs.py NETLIST TOP OUT PORT..
"""
import re
import sys

netlist, top, out, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
text = open(netlist).read()

start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
if not start:
    sys.exit(f"drop_outputs: no module {top} in {netlist}")
end = text.index(");", start.end())
header = [name.strip() for name in text[start.end():end].split(",")]
kept = [name for name in header if name not in ports]
if len(kept) + len(ports) != len(header):
    sys.exit(f"drop_outputs: {netlist} lacks some of {sorted(ports)}")
body_end = text.index("endmodule", end)
body = text[end:body_end]
for port in ports:
    body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", r"\1wire\2", body, flags=re.M)
    if count != 1:
        sys.exit(f"drop_outputs: no output declaration of {port}")
text = text[:start.end()] + ", ".join(kept) + body + text[body_end:]
open(out, "w").write(text)
