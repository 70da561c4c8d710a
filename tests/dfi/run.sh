#!/bin/bash
# Unit testbench of dfi_sequencer and dfi_port. Prints "N passed, N failed" last.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/dfi
log=$build/log
mkdir -p "$build" "$log"

passed=0
failed=0

# lint and read of the two units
for unit in dfi_sequencer dfi_port; do
  if verilator --lint-only -Wall "$root/rtl/$unit.sv" > "$log/lint_$unit.log" 2>&1 \
     && yosys -q -p "read_slang $root/rtl/$unit.sv; hierarchy -check -top $unit" > "$log/read_$unit.log" 2>&1; then
    echo "PASS lint $unit"
    passed=$((passed + 1))
  else
    cat "$log/lint_$unit.log" "$log/read_$unit.log" | head -n 20
    echo "FAIL lint $unit"
    failed=$((failed + 1))
  fi
done

if ! verilator --binary --timing -j 4 -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    --top-module dfi_unit_tb -Mdir "$build/obj" -o dfi_unit_tb \
    "$root/tests/dfi/dfi_unit_pkg.sv" \
    "$root/rtl/dfi_sequencer.sv" \
    "$root/rtl/dfi_port.sv" \
    "$root/tests/dfi/dfi_unit_sdram.sv" \
    "$root/tests/dfi/dfi_unit_tb.sv" > "$log/build.log" 2>&1; then
  tail -n 30 "$log/build.log"
  echo "FAIL build"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

runs=(
  "stream"
  "stream_cl3"
  "writes"
  "random +seed=1"
  "random +seed=2 +phy=3"
  "random +seed=15 +phy=30"
  "random_gaps +seed=3"
  "random_slow +seed=4"
  "random_fast +seed=5"
  "random_open +seed=14"
  "random_max +seed=6"
  "random_timing +seed=7"
  "random_timing +seed=8"
  "random_timing +seed=9"
  "refresh +seed=10"
  "clear +seed=11"
  "reinit +seed=12"
  "drain +seed=13"
)

for entry in "${runs[@]}"; do
  read -r test options <<< "$entry"
  name="$test${options:+ $options}"
  file="$log/$(echo "$name" | tr ' +=' '___').log"
  # watchdog for a hung simulation, the bench has its own cycle limit
  timeout 300 "$build/obj/dfi_unit_tb" "+test=$test" $options > "$file" 2>&1
  status=$?
  grep -E '^(FIGURE|ERROR|timing)' "$file" | head -n 12
  if [ $status -eq 0 ] && grep -q "^PASS $test\$" "$file"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, log $file)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
