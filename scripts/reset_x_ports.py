import argparse
import re
import sys

# DATA BUSES
# The wide payload outputs, each with the valid that qualifies it in the interface note. Such a
# bus may be unknown only while its valid is low. Every other output is a control output and
# must be known after reset, so a new port is checked without being listed here.
DATA_BUSES = {
    "rs_codec": [
        (r"ch_tx_data", r"ch_tx_valid"),
        (r"ch_cmd_addr", r"ch_cmd_valid"),
        (r"bank_wr_data", r"bank_wr_valid"),
    ],
    "edac_top": [
        (r"ch(\d)_tx_data", r"ch\1_tx_valid"),
        (r"ch(\d)_cmd_addr", r"ch\1_cmd_valid"),
        (r"host(\d)_out_tdata", r"host\1_out_tvalid"),
    ],
}

# Wide payload inputs, driven unknown because their valid is held low
DATA_INPUTS = {
    "rs_codec": [r"ch_rx_data", r"ch_rx_erase", r"bank_rsp_data"],
    "edac_top": [r"ch\d_rx_data", r"ch\d_rx_erase", r"host\d_in_tdata"],
}

# Inputs that the testbench drives itself
BENCH_INPUTS = {"clk", "ring_clk", "rst_n", "ring_rst_n"}

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*(?://.*)?$")


class PortError(Exception):
    pass


# Port list of the module's ANSI header. A line that is not a port, a comment or blank fails.
def read_ports(path, top):
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf"^module\s+{top}\b(.*?)^\s*\);", text, re.S | re.M)
    if not match:
        raise PortError(f"{path}: no header of module {top}")
    header = match.group(1)
    if header.lstrip().startswith("#"):
        depth = 0
        for position, character in enumerate(header):
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    header = header[position + 1:]
                    break
    header = header.strip()
    if not header.startswith("("):
        raise PortError(f"{path}: cannot find the port list of {top}")
    ports = []
    for line in header[1:].splitlines():
        if not line.strip() or line.strip().startswith("//"):
            continue
        port = PORT.match(line)
        if not port:
            raise PortError(f"{path}: cannot read the port line '{line.strip()}'")
        direction, high, low, name = port.groups()
        width = 1 if high is None else abs(int(high) - int(low)) + 1
        ports.append((direction, name, width, high is not None))
    if not ports:
        raise PortError(f"{path}: {top} has no ports")
    return ports


def classify(ports, top):
    if top not in DATA_BUSES:
        raise PortError(f"no data bus rules for {top}")
    outputs = {name: width for direction, name, width, _ in ports if direction != "input"}
    data = {}
    for pattern, valid_pattern in DATA_BUSES[top]:
        matched = False
        for name in outputs:
            found = re.fullmatch(pattern, name)
            if not found:
                continue
            matched = True
            valid = found.expand(valid_pattern)
            if valid not in outputs:
                raise PortError(f"data bus {name} has no output {valid}")
            if outputs[name] % outputs[valid] != 0:
                raise PortError(f"data bus {name} of {outputs[name]} bits does not split into {outputs[valid]} lanes")
            data[name] = valid
        if not matched:
            raise PortError(f"the data bus rule {pattern} matches no output")
    controls = [name for name in outputs if name not in data]
    inputs = {name for direction, name, _, _ in ports if direction == "input"}
    unknown = set()
    for pattern in DATA_INPUTS[top]:
        matched = {name for name in inputs if re.fullmatch(pattern, name)}
        if not matched:
            raise PortError(f"the data input rule {pattern} matches no input")
        unknown |= matched
    return controls, data, outputs, unknown


def write_include(path, top, parameters, ports, controls, data, outputs, unknown):
    lines = []
    for direction, name, width, vector in ports:
        declared = f"logic [{width - 1}:0]" if vector else "logic"
        if name in unknown:
            lines.append(f"{declared} {name} = 'x;")
        elif direction == "input" and name not in BENCH_INPUTS:
            lines.append(f"{declared} {name} = '0;")
        else:
            lines.append(f"{declared} {name};")
    lines.append("")
    override = f" #({', '.join(f'.{key} ({value})' for key, value in parameters)})" if parameters else ""
    lines.append(f"{top}{override} dut (")
    lines.append(",\n".join(f"    .{name} ({name})" for _, name, _, _ in ports))
    lines.append(");")
    lines.append("")
    lines.append(f"localparam int CONTROL_OUTPUTS = {len(controls)};")
    lines.append(f"localparam int DATA_OUTPUTS = {len(data)};")
    lines.append("")
    lines.append("function automatic int check_ports(string moment);")
    lines.append("  int bad;")
    lines.append("  bad = 0;")
    for name in controls:
        lines.append(f"  bad += check_control(moment, \"{name}\", WIDE'({name}), {outputs[name]});")
    for name, valid in data.items():
        lines.append(f"  bad += check_data(moment, \"{name}\", WIDE'({name}), {outputs[name]}, WIDE'({valid}), {outputs[valid]});")
    lines.append("  return bad;")
    lines.append("endfunction")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="file that holds the module's header")
    parser.add_argument("--top", required=True)
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--include", required=True)
    options = parser.parse_args()
    try:
        ports = read_ports(options.rtl, options.top)
        names = {name for _, name, _, _ in ports}
        missing = BENCH_INPUTS - names
        if missing:
            raise PortError(f"{options.top} lacks the inputs {' '.join(sorted(missing))}")
        controls, data, outputs, unknown = classify(ports, options.top)
    except (PortError, OSError) as error:
        print(f"RESET X FAIL {error}")
        return 1
    parameters = [item.split("=", 1) for item in options.parameter]
    write_include(options.include, options.top, parameters, ports, controls, data, outputs, unknown)
    print(f"{options.top}: {len(controls)} control outputs, {len(data)} data buses "
          f"({', '.join(f'{name} by {valid}' for name, valid in data.items())}), "
          f"inputs driven unknown: {' '.join(sorted(unknown))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
