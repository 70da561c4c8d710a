#!/usr/bin/env bash
# ring node, register bank and error log on Verilator
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
work="${BUILD_DIR:-$root/build}/cells/ring"
mkdir -p "$work"

result() {
  echo "$1"
  exit "$2"
}

sources=("$root/tests/ring/tb_ring.sv" "$rtl/ring_node.sv" "$rtl/register_bank.sv" "$rtl/error_log.sv" "$rtl/sync_cell.sv")
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing $file" >&2
    result "0 passed, 1 failed" 1
  fi
done
command -v verilator >/dev/null || { echo "verilator not found" >&2; result "0 passed, 1 failed" 1; }

rm -rf "$work/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module tb_ring --Mdir "$work/obj" -o tb_ring "${sources[@]}" > "$work/compile.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 40 "$work/compile.log" >&2
  result "0 passed, 1 failed" 1
fi

timeout 900 "$work/obj/tb_ring" +verilator+seed+${SEED:-1} > "$work/sim.log" 2>&1
status=$?
grep -v -E "passed, .* failed|^- " "$work/sim.log"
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
