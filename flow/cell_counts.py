#!/usr/bin/env python3
"""Count the cells of a synthesized netlist: all, and without buffers and ties."""

import re
import sys
from collections import Counter

REPEATERS = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf4s\d+|conb)_\d+$")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(tap|fill|decap|diode)")
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"

cells = Counter()
for line in open(sys.argv[1]):
    match = re.match(r"\s*(sky130_\w+)\s+\S+\s*\(", line)
    if match:
        cells[match[1]] += 1

synth_cells = sum(count for cell, count in cells.items() if cell != MACRO and not PHYSICAL.match(cell))
repeaters = sum(count for cell, count in cells.items() if REPEATERS.match(cell))
registers = sum(count for cell, count in cells.items() if re.search(r"__s?e?df", cell))
print(f"synth_cells={synth_cells} logic_cells={synth_cells - repeaters} registers={registers} macros={cells[MACRO]}")
