#!/usr/bin/env python3
# =============================================================================
# scan_shift_wrong_si.py : deliberate test bug, scan input on wrong net
# =============================================================================

# Copies a netlist and moves the SI pin of one scan flop, the middle one by
# name, onto that flop's own D net. The scan shift check must fail on the copy.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flop = re.compile(r"(SDFHx\w+\s+(\\\S+ |\S+)\s*\()(.*?)(\);)", re.S)
found = sorted(flop.finditer(text), key=lambda match: match.group(2))
if not found:
    sys.exit(f"no scan flop in {source}")
victim = found[len(found) // 2]

pins = victim.group(3)
data = re.search(r"\.D\(([^()]*)\)", pins).group(1)
scan = re.search(r"\.SI\(([^()]*)\)", pins).group(1)
moved = pins.replace(f".SI({scan})", f".SI({data})")

start, end = victim.span(3)
open(target, "w").write(text[:start] + moved + text[end:])
print(f"flop {victim.group(2).strip()}: SI moved from {scan.strip()} to {data.strip()}")
