#!/usr/bin/env python3
"""Clock of flop 700 of chain 4 made 5 ns late in the SDF, so that it takes its neighbour's new bit."""

import re
import sys

sdf_in, record, sdf_out = sys.argv[1:4]

chain = [line.split(" ", 1)[1].strip() for line in open(record) if line.startswith("4 ")]
flop = chain[700].replace("\\", "")

edited = 0
with open(sdf_in) as source, open(sdf_out, "w") as out:
    for line in source:
        match = re.match(r"(\s*\(INTERCONNECT \S+ )(\S+)\.CLK \(([\d.]+)::([\d.]+)\) \(([\d.]+)::([\d.]+)\)\)\s*$", line)
        if match and match.group(2).replace("\\", "") == flop:
            late = [float(value) + 5.0 for value in match.group(3, 4, 5, 6)]
            line = f"{match.group(1)}{match.group(2)}.CLK ({late[0]:.4f}::{late[1]:.4f}) ({late[2]:.4f}::{late[3]:.4f}))\n"
            edited += 1
        out.write(line)

if edited != 1:
    print(f"case: {edited} clock interconnects of {flop} found, expected 1")
    sys.exit(1)
print(f"case: clock of {flop} 5 ns late")
