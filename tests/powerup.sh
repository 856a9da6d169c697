#!/usr/bin/env bash
set -uo pipefail

forced_seeds=8
random_seeds=2000
jobs=4

cannot_run() {
  echo "powerup: cannot run: $1"
  echo "powerup: 0 passed, 1 failed"
  exit 1
}

# BUILD FOLDER
# A folder given as the argument is taken from where the script is called
build=${1:-}
if [ -n "$build" ]; then
  mkdir -p "$build" && build=$(cd "$build" && pwd) || cannot_run "no build folder $1"
fi
cd "$(dirname "$0")/.."
build=${build:-$PWD/build/powerup}

# TOOLS
for tool in verilator python3 make timeout; do
  command -v "$tool" >/dev/null || cannot_run "$tool is not installed"
done

mkdir -p "$build" || cannot_run "no build folder $build"
rm -rf "$build/runs"
mkdir -p "$build/runs"

# CELL MODEL
# The RTL's clock gates instantiate the library's clock gating cell, whose latch opens while the clock is low
cat > "$build/cells.sv" <<'EOF'
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  logic open;
  always_latch
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF

# BUILD
rtl=$(python3 -c 'import json; print("\n".join(json.load(open("designs/rob_top.json"))["files"]))') ||
  cannot_run "designs/rob_top.json lists no RTL"
mapfile -t rtl_files <<< "$rtl"
verilator --binary --timing -j "$jobs" --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$build/obj" --top-module rob_powerup_tb -o powerup \
  "$build/cells.sv" tb/models/*.sv "${rtl_files[@]}" tb/rob_powerup_tb.sv > "$build/build.log" 2>&1 ||
  cannot_run "the testbench does not build (see $build/build.log)"

# RUNS
# Each order of the resets from the forced start over several random fills of the other flops,
# and from random starts alone. Among these seeds, 1020, 1601 and 1634 give a random start with
# the request high through rst_n and the core side busy with no stage active.
run_case() {
  local name=$1
  shift
  local log="$build/runs/$name.log"
  timeout 120 "$build/obj/powerup" "$@" > "$log" 2>&1
  if grep -q '^POWERUP PASS$' "$log" && ! grep -q -e 'POWERUP FAIL' -e '%Error' "$log"; then
    echo pass > "$build/runs/$name.result"
  else
    reason=$(grep -m 1 -e 'POWERUP FAIL' -e '%Error' "$log" || echo "no verdict")
    echo "$reason" > "$build/runs/$name.result"
  fi
}
export -f run_case
export build

cases=()
for order in together core_first; do
  for seed in $(seq 1 "$forced_seeds"); do
    cases+=("forced.$order.$seed +forced +order=$order +verilator+rand+reset+2 +verilator+seed+$seed")
  done
  for seed in $(seq 1 "$random_seeds"); do
    cases+=("random.$order.$seed +order=$order +verilator+rand+reset+2 +verilator+seed+$seed")
  done
done
printf '%s\n' "${cases[@]}" | xargs -P "$jobs" -L 1 bash -c 'run_case "$@"' _

# VERDICT
passed=0
failed=0
for entry in "${cases[@]}"; do
  name=${entry%% *}
  result=$(cat "$build/runs/$name.result" 2>/dev/null || echo "no result")
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed $name: $result"
  fi
done
echo "powerup: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
