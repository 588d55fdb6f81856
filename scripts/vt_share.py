#!/usr/bin/env python3
# =============================================================================
# vt_share.py : SLVT share of cells in both levels
# =============================================================================

import argparse
import re
import sys

LIMIT_PCT = 35.0
COPIES = 4
ARRAYS = {"fakeram_256x64", "fakeram_256x128", "fakeram7_256x32"}
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM)$")

# Row-end taps, fill and decap carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def instances(path):
    """Masters of the instances of each module in a structural netlist."""
    modules = {}
    module = None
    with open(path) as netlist:
        text = netlist.read()
    for statement in text.split(";"):
        words = statement.split()
        if words[:1] == ["endmodule"]:
            module = None
            words = words[1:]
        if not words:
            continue
        if words[0] == "module":
            module = words[1].split("(")[0]
            modules[module] = []
        elif module is None or words[0] in KEYWORDS:
            continue
        elif len(words) < 2 or "(" not in statement:
            raise ValueError(f"{path}: statement not understood: {' '.join(words)[:80]}")
        else:
            modules[module].append(words[0])
    return modules


def count(masters, level, skip):
    cells = 0
    slvt = 0
    for master in masters:
        if master in skip:
            continue
        match = CELL.match(master)
        if not match:
            raise ValueError(f"{level}: master {master} is neither a kit cell nor an array")
        if PHYSICAL.match(master):
            continue
        cells += 1
        slvt += match.group(1) == "SL"
    if cells == 0:
        raise ValueError(f"{level}: no standard cells")
    return cells, slvt


def verdict(name, cells, slvt):
    share = 100.0 * slvt / cells
    status = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{status}  {name:<34} {share:.3f}% ({slvt} of {cells} cells), limit {LIMIT_PCT:.0f}%")
    return status == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--way-netlist", required=True)
    args = parser.parse_args()

    try:
        top = instances(args.top_netlist).get("btb_top")
        way = instances(args.way_netlist).get("btb_way")
        if top is None or way is None:
            raise ValueError("btb_top or btb_way missing from the netlists")
        copies = top.count("btb_way")
        if copies != COPIES:
            raise ValueError(f"the top holds {copies} partitions, not {COPIES}")
        way_cells, way_slvt = count(way, "btb_way", ARRAYS)
        top_cells, top_slvt = count(top, "btb_top", ARRAYS | {"btb_way"})
    except (OSError, ValueError) as error:
        print(f"FAIL  vt                                 could not run: {error}")
        sys.exit(1)

    passed = verdict("vt/partition", way_cells, way_slvt)
    passed &= verdict("vt/top", top_cells, top_slvt)
    passed &= verdict("vt/block", COPIES * way_cells + top_cells, COPIES * way_slvt + top_slvt)
    print("vt share: pass" if passed else "vt share: failures")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
