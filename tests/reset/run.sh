#!/usr/bin/env bash
# reset control on Icarus, four-state from power-up
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
work="${BUILD_DIR:-$root/build}/cells/reset"
mkdir -p "$work"

result() {
  echo "$1"
  exit "$2"
}

sources=("$root/tests/reset/tb_reset.sv" "$rtl/reset_control.sv" "$rtl/reset_sync.sv" "$rtl/sync_cell.sv")
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing $file" >&2
    result "0 passed, 1 failed" 1
  fi
done
command -v iverilog >/dev/null || { echo "iverilog not found" >&2; result "0 passed, 1 failed" 1; }

iverilog -g2012 -s tb_reset -o "$work/tb_reset.vvp" "${sources[@]}" > "$work/compile.log" 2>&1
if [ $? -ne 0 ]; then
  cat "$work/compile.log" >&2
  result "0 passed, 1 failed" 1
fi

timeout 600 vvp -n "$work/tb_reset.vvp" > "$work/sim.log" 2>&1
status=$?
grep -v -E "passed, .* failed|finish called" "$work/sim.log"
last="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -n 1)"
if [ $status -ne 0 ] || [ -z "$last" ]; then
  echo "simulation ended with status $status and no result line" >&2
  result "0 passed, 1 failed" 1
fi
failed="$(echo "$last" | sed -E 's/.* ([0-9]+) failed/\1/')"
if [ "$failed" -ne 0 ]; then
  result "$last" 1
fi
result "$last" 0
