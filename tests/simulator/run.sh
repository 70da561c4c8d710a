#!/usr/bin/env bash
# Runs async_clear_wait.sv in Verilator and in Icarus and prints, for each, whether a flop
# clears when its asynchronous clear falls while another process waits on the pin.
# Exit 0 when Icarus clears it, so that the check itself is sound; exit 1 otherwise, or when
# a simulator is missing, fails to build or prints no verdict.
set -u
here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD_DIR:-/var/cache/iecc-build/simulator}
mkdir -p "$build"

verdict() {
  grep -oE 'CLEAR (KEPT|SKIPPED)' "$1" | tail -1
}

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
    --top-module async_clear_wait -Mdir "$build/verilator" -o sim "$here/async_clear_wait.sv" \
    > "$build/verilator.build.log" 2>&1; then
  echo "verilator: build failed, see $build/verilator.build.log"
  exit 1
fi
"$build/verilator/sim" > "$build/verilator.log" 2>&1
v=$(verdict "$build/verilator.log")

if ! iverilog -g2012 -o "$build/icarus.vvp" "$here/async_clear_wait.sv" > "$build/icarus.build.log" 2>&1; then
  echo "icarus: build failed, see $build/icarus.build.log"
  exit 1
fi
vvp "$build/icarus.vvp" > "$build/icarus.log" 2>&1
i=$(verdict "$build/icarus.log")

echo "verilator: ${v:-no verdict}"
echo "icarus: ${i:-no verdict}"
[ -n "$v" ] && [ "$i" = "CLEAR KEPT" ]
