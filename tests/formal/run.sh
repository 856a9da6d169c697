#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/formal}
regs_rtl=$(realpath "${2:-$root/rtl/top/rob_regs.sv}")

if ! command -v sby >/dev/null || ! command -v yosys-abc >/dev/null; then
  echo "formal regs_powerup: FAIL, sby or yosys-abc missing"
  exit 1
fi
if [ ! -f "$regs_rtl" ]; then
  echo "formal regs_powerup: FAIL, no RTL at $regs_rtl"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out"
cp "$root"/tests/formal/regs_powerup.sv "$root"/tests/formal/icg_model.sv "$out"/
sed -e "s#\.\./\.\./rtl/common/#$root/rtl/common/#" -e "s#\.\./\.\./rtl/top/rob_regs.sv#$regs_rtl#" \
  "$root"/tests/formal/regs_powerup.sby > "$out"/regs_powerup.sby

# Each task must end in PASS; an error, a time-out or a missing status fails
passed=0
failed=()
cd "$out" || exit 1
for task in together rst_first rp_first; do
  if timeout 900 sby -f regs_powerup.sby "$task" > "$task.log" 2>&1 &&
     grep -q "DONE (PASS, rc=0)" "$task.log"; then
    passed=$((passed + 1))
  else
    failed+=("$task")
  fi
done

if [ ${#failed[@]} -eq 0 ]; then
  echo "formal regs_powerup: PASS, 3 of 3 reset orders, no failure within 380 steps"
  exit 0
fi
echo "formal regs_powerup: FAIL in ${failed[*]} ($passed of 3 passed; logs in $out)"
exit 1
