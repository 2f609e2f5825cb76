#!/usr/bin/env python3
import argparse
import json
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

# Plain flops are counted at the area of their scan twin, as the floorplan does
PLAIN_FLOP = re.compile(r"^sg13g2_dfrbp")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")

# Kept modules are written in variants: name$1 where places differ, name__hash by parameters
VARIANT = re.compile(r"(__[0-9a-f]{8})?(\$\d+)*$")

MODULE = re.compile(r"^module\s+(\S+?)\s*\(")
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "supply0", "supply1"}


@dataclass
class Figures:
    count: int = 1
    cells: int = 0
    flops: int = 0
    area: float = 0.0
    macros: int = 0
    blocks: int = 0

    def add(self, other, times=1):
        self.cells += other.cells * times
        self.flops += other.flops * times
        self.area += other.area * times
        self.macros += other.macros * times
        self.blocks += other.blocks * times


@dataclass
class Row:
    unit: str
    module: str
    figures: Figures
    children: list = field(default_factory=list)
    own: bool = False


def read_lef(paths):
    cells = {}
    for path in paths:
        name = kind = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, kind = words[1], None
            elif name and words[0] == "CLASS" and kind is None:
                kind = words[1]
            elif name and words[0] == "SIZE":
                cells[name] = (kind, float(words[1]) * float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


def read_netlist(path):
    modules = {}
    current = None
    for line in Path(path).read_text().splitlines():
        found = MODULE.match(line)
        if found:
            current = modules.setdefault(found.group(1), [])
            continue
        if line.startswith("endmodule"):
            current = None
            continue
        found = INSTANCE.match(line)
        if found and current is not None and found.group(1) not in KEYWORDS:
            current.append((found.group(1), found.group(2).lstrip("\\")))
    return modules


class Level:
    def __init__(self, netlist, lef):
        self.modules = read_netlist(netlist)
        self.lef = lef
        self.memo = {}

    def leaf(self, cell):
        kind, area = self.lef[cell]
        figures = Figures()
        if kind != "CORE":
            figures.macros = 1
        elif PLAIN_FLOP.match(cell):
            twin = re.sub(r"^sg13g2_", "sg13g2_s", cell)
            if twin not in self.lef:
                sys.exit(f"area: no scan twin {twin} for {cell} in the cell LEF")
            figures.cells = figures.flops = 1
            figures.area = self.lef[twin][1]
        else:
            figures.cells = 1
            figures.flops = 1 if SCAN_FLOP.match(cell) else 0
            figures.area = area
        return figures

    def is_block(self, cell):
        return cell not in self.modules and cell not in self.lef

    def own(self, module):
        figures = Figures()
        for cell, _ in self.modules[module]:
            if cell in self.lef:
                figures.add(self.leaf(cell))
            elif self.is_block(cell):
                figures.blocks += 1
        return figures

    def whole(self, module):
        if module not in self.memo:
            figures = self.own(module)
            for cell, _ in self.modules[module]:
                if cell in self.modules:
                    figures.add(self.whole(cell))
            self.memo[module] = figures
        return self.memo[module]


def kind_of(module):
    return VARIANT.sub("", module)


def pattern_of(names):
    if len(names) == 1:
        return names[0]
    prefix = names[0]
    for name in names[1:]:
        while not name.startswith(prefix):
            prefix = prefix[:-1]
    return prefix + "*"


def path_pattern(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def group_rows(level, top, expand):
    groups = {}
    for cell, name in level.modules[top]:
        if cell not in level.modules:
            continue
        groups.setdefault(kind_of(cell), []).append((cell, name))

    rows = []
    for kind, members in groups.items():
        names = sorted(name for _, name in members)
        total = Figures(count=len(members))
        for cell, _ in members:
            total.add(level.whole(cell))
        row = Row(pattern_of(names), kind, total)
        if kind in expand:
            row.children = child_rows(level, [cell for cell, _ in members])
        rows.append(row)
    rows.sort(key=lambda row: -row.figures.area)
    own = level.own(top)
    if own.cells:
        rows.append(Row(top, "", own, own=True))
    return rows


def child_rows(level, parents):
    groups = {}
    own = Figures(count=len(parents))
    for parent in parents:
        own.add(level.own(parent))
        for cell, name in level.modules[parent]:
            if cell in level.modules:
                groups.setdefault((path_pattern(name), kind_of(cell)), []).append(cell)

    rows = []
    for (name, kind), cells in groups.items():
        total = Figures(count=len(cells))
        for cell in cells:
            total.add(level.whole(cell))
        rows.append(Row(name, kind, total))
    rows.sort(key=lambda row: -row.figures.area)
    if own.cells:
        rows.append(Row("", "", own, own=True))
    return rows


def number(value):
    return f"{value:,.0f}"


def table_lines(rows, header, widths):
    def line(cells):
        return "   ".join(cell.ljust(width) if index < 2 else cell.rjust(width)
                          for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    rule = "   ".join("=" * width for width in widths)
    lines = [rule, line(header), rule]
    for cells in rows:
        if cells is None:
            lines.append("   ".join("-" * width for width in widths))
        else:
            lines.append(line(cells))
    lines.append(rule)
    return lines


def render(top, rows, total, flat, blocks):
    def literal(name):
        return f"``{name}``" if name else ""

    header = ["Unit", "Module", "Count", "Cells", "Flops", "Area (um2)", "Each (um2)", "Share (%)"]

    def cells_of(label, module, figures, share=True):
        each = number(figures.area / figures.count) if figures.count > 1 else ""
        percent = f"{100 * figures.area / total.area:.1f}" if share else ""
        return [label, module, str(figures.count), number(figures.cells), number(figures.flops),
                number(figures.area), each, percent]

    body = []
    for row in rows:
        unit = f"{literal(row.unit)} own logic" if row.own else literal(row.unit)
        body.append(cells_of(unit, literal(row.module), row.figures))
        for child in row.children:
            unit = f"{literal(row.unit)} own logic" if child.own else literal(f"{row.unit}.{child.unit}")
            body.append(cells_of(unit, literal(child.module), child.figures))
    body.append(None)
    body.append(cells_of("total, hierarchy kept", literal(top), total))
    body.append(cells_of("total, flat netlist", literal(top), flat, share=False))
    difference = Figures(cells=total.cells - flat.cells, flops=total.flops - flat.flops,
                         area=total.area - flat.area)
    body.append(["difference", "", "", f"{difference.cells:+,}", f"{difference.flops:+,}",
                 f"{difference.area:+,.0f}", "", f"{100 * difference.area / flat.area:+.2f}"])
    for unit, module, figures in blocks:
        body.append(None)
        body.append(cells_of(f"{literal(unit)} (not in the total)", literal(module), figures, share=False))

    widths = [max(len(header[index]), *(len(cells[index]) for cells in body if cells))
              for index in range(len(header))]
    return "\n".join(table_lines(body, header, widths)) + "\n"


def tool_cell_count(path):
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[2] == "cells" and words[0].isdigit():
            return int(words[0])
    sys.exit(f"area: no cell total in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--hierarchy", required=True, help="netlist with the modules kept")
    parser.add_argument("--flat", required=True, help="the level's flat netlist")
    parser.add_argument("--cells", required=True, help="flat cell report of the hierarchical run")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--expand", default="", help="modules whose instances get rows of their own")
    parser.add_argument("--block", action="append", default=[], help="NAME=JSON of a hardened block")
    parser.add_argument("--json", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    lef = read_lef(arguments.lef)
    level = Level(arguments.hierarchy, lef)
    if arguments.top not in level.modules:
        sys.exit(f"area: no module {arguments.top} in {arguments.hierarchy}")
    missing = {cell for cells in level.modules.values() for cell, _ in cells
               if level.is_block(cell)} - {block.split("=")[0] for block in arguments.block}
    if missing:
        sys.exit(f"area: cells neither in the LEF nor given as blocks: {' '.join(sorted(missing))}")

    total = level.whole(arguments.top)
    reported = tool_cell_count(arguments.cells)
    if reported != total.cells + total.macros + total.blocks:
        sys.exit(f"area: {total.cells + total.macros + total.blocks} cells read from {arguments.hierarchy}, "
                 f"{reported} in {arguments.cells}")

    expand = set(arguments.expand.split())
    unknown = expand - {kind_of(module) for module in level.modules}
    if unknown:
        sys.exit(f"area: modules to expand not in the netlist: {' '.join(sorted(unknown))}")
    rows = group_rows(level, arguments.top, expand)

    flat_level = Level(arguments.flat, lef)
    if arguments.top not in flat_level.modules or len(flat_level.modules) != 1:
        sys.exit(f"area: {arguments.flat} is not a flat netlist of {arguments.top}")
    flat = flat_level.whole(arguments.top)

    blocks = []
    for block in arguments.block:
        name, path = block.split("=", 1)
        figures = json.loads(Path(path).read_text())["hierarchy"]
        names = sorted(instance for cell, instance in level.modules[arguments.top] if cell == name)
        if not names:
            sys.exit(f"area: no instance of {name} in {arguments.hierarchy}")
        count = len(names)
        blocks.append((pattern_of(names), name,
                       Figures(count=count, cells=figures["cells"] * count, flops=figures["flops"] * count,
                               area=figures["area_scan_um2"] * count)))

    def summary(figures):
        return {"cells": figures.cells, "flops": figures.flops, "area_scan_um2": round(figures.area, 1),
                "macros": figures.macros}

    Path(arguments.json).write_text(json.dumps({
        "top": arguments.top,
        "hierarchy": summary(total),
        "flat": summary(flat),
        "units": {row.unit + (" own logic" if row.own else ""): summary(row.figures) for row in rows},
    }, indent=2) + "\n")
    Path(arguments.output).write_text(render(arguments.top, rows, total, flat, blocks))


if __name__ == "__main__":
    main()
