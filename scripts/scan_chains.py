import argparse
import re
import sys

# NETLIST READING
# Structural Verilog as the layout flow writes it: ports, wires, assigns and cell instances.
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(.))", re.S)


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        escaped, name, constant, number, other = match.groups()
        if escaped:
            yield ("id", escaped[1:])
        elif name:
            yield ("id", name)
        elif constant:
            yield ("const", constant)
        elif number:
            yield ("num", number)
        elif other and not other.isspace():
            yield ("sym", other)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.wires = {}
        self.order = []
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.index = 0
        self.source = source

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, value=None):
        item = self.peek()
        if item[0] is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        if value is not None and item[1] != value:
            raise NetlistError(f"{self.source}: expected '{value}', found '{item[1]}'")
        self.index += 1
        return item

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def parse_range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    # One net expression as a list of bit names, most significant first
    def parse_expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.parse_expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            self.take()
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        if kind != "id":
            raise NetlistError(f"{self.source}: cannot read the net expression at '{value}'")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        bits = module.ports[value][1] if value in module.ports else module.wires.get(value)
        if bits is not None:
            high, low = bits
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    def parse_module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.take()[1] != ")":
                pass
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout"):
                self.take()
                bits = None
                if self.peek()[1] == "[":
                    bits = self.parse_range()
                while True:
                    name = self.take()[1]
                    module.ports[name] = (value, bits)
                    module.order.append(name)
                    if self.take()[1] == ";":
                        break
            elif value in ("wire", "tri"):
                self.take()
                bits = None
                if self.peek()[1] == "[":
                    bits = self.parse_range()
                while True:
                    name = self.take()[1]
                    if bits is not None:
                        module.wires[name] = bits
                    if self.take()[1] == ";":
                        break
            elif value in ("supply0", "supply1"):
                self.skip_statement()
            elif value == "assign":
                self.take()
                left = self.parse_expression(module)
                self.take("=")
                right = self.parse_expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.source}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            elif kind == "id":
                cell = self.take()[1]
                if self.peek()[1] == "#":
                    raise NetlistError(f"{self.source}: parameterized instance of {cell}")
                name = self.take()[1]
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    pins[pin] = self.parse_expression(module) if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))
            else:
                raise NetlistError(f"{self.source}: cannot read '{value}' in module {module.name}")


def read_netlist(path):
    with open(path) as stream:
        parser = Parser(stream.read(), path)
    modules = {}
    while parser.peek()[0] is not None:
        if parser.peek()[1] != "module":
            raise NetlistError(f"{path}: text outside a module at '{parser.peek()[1]}'")
        module = parser.parse_module()
        modules[module.name] = module
    return modules


# Pin directions of the kit's cells, read from their Verilog models
def read_cell_pins(paths):
    cells = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            outputs = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(3)):
                names = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", "", declaration.group(1))
                outputs.update(name.strip() for name in names.split(",") if name.strip())
            cells[match.group(1)] = outputs
    return cells


# CHAIN TRACING
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")


class Level:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.blocks = blocks
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
        self.loads = {}
        self.flops = {}
        outputs_of = dict(cells)
        for name, block in blocks.items():
            outputs_of[name] = {port for port, (direction, _) in block["module"].ports.items() if direction == "output"}
        for cell, name, pins in module.instances:
            if cell not in outputs_of:
                raise NetlistError(f"{module.name}: instance {name} of unknown cell {cell}")
            if SCAN_FLOP.match(cell):
                self.flops[name] = pins
            for pin, bits in pins.items():
                if pin in outputs_of[cell]:
                    continue
                width = len(bits)
                for position, net in enumerate(bits):
                    bit_pin = pin if width == 1 and cell not in blocks else f"{pin}[{width - 1 - position}]"
                    self.loads.setdefault(self.root(net), []).append((cell, name, bit_pin, pins))
        self.outputs = {}
        for port, (direction, bits) in module.ports.items():
            if direction != "output":
                continue
            names = [port] if bits is None else [f"{port}[{bit}]" for bit in range(min(bits), max(bits) + 1)]
            for name in names:
                self.outputs.setdefault(self.root(name), []).append(name)

    def root(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 64:
                raise NetlistError(f"{self.module.name}: assign loop at {net}")
        return net

    # Scan elements reached from a net through buffers and inverters, with their polarity
    def next_elements(self, net):
        found = []
        frontier = [(self.root(net), 0, 0)]
        while frontier:
            net, inverted, depth = frontier.pop()
            if depth > 32:
                raise NetlistError(f"{self.module.name}: more than 32 buffers in a row at {net}")
            for port in self.outputs.get(net, []):
                found.append(("port", port, inverted))
            for cell, name, pin, pins in self.loads.get(net, []):
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", name, inverted))
                elif cell in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", f"{name}.{pin}", inverted))
                elif BUFFER.match(cell) and pin == "A":
                    frontier.append((self.root(pins["X"][0]), inverted, depth + 1))
                elif INVERTER.match(cell) and pin == "A":
                    frontier.append((self.root(pins["Y"][0]), inverted ^ 1, depth + 1))
        return found

    def block_output(self, name, index):
        for cell, instance, pins in self.module.instances:
            if instance == name:
                bits = pins["scan_out"]
                for pin in ("scan_in", "scan_out"):
                    high, low = self.blocks[cell]["module"].ports[pin][1]
                    if len(pins[pin]) != abs(high - low) + 1:
                        raise NetlistError(f"{name}: {pin} connects {len(pins[pin])} bits, the block has {abs(high - low) + 1}")
                return bits[len(bits) - 1 - index]
        raise NetlistError(f"{self.module.name}: no block {name}")

    def trace(self, index, scan_out_port):
        net = f"scan_in[{index}]"
        target = f"{scan_out_port}[{index}]"
        length = 0
        inverted = 0
        path = []
        visited = set()
        while True:
            found = [item for item in self.next_elements(net) if not (item[0] == "port" and not item[1].startswith(scan_out_port))]
            if not found:
                raise NetlistError(f"chain {index}: broken after {length} flops, net {net} reaches no scan input or {target}")
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:4])
                raise NetlistError(f"chain {index}: forks after {length} flops at net {net}: {names}")
            kind, name, flip = found[0]
            inverted ^= flip
            if kind == "port":
                if name != target:
                    raise NetlistError(f"chain {index}: ends at {name}, not {target}, after {length} flops")
                return length, inverted, path
            if name in visited:
                raise NetlistError(f"chain {index}: loops back to {name} after {length} flops")
            visited.add(name)
            if kind == "flop":
                length += 1
                path.append(name)
                net = self.flops[name]["Q"][0]
            else:
                block, pin = name.split(".", 1)
                entered = int(pin[len("scan_in["):-1])
                if entered != index:
                    raise NetlistError(f"chain {index}: enters {block} at scan_in[{entered}]")
                block_length = self.blocks[self.cell_of(block)]["lengths"][index]
                length += block_length
                path.append(block)
                net = self.block_output(block, index)

    def cell_of(self, name):
        for cell, instance, _ in self.module.instances:
            if instance == name:
                return cell
        raise NetlistError(f"{self.module.name}: no instance {name}")


