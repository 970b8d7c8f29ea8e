#!/usr/bin/env python3
"""Cell count of a mapped netlist."""

import re
import sys
from collections import Counter

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$\[\].]+)\s*\(")
MACROS = re.compile(r"^(fakeram|fakeregfile|gs_bank)")
BUFFERS = re.compile(r"^(BUF|HB)\w*_ASAP7")
TIES = re.compile(r"^TIE(HI|LO)")
FLOPS = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7")
SLVT = re.compile(r"_ASAP7_75t_SL$")


def count(netlist):
    cells = Counter()
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] += 1
    return cells


def main():
    netlist, level = sys.argv[1], sys.argv[2]
    cells = count(netlist)
    macros = sum(n for name, n in cells.items() if MACROS.match(name))
    standard = sum(cells.values()) - macros
    buffers = sum(n for name, n in cells.items() if BUFFERS.match(name))
    ties = sum(n for name, n in cells.items() if TIES.match(name))
    flops = sum(n for name, n in cells.items() if FLOPS.match(name))
    slvt = sum(n for name, n in cells.items() if SLVT.search(name))
    share = 100.0 * slvt / standard if standard else 0.0
    print(f"SYNTH {level} cells={standard} logic_cells={standard - buffers - ties} buffers={buffers} "
          f"ties={ties} flops={flops} slvt={slvt} slvt_pct={share:.1f} macros={macros}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
