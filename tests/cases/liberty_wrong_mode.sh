#!/usr/bin/env bash
# Bad input for tests/liberty_check.tcl: the full mode judged with the reduced mode's models,
# whose PCIe and USB4 arcs hang on pcie_g3_clk and usb_g2_clk. The check must fail on full.
#   bash tests/cases/liberty_wrong_mode.sh [WORK_FOLDER [LIBERTY_FOLDER]]
set -euo pipefail
cd "$(dirname "$0")/../.."
work=${1:-build/liberty_check/wrong_mode}
lib=${2:-handoff/lib}
mkdir -p "$work/lib"
for corner in ss ff; do
  cp "$lib/tpa_top_reduced_$corner.lib" "$work/lib/tpa_top_full_$corner.lib"
  cp "$lib/tpa_top_reduced_${corner}_min.lib" "$work/lib/tpa_top_full_${corner}_min.lib"
done
tclsh tests/liberty_check.tcl -lib "$work/lib" -work "$work" -modes full
