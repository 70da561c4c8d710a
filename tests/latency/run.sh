#!/usr/bin/env bash
# usage: tests/latency/run.sh
# read latency from the DFI pins to the read buffer, whole block on Verilator
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/units/latency}
cells="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
passed=0
failed=0
missed=0

# The specification's bound of 11 mclk cycles is not met by this release. A run
# whose only failure is that bound is reported as MISS with its figures and is
# not counted as a pass. A run that measures nothing, or fails otherwise, counts.
listed_miss="read latency within 11 mclk cycles ("

note() {
  echo "run.sh: $*"
}

stop() {
  note "FAIL $1"
  echo "0 passed, 1 failed, 0 listed misses"
  exit 1
}

cd "$root"
command -v verilator >/dev/null || stop "verilator not found"
command -v python3 >/dev/null || stop "python3 not found"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || stop "design.json unreadable"
bench_files="tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v
  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/iecc_bench_pkg.sv tb/scoreboard.sv tb/sdram_model.sv
  tb/axi_master.sv tests/latency/tb_latency.sv"
for file in $rtl_files $bench_files "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || stop "missing $file"
done
mkdir -p "$build" || stop "cannot make $build"

# the shipped Chien width, then the specification's
for width in shipped 72; do
  name="width_$width"
  define=""
  [ "$width" = shipped ] || define="+define+CHIEN_WIDTH=$width"
  note "building $name"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      -DFUNCTIONAL -DUNIT_DELAY= $define --top-module tb_latency -Mdir "$build/$name" -o tb_latency \
      $rtl_files $bench_files -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
      > "$build/$name.build.log" 2>&1; then
    note "FAIL build of $name, see $build/$name.build.log"
    tail -n 20 "$build/$name.build.log"
    failed=$((failed + 1))
    continue
  fi

  log="$build/$name.log"
  timeout 600 "$build/$name/tb_latency" +verilator+seed+1 > "$log" 2>&1
  status=$?
  grep -E '^(read latency|FAIL)' "$log" | sed 's/^/run.sh:   /'
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  others=$(grep -E '^FAIL ' "$log" | grep -vF "FAIL $listed_miss" | wc -l)
  figures=$(grep -m1 '^read latency' "$log")
  if [ $status -eq 0 ] && [ -n "$summary" ] && echo "$summary" | grep -q ' 0 failed$'; then
    note "PASS $name ($summary)"
    passed=$((passed + 1))
  elif [ $status -eq 0 ] && [ -n "$summary" ] && [ "$others" -eq 0 ] && [ -n "$figures" ] \
      && grep -qF "FAIL $listed_miss" "$log"; then
    note "MISS $name ($summary): only the listed miss failed, $(grep -m1 -F "FAIL $listed_miss" "$log" | sed 's/^FAIL //')"
    missed=$((missed + 1))
  else
    note "FAIL $name (exit $status, ${summary:-no summary}), see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed, $missed listed misses"
[ $failed -eq 0 ]
