#!/usr/bin/env python3
# =============================================================================
# reset_four_state_no_reset.py : deliberate test bug, snoop staging unreset
# =============================================================================

# Copies the RTL and takes the reset off the arbiter's snoop staging flag, so
# that snoop_ready is unknown after reset. The four-state reset check must
# fail on the copy.

import os
import re
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)

path = os.path.join(target, "btb_arbiter.sv")
text = open(path).read()
pattern = re.compile(r"if \(!rst_n\) begin\s*snoop_staged <= 1'b0;\s*end else if \(snoop_accept\)")
text, count = pattern.subn("if (snoop_accept)", text)
if count != 1:
    sys.exit(f"snoop staging reset not found in {path}")
open(path, "w").write(text)
print(f"reset of snoop_staged removed in {path}")
