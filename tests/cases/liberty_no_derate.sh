#!/usr/bin/env bash
# Bad input for tests/liberty_check.tcl: models of shift at the slow corner measured on the flat
# block with every derate and the clock reconvergence pessimism removal set aside, as the models
# of release 1.0 were. The check must fail on their optimism.
#   bash tests/cases/liberty_no_derate.sh [WORK_FOLDER [RESULTS_FOLDER]]
set -euo pipefail
cd "$(dirname "$0")/../.."
work=${1:-build/liberty_check/no_derate}
results=${2:-build/flow_be/results/asap7/tpa_top/base}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export HANDOFF_RESULTS=$results HANDOFF_OUT=$work HANDOFF_SCRATCH=$work/scratch HANDOFF_MODE=shift
rm -rf "$work"
mkdir -p "$work"/{lib,sdc,scratch,log}

# Constraints, derate-free figures and the models from them
for step in sdc measure model; do
  corners=ss
  derate=sign-off
  if [ $step = sdc ]; then
    corners="ss ff"
  elif [ $step = measure ]; then
    derate=none
  fi
  if ! env HANDOFF_STEP=$step HANDOFF_CORNERS="$corners" HANDOFF_DERATE=$derate \
      openroad -no_splash -no_init -threads 2 -exit flow/handoff.tcl > "$work/log/$step.log" 2>&1 \
      || grep -E -q '^(\[ERROR|Error)' "$work/log/$step.log"; then
    echo "liberty_no_derate: the $step session failed, see $work/log/$step.log" >&2
    exit 2
  fi
done

tclsh tests/liberty_check.tcl -lib "$work/lib" -results "$results" -work "$work" -modes shift -corners ss
