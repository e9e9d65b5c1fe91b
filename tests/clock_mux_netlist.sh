#!/usr/bin/env bash
# Clock mux switching on the routed netlist with SDF delays at SS and FF. The broken muxes of
# tests/cases, applied to the same database, must fail.
# Usage: tests/clock_mux_netlist.sh [DATABASE.odb [OUTPUT]]
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow_be/results/asap7/tpa_top/base
database=${1:-$results/6_final.odb}
out=${2:-build/own_checks/clock_mux_netlist}
mkdir -p "$out"
rm -f "$out/clock_mux.rpt"

# Each seed gives the inputs of both muxes another phase relation
seeds="1 2 3 4 5 6 7 8"

if [ ! -f "$database" ]; then
  echo "clock mux netlist: FAIL, no database $database"
  exit 1
fi

# The flow's SPEF beside the database, else extraction in each session
parasitics=${database%.odb}.spef
parasitics_note="the flow's SPEF of the routed database"
if [ ! -f "$parasitics" ]; then
  parasitics=
  parasitics_note="extracted in each session with the platform's rcx_patterns.rules"
fi

# Run-time copies of the kit's cell models. The SDF needs a finer precision than their 10 ps,
# and Icarus stops on the three edge-sensitive ifnone paths of DFFASRHQNx1, which the cut never
# holds. The kit ships RVT models only; the LVT and SLVT cells share their function.
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cat "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  | sed -E -e 's#^`timescale 1ns/10ps#`timescale 1ns/100fs#' -e '/ifnone \((pos|neg)edge/d' > "$out/cells_R.v"
sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$out/cells_R.v" > "$out/cells_L.v"
sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$out/cells_R.v" > "$out/cells_SL.v"
if grep -q '`timescale 1ns/10ps' "$out/cells_R.v"; then
  echo "clock mux netlist: FAIL, the cell models kept a 10 ps precision"
  exit 1
fi

