#!/usr/bin/env python3
"""Pins that the detailed router found without an access point (DRT-1231), from its log.

Appends them to the list that flow/eco_functional_route.tcl reads, and fails when the log
stopped for any other reason or names no new pin.
"""

import re
import sys
from pathlib import Path

log, pins_file = Path(sys.argv[1]), Path(sys.argv[2])
text = log.read_text(errors="replace") if log.exists() else ""
pins = re.findall(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point", text)
known = set(pins_file.read_text().split()) if pins_file.exists() else set()
new = [pin for pin in dict.fromkeys(pins) if pin not in known]
if not new:
    sys.exit(f"{log}: the router stopped, and not on a new pin without an access point")
with pins_file.open("a") as handle:
    for pin in new:
        handle.write(pin + "\n")
print(f"{len(new)} pins without an access point: " + " ".join(new))