def read_report(path):
    lengths = {}
    with open(path) as stream:
        for line in stream:
            if not line.strip():
                continue
            match = re.match(r"^chain (\d+) flops (\d+) last (\S+)\s*$", line)
            if not match:
                raise NetlistError(f"{path}: cannot read line '{line.rstrip()}'")
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


# BENCH INCLUDE
def write_include(path, module, lengths, clocks):
    lines = [f"localparam int CHAINS = {len(lengths)};"]
    lines.append("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};")
    lines.append("localparam bit CHAIN_ON_RING [CHAINS] = '{" + ", ".join("1'b1" if clock else "1'b0" for clock in clocks) + "};")
    lines.append("")
    driven = {"clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "test_mode", "scan_in"}
    connections = []
    for port in module.order:
        direction, bits = module.ports[port]
        width = "" if bits is None else f" [{bits[0]}:{bits[1]}]"
        if port in driven or direction == "output":
            lines.append(f"logic{width} {port};")
        else:
            lines.append(f"logic{width} {port} = '0;")
        connections.append(f"    .{port} ({port})")
    lines.append("")
    lines.append(f"{module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a hardened block")
    parser.add_argument("--report", required=True, help="the level's scan chain report")
    parser.add_argument("--block-report", action="append", default=[], help="NAME=REPORT of a hardened block")
    parser.add_argument("--cells", action="append", required=True, help="Verilog model of the kit's cells")
    parser.add_argument("--through", default="", help="hardened instances that every chain passes first, in order")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--ring-chain", type=int, default=8)
    parser.add_argument("--include", required=True)
    options = parser.parse_args()

    try:
        cells = read_cell_pins(options.cells)
        blocks = {}
        block_reports = dict(item.split("=", 1) for item in options.block_report)
        for item in options.block:
            name, path = item.split("=", 1)
            block_module = read_netlist(path)[name]
            level = Level(block_module, cells, {})
            lengths = trace_level(level, options.chains, name, path, block_reports.get(name))
            blocks[name] = {"module": block_module, "lengths": lengths}

        module = read_netlist(options.netlist)[options.top]
        level = Level(module, cells, blocks)
        lengths = trace_level(level, options.chains, options.top, options.netlist, options.report, options.through.split())
    except (NetlistError, OSError, KeyError) as error:
        print(f"SCAN CHAINS FAIL {error}")
        return 1

    clocks = [index == options.ring_chain for index in range(options.chains)]
    write_include(options.include, module, lengths, clocks)
    return 0


# Trace every chain of a level, hold it to the level's report, and return the full lengths
def trace_level(level, chains, name, path, report, through=()):
    lengths = []
    on_chains = 0
    own = []
    for index in range(chains):
        length, inverted, path_items = level.trace(index, "scan_out")
        if inverted:
            raise NetlistError(f"{name} chain {index}: inverts between scan_in and scan_out")
        segment = sum(1 for item in path_items if item in level.flops)
        own.append(segment)
        on_chains += segment
        lengths.append(length)
        passed = [item for item in path_items if item not in level.flops]
        if passed != list(through) or path_items[:len(passed)] != passed:
            raise NetlistError(f"{name} chain {index}: passes '{' '.join(passed)}' with its own flops, "
                               f"expected '{' '.join(through)}' before them")
        print(f"{name} chain {index}: {length} flops" + (f" ({segment} own, through {' '.join(passed)})" if passed else ""))
    if on_chains != len(level.flops):
        raise NetlistError(f"{name}: {len(level.flops) - on_chains} of {len(level.flops)} scan flops are on no chain")
    if report is None:
        raise NetlistError(f"{name}: no scan chain report given")
    stated = read_report(report)
    if sorted(stated) != list(range(chains)):
        raise NetlistError(f"{report}: chains {sorted(stated)}, expected 0 to {chains - 1}")
    for index in range(chains):
        if stated[index] != own[index]:
            raise NetlistError(f"{name} chain {index}: {own[index]} own flops in {path}, {stated[index]} in {report}")
    return lengths


if __name__ == "__main__":
    sys.exit(main())
