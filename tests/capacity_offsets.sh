#!/usr/bin/env bash
# Mix A from every hold of 0 to 70 packets in both directions, each with the readers released from
# 10 cycles before to 10 cycles after the writers and from both slot parities, on the bench that
# `signoff run --only design,bench --out DIR` builds as DIR/bench/obj/bench. Every history must
# reach the floor, and the capacity run's own figures must be the lowest of the sweep.
set -euo pipefail
cd "$(dirname "$0")/.."

bench=${1:?usage: tests/capacity_offsets.sh BENCH [FLOOR_FILE]}
floor_file=${2:-}
floor=500
if [ -n "$floor_file" ]; then
  floor=$(cat "$floor_file")
fi
out=${OUT:-build/capacity_offsets}
mkdir -p "$out"
rm -f "$out"/*.log

if [ ! -x "$bench" ]; then
  echo "capacity offsets: no bench at $bench"
  exit 1
fi

# One run per history, four at a time
for hold in $(seq 0 70); do
  for delay in -10 -5 -3 -2 -1 0 1 2 3 5 10; do
    for pad in 0 1; do
      echo "$hold $delay $pad"
    done
  done
done | xargs -P 4 -n 3 sh -c \
  "'$bench' +verilator+seed+1 +test=capacity +offset_only +transmit_hold=\$0 +receive_hold=\$0 +release_delay=\$1 +pad_slots=\$2 +period_ns=0.941 > '$out/'\$0_\$1_\$2.log 2>&1 || true"
"$bench" +verilator+seed+1 +test=capacity +period_ns=0.941 > "$out/default.log" 2>&1 || true

python3 - "$out" "$floor" <<'PY'
import collections
import pathlib
import re
import sys

out = pathlib.Path(sys.argv[1])
floor = int(sys.argv[2])
status = 0


def read_run(path, names):
    text = path.read_text()
    if not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
        raise ValueError(f"{path.name}: the run did not pass")
    figures = {}
    for name in names:
        match = re.search(rf"^FIGURE {name} (\d+)$", text, re.M)
        if not match:
            raise ValueError(f"{path.name}: no {name}")
        figures[name] = int(match.group(1))
    held = re.findall(r"capacity mix 1: .*cycles, (\d+) to (\d+) and (\d+) to (\d+) packets held", text)
    if not held:
        raise ValueError(f"{path.name}: no held range")
    figures["held"] = tuple(int(count) for count in held[-1])
    return figures


offset_names = ("tx_beats_per_1000_cycles_worst_offset", "rx_beats_per_1000_cycles_worst_offset")
histories = [(hold, delay, pad) for hold in range(71) for delay in (-10, -5, -3, -2, -1, 0, 1, 2, 3, 5, 10)
             for pad in (0, 1)]
try:
    sweep = {history: read_run(out / "{}_{}_{}.log".format(*history), offset_names) for history in histories}
    default = read_run(out / "default.log", ("tx_beats_per_1000_cycles", "rx_beats_per_1000_cycles"))
except (OSError, ValueError) as error:
    print(f"capacity offsets: {error}")
    sys.exit(1)

# Settled states: packets held between input and output against the figure
for index, name in enumerate(("transmit", "receive")):
    states = collections.defaultdict(set)
    for figures in sweep.values():
        states[figures[offset_names[index]]].add(figures["held"][2 * index:2 * index + 2])
    for figure in sorted(states):
        held = ", ".join(f"{low}" if low == high else f"{low}-{high}" for low, high in sorted(states[figure]))
        print(f"{name} {figure}: packets held {held}")

print(f"{len(sweep)} histories")
for index, (name, key) in enumerate((("transmit", "tx_beats_per_1000_cycles"), ("receive", "rx_beats_per_1000_cycles"))):
    worst = min(figures[offset_names[index]] for figures in sweep.values())
    first = min(history for history, figures in sweep.items() if figures[offset_names[index]] == worst)
    print(f"{name}: lowest {worst}, first at hold {first[0]}, release delay {first[1]}, pad {first[2]}; "
          f"capacity run {default[key]}")
    if worst < floor:
        failing = [history for history, figures in sweep.items() if figures[offset_names[index]] < floor]
        print(f"capacity offsets: {name} below {floor} in {len(failing)} histories (hold, release delay, pad): "
              f"{failing[:20]}")
        status = 1
    if default[key] > worst:
        print(f"capacity offsets: the capacity run's {name} figure misses the lowest history")
        status = 1
sys.exit(status)
PY