# One openroad session for a corner, with an optional broken mux
session() {
  local name=$1
  local corner=$2
  local edit=$3
  local folder=$out/$name
  mkdir -p "$folder"
  rm -f "$folder"/*.log "$folder"/*.vvp "$folder"/netlist.* "$folder"/clock_mux_watch.svh
  MUX_DB=$database MUX_SPEF=$parasitics MUX_CORNER=$corner MUX_OUT=$folder MUX_EDIT=$edit \
    openroad -no_splash -no_init -threads 1 -exit tests/clock_mux_netlist.tcl > "$folder/session.log" 2>&1
}

# Its simulations, one a seed: 0 when all pass, 1 when one fails, 2 when one could not run
simulate() {
  local name=$1
  local folder=$out/$name
  local result=0
  if ! grep -q "^MUX_DONE" "$folder/session.log"; then
    grep "^MUX_ERROR\|^\[ERROR" "$folder/session.log"
    echo "clock mux netlist: the $name session did not finish"
    return 2
  fi
  iverilog -g2012 -gspecify -ginterconnect -I "$folder" -o "$folder/simulation.vvp" -s clock_mux_netlist_tb \
    tests/clock_mux_netlist_tb.sv "$folder/netlist.v" "$out"/cells_{R,L,SL}.v 2> "$folder/iverilog.log"
  if [ ! -f "$folder/simulation.vvp" ] || grep -q "error" "$folder/iverilog.log"; then
    grep "error" "$folder/iverilog.log"
    echo "clock mux netlist: the $name netlist did not compile"
    return 2
  fi
  for seed in $seeds; do
    local log=$folder/simulation_$seed.log
    vvp -n "$folder/simulation.vvp" -sdf-verbose +sdf="$folder/netlist.sdf" +seed=$seed > "$log" 2>&1
    if grep -q "^BENCH FAIL" "$log"; then
      [ $result -eq 0 ] && result=1
    elif ! grep -q "^BENCH PASS" "$log"; then
      result=2
    fi
  done
  echo "$name: $(grep -l "^BENCH PASS" "$folder"/simulation_*.log | wc -l) of $(echo $seeds | wc -w) seeds pass"
  return $result
}

# Two sessions at a time, one thread each
session slow slow "" &
session fast fast "" &
wait
status=0
for corner in slow fast; do
  if ! simulate "$corner"; then
    status=1
  fi
done
if ! cmp -s "$out/slow/netlist.v" "$out/fast/netlist.v"; then
  echo "clock mux netlist: the two corners cut different netlists"
  status=1
fi

broken=(tests/cases/clock_mux_netlist_*.tcl)
for edit in "${broken[@]}"; do
  session "$(basename "$edit" .tcl)" slow "$edit" &
done
wait
cases=
verdicts=
for edit in "${broken[@]}"; do
  name=$(basename "$edit" .tcl)
  simulate "$name"
  if [ $? -eq 1 ]; then
    verdict=caught
  else
    verdict="not caught"
    echo "clock mux netlist: the broken mux $name was not caught, so the check proves nothing"
    status=1
  fi
  cases="$cases $name"
  verdicts="$verdicts$verdict;"
done

# Report from the session and simulation logs alone: every line it needs must be there once
# for each seed and parse as a number
awk -v out="$out" -v parasitics="$parasitics_note" -v seeds="$seeds" -v cases="$cases" -v verdicts="$verdicts" '
  function need(key) {
    if (!(key in value)) {
      missing = missing " " key
      return "?"
    }
    return value[key]
  }
  function number(key,    x) {
    x = need(key)
    if (x !~ /^-?[0-9]+(\.[0-9]+)?$/) {
      missing = missing " " key
      return 0
    }
    return x + 0
  }
  function numeric(x, key) {
    if (x !~ /^-?[0-9]+(\.[0-9]+)?$/) {
      missing = missing " " key
      return 0
    }
    return x + 0
  }
  function least(key, x) {
    x = numeric(x, key)
    if (!(key in value) || x < value[key]) value[key] = x
    if (!((key, "most") in value) || x > value[key, "most"]) value[key, "most"] = x
    lines[key]++
  }
  function add(key, x) {
    value[key] += numeric(x, key)
    lines[key]++
  }
  function corner_name(k) {
    return (k == 1) ? "SS" : "FF"
  }
  function run_name(k) {
    return (k == 1) ? "slow" : "fast"
  }
  BEGIN {
    seed_count = split(seeds, seed_list, " ")
  }
  FNR == 1 {
    count = split(FILENAME, parts, "/")
    run = parts[count - 1]
  }
  /^MUX_SDF / {
    value[run, "cells"] = $3; value[run, "cut"] = $5; value[run, "iopaths"] = $7
    value[run, "interconnects"] = $9; value[run, "inputs"] = $11
  }
  /^MUX_DELAY / { value[run, $2, $3, $4, $5, "timer"] = $6 }
  /^MUX_STAGE / {
    value[run, $2, "stages"] = $3; value[run, $2, $3, "pin"] = $4; value[run, $2, $3, "cell"] = $5
    value[run, $2, $3, "rise"] = $6; value[run, $2, $3, "fall"] = $7
  }
  /^MUX_LEAF / { value[run, $2, "gate"] = $3; value[run, $2, "leaf"] = $4; value[run, $2, "depth"] = $6 }
  /Created a vpiInterModPath/ { created[run, FILENAME]++ }
  /SDF ERROR|SDF WARNING|^ERROR:|^Error:/ { sdf_problems[run]++ }
  /^SWITCHES / { add(run SUBSEP "to_reduced", $3); add(run SUBSEP "to_full", $5) }
  /^PULSES / {
    key = run SUBSEP $2 SUBSEP $3
    add(key SUBSEP "pulses", $5); add(key SUBSEP "periods", $7); add(key SUBSEP "errors", $19)
    least(key SUBSEP "high", $9); least(key SUBSEP "low", $11); least(key SUBSEP "steady", $13)
    least(key SUBSEP "limit", $15); least(key SUBSEP "bound", $17)
  }
  /^DELAYS / {
    key = run SUBSEP $2 SUBSEP $3
    least(key SUBSEP "full" SUBSEP "rise" SUBSEP "sim", $6); least(key SUBSEP "full" SUBSEP "fall" SUBSEP "sim", $8)
    least(key SUBSEP "reduced" SUBSEP "rise" SUBSEP "sim", $11); least(key SUBSEP "reduced" SUBSEP "fall" SUBSEP "sim", $13)
  }
  /^BENCH PASS/ { passed[run]++ }
  END {
    failed = 0
    printf "Clock mux netlist simulation of the routed layout (written by tests/clock_mux_netlist.sh)\n\n"
    printf "The cut netlist holds the %d cells that the clock pins of the two watched leaves depend on,\n", number("slow" SUBSEP "cut")
    printf "traced through every input back to the ports: both muxes, their port buffers and the tree\n"
    printf "buffers on the way. Delays are the timer'"'"'s late values at each corner, with parasitics\n"
    printf "from %s.\n\n", parasitics
    printf "Seeds %s to %s each give one simulation a corner, with their own input phases. Both selects\n", seed_list[1], seed_list[seed_count]
    printf "change together at random times, each standing 100 to 300 ns, and pulses count from 300 ns\n"
    printf "after power-up.\n\n"

    printf "Watched points\n"
    printf "%-9s %-24s %-54s %s\n", "clock", "mux output gate", "leaf register", "buffers"
    for (c = 1; c <= 2; c++) {
      clock = (c == 1) ? "pcie_clk" : "usb_clk"
      printf "%-9s %-24s %-54s %s\n", clock, need("slow" SUBSEP clock SUBSEP "gate"), need("slow" SUBSEP clock SUBSEP "leaf"), need("slow" SUBSEP clock SUBSEP "depth")
    }

    printf "\nAnnotation. Icarus reports each interconnect that it takes and every SDF entry that it\n"
    printf "cannot match; the delays below show the IOPATH values at work.\n"
    printf "%-6s %-10s %-8s %-14s %-16s %s\n", "corner", "SDF cells", "IOPATHs", "interconnects", "taken, each run", "SDF errors"
    for (k = 1; k <= 2; k++) {
      run = run_name(k)
      cells = number(run SUBSEP "cells"); cut = number(run SUBSEP "cut")
      nets = number(run SUBSEP "interconnects"); inputs = number(run SUBSEP "inputs")
      taken = -1
      for (s = 1; s <= seed_count; s++) {
        file = out "/" run "/simulation_" seed_list[s] ".log"
        if (taken < 0 || created[run, file] < taken) taken = created[run, file] + 0
      }
      printf "%-6s %-10s %-8s %-14s %-16d %d\n", corner_name(k), cells " of " cut, need(run SUBSEP "iopaths"), nets " of " inputs, taken, sdf_problems[run]
      if (cells == 0 || cells != cut || nets != inputs || taken != nets || sdf_problems[run] > 0) failed = 1
    }

    printf "\nSwitches over all seeds\n"
    printf "%-6s %-11s %s\n", "corner", "to reduced", "to full"
    for (k = 1; k <= 2; k++) {
      run = run_name(k)
      up = number(run SUBSEP "to_reduced"); down = number(run SUBSEP "to_full")
      printf "%-6s %-11d %d\n", corner_name(k), up, down
      if (lines[run, "to_full"] != seed_count) missing = missing " SWITCHES/" corner_name(k)
      if (up < 50 * seed_count || down < 50 * seed_count || lines[run, "to_full"] != seed_count) failed = 1
    }

    printf "\nPulses in ns over all seeds. The bound is the limit, half the faster input period, less the\n"
    printf "distortion of rise and fall delays that the steady first input shows at the same point.\n"
    printf "%-9s %-11s %-6s %-7s %-8s %-7s %-7s %-7s %-7s %-7s %s\n", "clock", "point", "corner", "pulses", "periods", "high", "low", "steady", "limit", "bound", "result"
    for (c = 1; c <= 2; c++) {
      clock = (c == 1) ? "pcie_clk" : "usb_clk"
      for (p = 1; p <= 2; p++) {
        point = (p == 1) ? "mux_output" : "leaf"
        for (k = 1; k <= 2; k++) {
          key = run_name(k) SUBSEP clock SUBSEP point
          high = number(key SUBSEP "high"); low = number(key SUBSEP "low"); bound = number(key SUBSEP "bound")
          pulses = number(key SUBSEP "pulses"); errors = number(key SUBSEP "errors")
          result = "pass"
          if (lines[key, "pulses"] != seed_count) missing = missing " PULSES/" clock "/" point "/" corner_name(k)
          if (high < bound - 0.0005 || low < bound - 0.0005 || errors > 0 || pulses < 1000 * seed_count || bound <= 0 || lines[key, "pulses"] != seed_count) result = "FAIL"
          if (result != "pass") failed = 1
          printf "%-9s %-11s %-6s %-7d %-8d %-7.4f %-7.4f %-7.4f %-7.4f %-7.4f %s\n", clock, point, corner_name(k), pulses, number(key SUBSEP "periods"), high, low, number(key SUBSEP "steady"), number(key SUBSEP "limit"), bound, result
        }
      }
    }

    printf "\nDelays in ns from the selected input port, in the simulation and in the timer on the same\n"
    printf "database; each must agree within 2 ps and be longer at SS than at FF.\n"
    printf "%-9s %-11s %-8s %-5s %-7s %-7s %-7s %-7s %s\n", "clock", "point", "select", "edge", "SS sim", "SS STA", "FF sim", "FF STA", "result"
    for (c = 1; c <= 2; c++) {
      clock = (c == 1) ? "pcie_clk" : "usb_clk"
      for (p = 1; p <= 2; p++) {
        point = (p == 1) ? "mux_output" : "leaf"
        for (s = 1; s <= 2; s++) {
          select = (s == 1) ? "full" : "reduced"
          for (e = 1; e <= 2; e++) {
            edge = (e == 1) ? "rise" : "fall"
            line = sprintf("%-9s %-11s %-8s %-5s", clock, point, select, edge)
            result = "pass"
            for (k = 1; k <= 2; k++) {
              key = run_name(k) SUBSEP clock SUBSEP point SUBSEP select SUBSEP edge
              sim = number(key SUBSEP "sim"); timer = number(key SUBSEP "timer")
              line = line sprintf(" %-7.4f %-7.4f", sim, timer)
              delay[k] = sim
              if (sim <= 0 || sim - timer > 0.002 || timer - sim > 0.002) result = "FAIL"
              if (lines[key SUBSEP "sim"] != seed_count) missing = missing " DELAYS/" clock "/" point "/" select "/" edge "/" corner_name(k)
              if (value[key SUBSEP "sim", "most"] - sim > 0.0005 || lines[key SUBSEP "sim"] != seed_count) result = "FAIL"
            }
            if (delay[1] <= delay[2]) result = "FAIL"
            if (result != "pass") failed = 1
            print line " " result
          }
        }
      }
    }

    printf "\nThe steady full-rate clock by stage, from the selected port to the leaf'"'"'s clock pin: the\n"
    printf "timer'"'"'s arrival in ns of the rising and the falling edge at each cell output, and what each\n"
    printf "stage, its input wire included, adds to the fall less the rise in ps. A positive sum shortens\n"
    printf "the low phase and a negative one the high phase.\n"
    printf "%-9s %-58s %-22s %-7s %-7s %-6s %-7s %-7s %s\n", "clock", "pin", "cell", "SS rise", "SS fall", "added", "FF rise", "FF fall", "added"
    for (c = 1; c <= 2; c++) {
      clock = (c == 1) ? "pcie_clk" : "usb_clk"
      count = number("slow" SUBSEP clock SUBSEP "stages")
      if (count < 2 || count != number("fast" SUBSEP clock SUBSEP "stages")) missing = missing " STAGES/" clock
      for (i = 1; i <= count; i++) {
        line = sprintf("%-9s %-58s %-22s", clock, value["slow", clock, i, "pin"], value["slow", clock, i, "cell"])
        for (k = 1; k <= 2; k++) {
          run = run_name(k)
          if (value[run, clock, i, "pin"] != value["slow", clock, i, "pin"]) missing = missing " STAGE/" clock "/" i
          rise = value[run, clock, i, "rise"]; fall = value[run, clock, i, "fall"]
          added = (i == 1) ? 1000 * (fall - rise) : 1000 * ((fall - rise) - (value[run, clock, i - 1, "fall"] - value[run, clock, i - 1, "rise"]))
          line = line sprintf(" %-7.4f %-7.4f %-6.1f", rise, fall, added)
        }
        print line
      }
    }

    printf "\nBroken muxes of tests/cases on the same database, at SS, caught when a seed fails\n"
    n = split(cases, names, " ")
    split(verdicts, results, ";")
    for (i = 1; i <= n; i++) printf "%-32s %s\n", names[i], results[i]
    if (n == 0) failed = 1

    for (k = 1; k <= 2; k++) {
      if (passed[run_name(k)] != seed_count) failed = 1
    }
    if (missing != "") {
      printf "\nMissing or unparsed:%s\n", missing
      failed = 1
    }
    printf "\nResult: %s\n", failed ? "FAIL" : "PASS"
  }
' "$out"/slow/session.log "$out"/slow/simulation_*.log "$out"/fast/session.log "$out"/fast/simulation_*.log > "$out/clock_mux.rpt"

cat "$out/clock_mux.rpt"
if ! grep -q "^Result: PASS$" "$out/clock_mux.rpt"; then
  status=1
fi
if [ $status -eq 0 ]; then
  echo "clock mux netlist: PASS"
else
  echo "clock mux netlist: FAIL"
fi
exit $status
