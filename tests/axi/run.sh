#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
# RTL_DIR and BUILD_DIR point the bench at other folders
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-/var/cache/iecc-build/axi}
passed=0
failed=0
missed=0

# Verilator skips an asynchronous clear while another process waits on the pin in the same
# time step (tests/simulator). The test below waits on arst_n so, and with the reset
# synchroniser's flops between the pin and the AXI side its failure under such a simulator
# is a listed miss, reported as MISS and not counted as a pass. Any other failure counts.
listed_miss="readies low from the moment arst_n falls"
simulator_report=$(BUILD_DIR="$build/simulator" "$root/tests/simulator/run.sh")
simulator_status=$?
echo "$simulator_report" | sed 's/^/run.sh: simulator check: /'
if [ $simulator_status -ne 0 ]; then
  echo "run.sh: FAIL the simulator check did not run to a sound verdict"
  failed=$((failed + 1))
fi
if ! echo "$simulator_report" | grep -q '^verilator: CLEAR SKIPPED$'; then
  listed_miss=""
fi

mkdir -p "$build"

note() {
  echo "run.sh: $*"
}

build_bench() {
  local name=$1
  local sync=$2
  shift 2
  note "building $name"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique --timescale 1ps/1ps --sched-zero-delay \
      --top-module tb_axi -Mdir "$build/$name" -o tb_axi "$@" \
      "$sync" "$rtl/reset_sync.sv" "$rtl/async_fifo.sv" "$rtl/reset_control.sv" \
      "$rtl/axi_slave.sv" "$here/tb_axi.sv" > "$build/$name.build.log" 2>&1; then
    note "build of $name failed, see $build/$name.build.log"
    tail -20 "$build/$name.build.log"
    return 1
  fi
}

# expect is pass or fail; a run that should fail must fail in the named test
run_bench() {
  local name=$1
  local binary=$2
  local expect=$3
  local test_line=$4
  shift 4
  local log="$build/$name.log"
  timeout 1800 "$build/$binary/tb_axi" "$@" > "$log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ "$expect" = pass ]; then
    local others
    others=$(grep -E '^FAIL ' "$log" | grep -vF "FAIL $listed_miss (" | wc -l)
    if [ $status -eq 0 ] && [ -n "$summary" ] && echo "$summary" | grep -q ' 0 failed$'; then
      note "PASS $name ($summary)"
      passed=$((passed + 1))
    elif [ -n "$listed_miss" ] && [ -n "$summary" ] && [ "$others" -eq 0 ] && grep -qF "FAIL $listed_miss (" "$log"; then
      note "MISS $name ($summary): only the listed miss '$listed_miss' failed, see $log"
      grep -E '^ERROR' "$log" | head -3 | sed 's/^/run.sh:   /'
      missed=$((missed + 1))
    else
      note "FAIL $name (exit $status, ${summary:-no summary}), see $log"
      grep -E '^(ERROR|FAIL)' "$log" | head -10
      failed=$((failed + 1))
    fi
  else
    if [ $status -ne 0 ] && grep -qF "FAIL $test_line" "$log"; then
      note "PASS $name (the bench reports: $(grep -m1 -F "FAIL $test_line" "$log"))"
      grep -m2 '^ERROR' "$log" | sed 's/^/run.sh:   /'
      passed=$((passed + 1))
    else
      note "FAIL $name (expected the bench to fail '$test_line', exit $status), see $log"
      failed=$((failed + 1))
    fi
  fi
}

build_bench ideal "$rtl/sync_cell.sv" || failed=$((failed + 1))
build_bench meta "$here/sync_cell_meta.sv" || failed=$((failed + 1))
build_bench old "$here/sync_cell_meta.sv" -GOLD_RESET=1 || failed=$((failed + 1))

if [ $failed -eq 0 ]; then
  run_bench full ideal pass "" +seed=1 +verilator+seed+1
  run_bench full_metastable meta pass "" +seed=2 +verilator+seed+2 +meta=1 +aphase=3100
  for seed in 3 4 5; do
    run_bench "random_start_$seed" ideal pass "" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 \
      +hang_at_power_up +tests=random,mrst_write,arst,counter +aphase=$((seed * 2311))
  done

  # FIFO clear after a reset: no synchroniser delay lets a cleared pointer meet a live one
  for edges in 1 2 5; do
    run_bench "race_new_mclk_late_$edges" meta pass "" +seed=7 +verilator+seed+7 +tests=race_mclk \
      +slow=u_mclk_state_sync +slow_edges=$edges
    run_bench "race_new_aclk_late_$edges" meta pass "" +seed=7 +verilator+seed+7 +tests=race_aclk \
      +slow=u_aclk_state_sync +slow_edges=$edges
  done

  # forwarded resets: the registered empty and full flags absorb one late edge, two break it
  run_bench race_old_late_1 old pass "" +seed=7 +verilator+seed+7 +tests=race_mclk,race_aclk \
    +slow=u_old_forward +slow_edges=1
  run_bench race_old_mclk_late_2 old fail "mclk reset with the R and B FIFOs" +seed=7 +verilator+seed+7 +tests=race_mclk \
    +slow=u_old_forward +slow_edges=2
  run_bench race_old_aclk_late_2 old fail "aclk reset with the AW, AR and W FIFOs" +seed=7 +verilator+seed+7 +tests=race_aclk \
    +slow=u_old_forward +slow_edges=2
fi

echo "$passed passed, $failed failed, $missed listed misses"
[ $failed -eq 0 ]
