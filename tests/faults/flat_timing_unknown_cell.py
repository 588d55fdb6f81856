#!/usr/bin/env python3
# =============================================================================
# flat_timing_unknown_cell.py : partition netlist with a cell of no library
# =============================================================================

# Copies the partition netlist with its first BUFx2 renamed to a master that
# no library holds. The flat checks must stop with a FAIL line instead of
# timing around the black box.

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as netlist:
        text = netlist.read()
    changed, count = re.subn(r"^(\s*)BUFx2_ASAP7_75t_[RL]\s", r"\1UNKNOWNx1_ASAP7_75t_R ", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{source} holds no BUFx2 to rename")
    with open(target, "w") as out:
        out.write(changed)
    print(f"{target}: one BUFx2 renamed to UNKNOWNx1_ASAP7_75t_R")


if __name__ == "__main__":
    main()
