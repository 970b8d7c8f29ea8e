#!/usr/bin/env python3
"""Late reset branch for one flop's input cone"""

import argparse
import json
import sys

# Cell types that hold state, so a cone stops at their outputs
SEQUENTIAL = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
}
CLOCK_PORTS = {"CLK", "C"}


def driven_bits(cell):
    bits = []
    for port, direction in cell["port_directions"].items():
        if direction in ("output", "inout"):
            bits += [bit for bit in cell["connections"][port] if isinstance(bit, int)]
    return bits


def input_bits(cell, skip_clock):
    bits = []
    for port, direction in cell["port_directions"].items():
        if direction != "input" or (skip_clock and port in CLOCK_PORTS):
            continue
        bits += [bit for bit in cell["connections"][port] if isinstance(bit, int)]
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON after proc")
    parser.add_argument("output", help="JSON with the late branch")
    parser.add_argument("--module", required=True)
    parser.add_argument("--flop", required=True, help="net driven by the flop")
    parser.add_argument("--port", required=True, help="input port to delay")
    parser.add_argument("--late", required=True, help="name of the delayed copy")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        design = json.load(handle)
    module = design["modules"][options.module]
    cells = module["cells"]
    nets = module["netnames"]

    # Find the port bit and the flop
    if options.port not in module["ports"] or module["ports"][options.port]["direction"] != "input":
        sys.exit(f"skew_cone: {options.module} has no input port {options.port}")
    port_bits = module["ports"][options.port]["bits"]
    if len(port_bits) != 1:
        sys.exit(f"skew_cone: port {options.port} is {len(port_bits)} bits wide, expected 1")
    port_bit = port_bits[0]
    if options.flop not in nets:
        sys.exit(f"skew_cone: no net {options.flop} in {options.module}")
    flop_bits = set(nets[options.flop]["bits"])

    driver = {}
    for name, cell in cells.items():
        for bit in driven_bits(cell):
            driver[bit] = name
    flops = {driver.get(bit) for bit in flop_bits}
    if len(flops) != 1 or None in flops or cells[next(iter(flops))]["type"] not in SEQUENTIAL:
        sys.exit(f"skew_cone: {options.flop} is not driven by exactly one flop: {sorted(map(str, flops))}")
    flop = next(iter(flops))
    print(f"skew_cone: flop {flop} ({cells[flop]['type']}) drives {options.flop}")

    # Collect the combinational cone behind the flop's inputs
    cone = set()
    pending = input_bits(cells[flop], skip_clock=True)
    while pending:
        bit = pending.pop()
        name = driver.get(bit)
        if name is None or name in cone:
            continue
        cell = cells[name]
        if cell["type"] in SEQUENTIAL or not cell["type"].startswith("$"):
            continue
        cone.add(name)
        pending += input_bits(cell, skip_clock=False)

    # Mark the cone cells that the port reaches, in any order until nothing changes
    reached = {port_bit}
    late_cells = set()
    changed = True
    while changed:
        changed = False
        for name in cone - late_cells:
            if reached.intersection(input_bits(cells[name], skip_clock=False)):
                late_cells.add(name)
                reached.update(driven_bits(cells[name]))
                changed = True
    if not late_cells and port_bit not in input_bits(cells[flop], skip_clock=True):
        sys.exit(f"skew_cone: {options.port} does not reach the inputs of {flop}")

    # Keep a cell in place when only the branch reads it, and copy the others
    readers = {}
    for name, cell in cells.items():
        skip_clock = cell["type"] in SEQUENTIAL
        for bit in input_bits(cell, skip_clock):
            readers.setdefault(bit, set()).add(name)
    port_outputs = {bit for port in module["ports"].values() if port["direction"] != "input"
                    for bit in port["bits"] if isinstance(bit, int)}
    users = {}
    for name in late_cells:
        users[name] = set()
        for bit in driven_bits(cells[name]):
            users[name] |= readers.get(bit, set())
            if bit in port_outputs:
                users[name].add("(port)")
    own = set(late_cells)
    changed = True
    while changed:
        changed = False
        for name in sorted(own):
            if users[name] - own - {flop}:
                own.discard(name)
                changed = True
    shared = late_cells - own

    # Give the shared cells fresh output bits, and let the branch read the late port
    next_bit = 1 + max(bit for net in nets.values() for bit in net["bits"] if isinstance(bit, int))
    late_bit = next_bit
    next_bit += 1
    rename = {port_bit: late_bit}
    for name in shared:
        for bit in driven_bits(cells[name]):
            rename[bit] = next_bit
            next_bit += 1

    def remap(bits):
        return [rename.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]

    for name in sorted(late_cells):
        cell = cells[name]
        if name in shared:
            cell = json.loads(json.dumps(cell))
            cells[f"{name}$late"] = cell
        for port, direction in cell["port_directions"].items():
            if name in shared or direction == "input":
                cell["connections"][port] = remap(cell["connections"][port])
            if name in shared and direction == "output":
                nets[f"{name}$late${port}"] = {"hide_name": 1, "bits": cell["connections"][port], "attributes": {}}

    flop_cell = cells[flop]
    for port, direction in flop_cell["port_directions"].items():
        if direction == "input" and port not in CLOCK_PORTS:
            flop_cell["connections"][port] = remap(flop_cell["connections"][port])
    nets[options.late] = {"hide_name": 0, "bits": [late_bit], "attributes": {}}

    # Report the branch
    print(f"skew_cone: cone of {len(cone)} cells, {len(late_cells)} reached by {options.port}, "
          f"{len(shared)} of them shared with other logic and copied")
    for name in sorted(late_cells):
        if name in shared:
            print(f"skew_cone:   {name} ({cells[name]['type']}) copied as {name}$late on {options.late}")
        else:
            print(f"skew_cone:   {name} ({cells[name]['type']}) moved to {options.late}")
    if port_bit in input_bits(cells[flop], skip_clock=True):
        print(f"skew_cone:   {flop} reads {options.late} directly")

    with open(options.output, "w") as handle:
        json.dump(design, handle, indent=1)


if __name__ == "__main__":
    main()
