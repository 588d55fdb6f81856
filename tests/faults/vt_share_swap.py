#!/usr/bin/env python3
# =============================================================================
# vt_share_swap.py : partition netlists swapped to SLVT at the limit
# =============================================================================

# Writes two copies of the partition netlist. In the first, cells are swapped
# to SLVT until exactly 35% of them are SLVT, which must pass. The second has
# one cell more swapped, which must fail.

import re
import sys

LIMIT = 0.35
CELL = re.compile(r"^(\s*)([A-Za-z0-9]+_ASAP7_75t_)(R|L)(\s)")
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)")


def main():
    source, at_limit, over_limit = sys.argv[1:4]
    with open(source) as netlist:
        lines = netlist.readlines()

    masters = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM))\s")
    cells = 0
    slvt = 0
    for line in lines:
        match = masters.match(line)
        if match and not PHYSICAL.match(line):
            cells += 1
            slvt += match.group(2) == "SL"
    allowed = int(LIMIT * cells)

    for path, target in ((at_limit, allowed), (over_limit, allowed + 1)):
        swapped = list(lines)
        needed = target - slvt
        for index, line in enumerate(swapped):
            if needed <= 0:
                break
            if CELL.match(line) and not PHYSICAL.match(line):
                swapped[index] = CELL.sub(r"\1\2SL\4", line, count=1)
                needed -= 1
        if needed > 0:
            sys.exit(f"only {target - needed} of {target} SLVT cells could be made")
        with open(path, "w") as out:
            out.writelines(swapped)
        print(f"{path}: {target} of {cells} cells SLVT")


if __name__ == "__main__":
    main()
