# Bad input for tests/path_report.py: a sign-off output folder whose setup report of mode full at
# SS stops inside its third path, before the slack line. Every other file is a link to the real
# run. The report must fail on that path.
#   python3 tests/cases/signoff_truncated.py build/signoff build/own_checks/cases/signoff_truncated
#   openroad -no_splash -no_init -exit -python tests/path_report.py build/own_checks/cases/signoff_truncated

import os
import shutil
import sys

CUT = os.path.join("timing", "full", "SS", "setup.rpt")
PATHS_KEPT = 2

source, target = (os.path.abspath(path) for path in sys.argv[1:3])
if not os.path.isfile(os.path.join(source, CUT)):
    sys.exit(f"no {CUT} in {source}")
if os.path.exists(target):
    shutil.rmtree(target)

for folder, _, files in os.walk(source):
    mirror = os.path.join(target, os.path.relpath(folder, source))
    os.makedirs(mirror, exist_ok=True)
    for name in files:
        if os.path.join(os.path.relpath(folder, source), name) != CUT:
            os.symlink(os.path.join(folder, name), os.path.join(mirror, name))

with open(os.path.join(source, CUT)) as file:
    lines = file.read().split("\n")

# Keep whole paths up to the cut, then the next path without its required time and slack
kept = []
slacks = 0
for line in lines:
    if slacks == PATHS_KEPT and "data arrival time" in line:
        kept.append(line)
        break
    kept.append(line)
    if line.strip().endswith(("slack (MET)", "slack (VIOLATED)")):
        slacks += 1
if slacks < PATHS_KEPT:
    sys.exit(f"{CUT} has fewer than {PATHS_KEPT + 1} paths")

with open(os.path.join(target, CUT), "w") as file:
    file.write("\n".join(kept) + "\n")
print(f"{target}: {CUT} cut after {len(kept)} of {len(lines)} lines")
