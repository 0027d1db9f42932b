#!/usr/bin/env python3
"""Print the RTL files, include folders or defines of the design, one a line."""

import json
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
what = sys.argv[1] if len(sys.argv) > 1 else "files"
description = root / "design.json"

if description.exists():
    design = json.loads(description.read_text())
    entries = {"files": design.get("files") or [], "inc": design.get("inc") or []}[what]
elif what == "files":
    entries = sorted(str(path.relative_to(root)) for path in (root / "rtl").glob("*.sv"))
else:
    entries = []

print("\n".join(entries))
