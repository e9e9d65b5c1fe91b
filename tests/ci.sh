#!/usr/bin/env bash
# Checks run on every landing: sign-off of the sources and bench and of the ECO's patched copy,
# the flow through placement, the early sign-off run on the placed database, and the floorplan,
# crossing and grid checks.
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/tpa_top/base
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "=== $name: pass"
    passed=$((passed + 1))
  else
    echo "=== $name: FAIL"
    failed=$((failed + 1))
  fi
}

step "sign-off of sources, bench, mutants and coverage" \
  signoff run signoff/tpa_top.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci -j 8
step "sign-off of the ECO copy's sources and bench" \
  bash -c "make eco-tree && signoff run signoff/tpa_top_eco.toml --only lock,design,bench --out build/signoff_ci_eco -j 8"
step "flow through placement" make place
step "early sign-off on the placed database" \
  signoff run signoff/tpa_top.toml --early "$results/3_place.odb" --out build/signoff_early -j 8
step "floorplan and scan targets" \
  openroad -no_splash -no_init -exit -python flow/check_floorplan.py \
    --floorplan "$results/2_floorplan.odb" \
    --rtlil "$results/1_1_yosys_canonicalize.rtlil" \
    --config flow/config.mk \
    "$results/3_place.odb"

step "crossing bounds in every mode" tclsh tests/crossing_bounds.tcl "$results/1_2_yosys.v"
step "power grid over the macro rows and feed points" \
  openroad -no_splash -no_init -exit -python tests/grid_check.py "$results/3_place.odb" signoff/tpa_top.power.toml

step "clock mux switching" bash tests/clock_mux.sh

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
