#!/usr/bin/env bash
# Bad input for tests/liberty_check.tcl: shift at the slow corner with the late model standing in
# for the hold-side one, so that hold reads the late launch through the test_mode bypass. The
# check must fail on the outputs' hold.
#   bash tests/cases/liberty_late_hold.sh [WORK_FOLDER [LIBERTY_FOLDER]]
set -euo pipefail
cd "$(dirname "$0")/../.."
work=${1:-build/liberty_check/late_hold}
lib=${2:-handoff/lib}
mkdir -p "$work/lib"
cp "$lib/tpa_top_shift_ss.lib" "$work/lib/tpa_top_shift_ss.lib"
cp "$lib/tpa_top_shift_ss.lib" "$work/lib/tpa_top_shift_ss_min.lib"
tclsh tests/liberty_check.tcl -lib "$work/lib" -work "$work" -modes shift -corners ss
