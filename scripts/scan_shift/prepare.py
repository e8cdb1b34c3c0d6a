#!/usr/bin/env python3
"""Inputs of the scan shift simulation: the stitched netlists in the threshold voltage that the kit's
simulation models describe, a wrapper that holds the functional inputs low, and each scan output's chain
length and inversions."""

import argparse
import pathlib
import re
import sys

HEADER = re.compile(r"^\s*module\s+(\S+)\s*\(")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;")
CELL_VT = re.compile(r"(_ASAP7_75t_)(?:L|SL)\b")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def fail(message):
    print(f"scan shift setup: {message}", file=sys.stderr)
    sys.exit(1)


def read_top(path):
    """Name and ports of the first module of a netlist."""
    name = None
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            if name is None:
                found = HEADER.match(line)
                if found:
                    name = found.group(1)
                continue
            if line.strip().startswith("endmodule"):
                break
            found = PORT.match(line)
            if found:
                direction, high, low, port = found.groups()
                width = int(high) - int(low) + 1 if high is not None else 1
                ports[port] = (direction, width)
    if name is None:
        fail(f"no module in {path}")
    return name, ports


def read_chains(path):
    """Rows of the chain table: scan output bit, flops and inversions."""
    rows = []
    with open(path) as report:
        lines = [line.rstrip("\n") for line in report]
    if not lines:
        fail(f"{path} is empty")
    columns = lines[0].split("\t")
    for needed in ("scan_out", "flops", "inversions"):
        if needed not in columns:
            fail(f"{path} has no column {needed}")
    for line in lines[1:]:
        if not line.strip():
            break
        fields = dict(zip(columns, line.split("\t")))
        found = PORT_BIT.match(fields["scan_out"])
        if not found:
            fail(f"{path}: cannot read the port {fields['scan_out']}")
        rows.append((found.group(1), int(found.group(2)), int(fields["flops"]), int(fields["inversions"])))
    if not rows:
        fail(f"{path} lists no chain")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True,
                        help="stitched netlist; the first module of the first one is the design")
    parser.add_argument("--chains", action="append", required=True,
                        help="chain report, optionally REPORT@OFFSET,... where its chains reach the design's "
                             "ports shifted by each offset (a block placed several times)")
    parser.add_argument("--clocks", default="clk", help="comma-separated clock inputs, all driven by the shift clock")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    # netlists, every cell mapped to its regular-vt twin of the same function
    with open(out / "netlist.v", "w") as merged:
        for path in options.netlist:
            with open(path) as netlist:
                for line in netlist:
                    merged.write(CELL_VT.sub(r"\1R", line))

    top, ports = read_top(options.netlist[0])
    clocks = options.clocks.split(",")
    for port in clocks + [options.enable, options.scan_in, options.scan_out]:
        if port not in ports:
            fail(f"{top} has no port {port}")
    width = ports[options.scan_out][1]
    if ports[options.scan_in][1] != width:
        fail(f"{options.scan_in} and {options.scan_out} differ in width")

    # chain of each scan output
    flops = [None] * width
    inversions = [None] * width
    for entry in options.chains:
        path, _, offsets = entry.partition("@")
        shifts = [int(offset) for offset in offsets.split(",")] if offsets else [0]
        for port, bit, length, inverting in read_chains(path):
            if port != options.scan_out:
                fail(f"{path} names {port}, not {options.scan_out}")
            for shift in shifts:
                index = bit + shift
                if index >= width:
                    fail(f"{path}: chain {bit} shifted by {shift} lies outside {options.scan_out}[{width - 1}:0]")
                if flops[index] is not None:
                    fail(f"{options.scan_out}[{index}] is given two chains")
                flops[index] = length
                inversions[index] = inverting
    missing = [index for index in range(width) if flops[index] is None]
    if missing:
        fail(f"no chain reaches {options.scan_out} bits {missing}")
    if min(flops) < 1:
        fail("a chain without flops")

    # package for the testbench
    with open(out / "scan_shift_setup.sv", "w") as setup:
        setup.write("package scan_shift_setup;\n\n")
        setup.write(f"  localparam int WIDTH = {width};\n")
        setup.write(f"  localparam int FLOPS [WIDTH] = '{{{', '.join(str(value) for value in flops)}}};\n")
        setup.write(f"  localparam int INVERSIONS [WIDTH] = '{{{', '.join(str(value) for value in inversions)}}};\n\n")
        setup.write("endpackage\n")

    # wrapper with every other input held low and the other outputs left open
    connections = []
    for port, (direction, port_width) in ports.items():
        if port in clocks:
            connections.append(f".{port}(clk)")
        elif port == options.enable:
            connections.append(f".{port}(scan_en)")
        elif port == options.scan_in:
            connections.append(f".{port}(scan_in)")
        elif port == options.scan_out:
            connections.append(f".{port}(scan_out)")
        elif direction == "input":
            connections.append(f".{port}({port_width}'d0)")
        else:
            connections.append(f".{port}()")
    with open(out / "scan_shift_dut.sv", "w") as wrapper:
        wrapper.write("module scan_shift_dut (\n")
        wrapper.write("  input  logic clk,\n")
        wrapper.write("  input  logic scan_en,\n")
        wrapper.write(f"  input  logic [{width - 1}:0] scan_in,\n")
        wrapper.write(f"  output logic [{width - 1}:0] scan_out\n")
        wrapper.write(");\n\n")
        wrapper.write(f"  {top} u_design (\n    ")
        wrapper.write(",\n    ".join(connections))
        wrapper.write("\n  );\n\nendmodule\n")

    print(f"scan shift setup: {top}, {width} chains of {min(flops)} to {max(flops)} flops")


if __name__ == "__main__":
    main()
