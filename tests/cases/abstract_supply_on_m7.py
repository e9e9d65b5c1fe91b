"""Bad input for flow/check_abstract.py: the hand-off abstract with VSS dropped, VDD moved to M7
and an obstruction on M8 over the whole die. The check must fail on all three.
  python3 tests/cases/abstract_supply_on_m7.py build/handoff/lef/tpa_top.lef BAD.lef
  python3 flow/check_abstract.py BAD.lef build/handoff/netlist/tpa_top.v
"""

import sys

source, target = sys.argv[1:3]
lines = []
pin = None
for line in open(source):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    if pin == "VSS":
        if words[:1] == ["END"] and words[1:2] == ["VSS"]:
            pin = None
        continue
    if pin == "VDD" and words[:1] == ["LAYER"]:
        line = line.replace(words[1], "M7")
    if words[:1] == ["END"] and words[1:2] == [pin]:
        pin = None
    if words == ["OBS"]:
        lines.append(line)
        line = "    LAYER M8 ;\n      RECT 0.000 0.000 233.064 156.480 ;\n"
    lines.append(line)
open(target, "w").writelines(lines)
