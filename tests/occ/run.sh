#!/usr/bin/env bash
# clock controller bench on Icarus with the PDK's functional cell models
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
work="${BUILD_DIR:-$root/build}/cells/occ"
cells="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
mkdir -p "$work"

result() {
  echo "$1"
  exit "$2"
}

for file in "$rtl/clock_controller.sv" "$rtl/clock_gate.sv" "$rtl/clock_mux.sv" "$rtl/sync_cell.sv" \
            "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  if [ ! -f "$file" ]; then
    echo "missing $file" >&2
    result "0 passed, 1 failed" 1
  fi
done
command -v iverilog >/dev/null || { echo "iverilog not found" >&2; result "0 passed, 1 failed" 1; }

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s tb_occ -o "$work/tb_occ.vvp" \
  "$root/tests/occ/tb_occ.sv" \
  "$rtl/clock_controller.sv" "$rtl/clock_gate.sv" "$rtl/clock_mux.sv" "$rtl/sync_cell.sv" \
  -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" > "$work/compile.log" 2>&1
if [ $? -ne 0 ]; then
  cat "$work/compile.log" >&2
  result "0 passed, 1 failed" 1
fi

timeout 900 vvp -n "$work/tb_occ.vvp" > "$work/sim.log" 2>&1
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
