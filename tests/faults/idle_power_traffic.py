#!/usr/bin/env python3
# =============================================================================
# idle_power_traffic.py : workload log with its idle window in traffic
# =============================================================================

# Copies the bench's workload log with the idle window moved 1000 ns into
# the full-load window, keeping its length. Activity taken from that window
# has traffic in it, and the idle-power check must fail.

import re
import sys

OFFSET_NS = 1000.0


def main():
    source, target = sys.argv[1:3]
    with open(source) as log:
        lines = log.readlines()
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (\S+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    length = figures["idle_end_ns"] - figures["idle_start_ns"]
    start = figures["full_start_ns"] + OFFSET_NS
    if start + length > figures["full_end_ns"]:
        sys.exit("the full-load window is too short for the moved idle window")
    moved = {"idle_start_ns": start, "idle_end_ns": start + length}
    with open(target, "w") as out:
        for line in lines:
            match = re.match(r"^FIGURE (idle_start_ns|idle_end_ns) ", line)
            out.write(f"FIGURE {match.group(1)} {moved[match.group(1)]:.3f}\n" if match else line)
    print(f"{target}: idle window {start:.3f} to {start + length:.3f} ns, inside the full-load window")


if __name__ == "__main__":
    main()
