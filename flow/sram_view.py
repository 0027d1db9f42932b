#!/usr/bin/env python3
"""Copy the SRAM Liberty for layout without the 0.04 ns pin slew limit.

The limit is met by no cell, so repair would stop on it. The constraints set
their own limit on these pins instead.
"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
text, count = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)
if not count:
    sys.exit(f"{source}: no pin limit of 0.04 ns found")
open(target, "w").write(text)
