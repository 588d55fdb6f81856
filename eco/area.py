# =============================================================================
# area.py : synthesized cells and area, base against final
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "btb_way"]


def macro_areas(lib_dir):
    areas = {"btb_way": 0.0}
    for name in MACROS[:3]:
        text = Path(lib_dir, name + ".lib").read_text()
        areas[name] = float(re.search(r"^\s*area\s*:\s*([0-9.]+)", text, re.M).group(1))
    return areas


def read_stat(path, areas):
    text = Path(path).read_text()
    cells = int(re.search(r"^\s*(\d+)\s+\S+\s+cells$", text, re.M).group(1))
    area = float(re.search(r"Chip area for module '\\\S+': ([0-9.]+)", text).group(1))
    macro_count = 0
    macro_area = 0.0
    for name in MACROS:
        found = re.search(r"^\s*(\d+)\s+\S+\s+" + name + r"$", text, re.M)
        if found:
            macro_count += int(found.group(1))
            macro_area += int(found.group(1)) * areas[name]
    return {"cells": cells, "area": area, "std_cells": cells - macro_count, "std_area": area - macro_area}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--title", default="Synthesized cells and area")
    parser.add_argument("levels", nargs="+", help="name, base stat and final stat of each level")
    args = parser.parse_args()
    if len(args.levels) % 3 != 0:
        sys.exit("give a name, a base stat and a final stat for each level")

    areas = macro_areas(args.lib_dir)
    print(args.title)
    print()
    print(f"{'Level':<9}{'Revision':<10}{'Cells':>8}{'Area um2':>12}{'Std cells':>11}{'Std um2':>11}")
    for first in range(0, len(args.levels), 3):
        name = args.levels[first]
        base = read_stat(args.levels[first + 1], areas)
        final = read_stat(args.levels[first + 2], areas)
        for revision, stat in (("base", base), ("final", final)):
            print(f"{name:<9}{revision:<10}{stat['cells']:>8}{stat['area']:>12.1f}"
                  f"{stat['std_cells']:>11}{stat['std_area']:>11.1f}")
        cells = final["cells"] - base["cells"]
        std_area = final["std_area"] - base["std_area"]
        share = 100.0 * std_area / base["std_area"]
        print(f"{name:<9}{'change':<10}{cells:>+8}{final['area'] - base['area']:>+12.1f}"
              f"{cells:>+11}{std_area:>+11.1f}   {share:+.1f}% of base standard-cell area")
    print()


if __name__ == "__main__":
    main()
