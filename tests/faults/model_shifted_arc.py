#!/usr/bin/env python3
# =============================================================================
# model_shifted_arc.py : timing model with one arc 10 ps late
# =============================================================================

# Copies a btb_top model with every value of the clock-to-output arc of one
# output 10 ps later. The model comparison must fail on that output alone.

import re
import sys

SHIFT = 10.0
PORT = "predict_valid"


def shifted(table):
    numbers = re.sub(r"-?[0-9]+\.[0-9]+", lambda value: "%.4f" % (float(value.group()) + SHIFT),
                     table.group(2))
    return table.group(1) + numbers


def main():
    source, target = sys.argv[1:3]
    with open(source) as model:
        text = model.read()

    start = text.find('    pin("%s") {\n' % PORT)
    end = text.find("\n    }\n", start)
    arc = re.search(r"timing_type : rising_edge;\n.*?\n      }\n", text[start:end + 1], re.S) if start >= 0 else None
    if arc is None:
        sys.exit("no clock-to-output arc of %s in %s" % (PORT, source))
    arc_start, arc_end = start + arc.start(), start + arc.end()

    body, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\n(?:\s+index_\d\(\"[^\"]*\"\);\n)*\s+values\()([^;]*)",
                          shifted, text[arc_start:arc_end])
    if count != 2:
        sys.exit("expected a rise and a fall table in the arc of %s, found %d" % (PORT, count))
    with open(target, "w") as model:
        model.write(text[:arc_start] + body + text[arc_end:])
    print("%s: clock-to-output of %s %+.1f ps in %d tables" % (target, PORT, SHIFT, count))


if __name__ == "__main__":
    main()
