#!/usr/bin/env bash
# clock controller bench on the routed netlist of the whole block, with SDF at each corner
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root" || exit 1
build="${BUILD:-build/iecc}"
netlist="${NETLIST:-$build/iecc.v}"
chains="${CHAINS:-$build/scan_chains.tsv}"
platform="${PLATFORM:-$build/platform}"
spef_dir="${SPEF_DIR:-build/signoff/iecc/parasitics}"
corners="${CORNERS:-ss_100C_1v60 ff_n40C_1v95}"
mode="${SDF_MODE:-capture}"
work="${WORK:-$build/occ_gate}"
limit="${TIMEOUT:-3600}"
deadline=$((SECONDS + limit))
mkdir -p "$work"

result() {
  echo "$1"
  exit "$2"
}

stop() {
  echo "$1" >&2
  result "0 passed, 1 failed" 1
}

# steps share one time limit
step() {
  local log="$1"
  shift
  local left=$((deadline - SECONDS))
  if [ "$left" -le 0 ]; then
    stop "time limit of $limit s reached before $1"
  fi
  timeout "$left" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    stop "$1 timed out, time limit $limit s, see $log"
  fi
  return $status
}

cells="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd"
bench="tests/occ_gate/tb_occ_gate.sv"
models=(tb/models/sky130_sram_*.v)
for file in "$bench" tests/occ_gate/prepare.py tests/occ_gate/write_sdf.tcl "$netlist" "$chains" \
            "$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v" "${models[@]}"; do
  [ -f "$file" ] || stop "missing $file"
done
[ "${#models[@]}" -eq 3 ] || stop "expected three SRAM models in tb/models, found ${#models[@]}"
# sign-off names the files by corner, the hand-off views by block and corner
spef_of() {
  local name
  for name in "$spef_dir/$1.spef" "$spef_dir/iecc_$1.spef"; do
    [ -f "$name" ] && { echo "$name"; return 0; }
  done
  return 1
}
for corner in $corners; do
  spef_of "$corner" > /dev/null || stop "no SPEF for corner $corner in $spef_dir"
  [ -f "$cells/lib/sky130_fd_sc_hd__$corner.lib" ] || stop "no liberty for corner $corner"
done
for tool in iverilog vvp sta python3; do
  command -v "$tool" >/dev/null || stop "$tool not found"
done
echo "netlist: $netlist"

# simulation copy and probes
rm -f "$work/netlist.v" "$work/occ_gate_probes.svh"
step "$work/prepare.log" python3 tests/occ_gate/prepare.py netlist --netlist "$netlist" --chains "$chains" \
  --copy "$work/netlist.v" --names "$work/names.json" --probes "$work/occ_gate_probes.svh" \
  --observed "$work/observed.txt" || { cat "$work/prepare.log" >&2; stop "netlist copy failed"; }
cat "$work/prepare.log"

# The timing models are compiled, not the functional ones, because only they carry
# specify blocks. Icarus parses their timing checks but does not run them.
start=$SECONDS
step "$work/compile.log" iverilog -g2012 -gspecify -ginterconnect -DUNIT_DELAY= -s tb_occ_gate -I "$work" \
  -o "$work/tb_occ_gate.vvp" "$bench" "$work/netlist.v" "${models[@]}" \
  -l "$cells/verilog/primitives.v" -l "$cells/verilog/sky130_fd_sc_hd.v"
status=$?
if [ $status -ne 0 ]; then
  grep -v warning "$work/compile.log" | head -n 20 >&2
  stop "iverilog ended with status $status, see $work/compile.log"
fi
echo "compile $((SECONDS - start)) s, warnings by kind:"
grep -o "warning: .*" "$work/compile.log" | sed -E 's/[0-9]+/N/g' | sort | uniq -c | sort -rn | sed 's/^/  /'

# models without a specify block
python3 - "$cells/verilog/sky130_fd_sc_hd.v" "$work/netlist.v" > "$work/no_specify.txt" <<'EOF' || stop "model scan failed"
import re
import sys

models, netlist = sys.argv[1:]
timed = set()
for name, body in re.findall(r"`define SKY130_FD_SC_HD__(\w+)_TIMING_V\n(.*?)endmodule", open(models).read(), re.S):
    if "specify" in body:
        timed.add("sky130_fd_sc_hd__" + name.lower())
used = set(re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+\w+\s*\(", open(netlist).read(), re.M))
for cell in sorted(used - timed):
    print(cell)
EOF
echo "cell types of the netlist without a specify block: $(tr '\n' ' ' < "$work/no_specify.txt")"

# the unit bench's first capture in each domain, for comparison
step "$work/rtl_compile.log" iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s tb_occ -s rtl_trace -o "$work/rtl_trace.vvp" \
  tests/occ/tb_occ.sv tests/occ_gate/rtl_trace.sv "rtl/clock_controller.sv" "rtl/clock_gate.sv" \
  "rtl/clock_mux.sv" "rtl/sync_cell.sv" -l "$cells/verilog/primitives.v" -l "$cells/verilog/sky130_fd_sc_hd.v" \
  || stop "iverilog ended with status $? on the unit bench, see $work/rtl_compile.log"
step "$work/rtl_trace.log" vvp -n "$work/rtl_trace.vvp" || stop "unit bench ended with status $?, see $work/rtl_trace.log"
grep "^trace" "$work/rtl_trace.log" > "$work/trace_rtl.txt"
echo "unit bench: $(grep -E "^[0-9]+ passed" "$work/rtl_trace.log" | tail -n 1), $(wc -l < "$work/trace_rtl.txt") events traced in $work/trace_rtl.txt"

total_passed=0
total_failed=0
for corner in $corners; do
  # sdf of the whole block, then the entries of the observed pins' fan-in
  start=$SECONDS
  rm -f "$work/$corner.full.sdf" "$work/$corner.sdf"
  NETLIST="$netlist" SPEF="$(spef_of "$corner")" CORNER="$corner" MODE="$mode" PLATFORM="$platform" \
    OBSERVED="$work/observed.txt" CONE="$work/cone.txt" SDF="$work/$corner.full.sdf" \
    step "$work/sdf_$corner.log" sta -no_init -no_splash -exit -threads 4 tests/occ_gate/write_sdf.tcl
  status=$?
  if [ $status -ne 0 ] || [ ! -s "$work/$corner.full.sdf" ] || grep -q "^Error" "$work/sdf_$corner.log"; then
    grep "^Error" "$work/sdf_$corner.log" >&2
    stop "sta ended with status $status at $corner, see $work/sdf_$corner.log"
  fi
  grep -E "^Warning" "$work/sdf_$corner.log" | sed -E 's/line [0-9]+.*//' | sort | uniq -c | sed "s/^/  $corner sta: /"
  grep "^cone" "$work/sdf_$corner.log"
  python3 tests/occ_gate/prepare.py sdf --full "$work/$corner.full.sdf" --names "$work/names.json" \
    --cone "$work/cone.txt" --out "$work/$corner.sdf" || stop "sdf filter failed at $corner"
  echo "sdf $corner, mode $mode: $((SECONDS - start)) s"

  start=$SECONDS
  step "$work/sim_$corner.log" vvp -n "$work/tb_occ_gate.vvp" "+sdf=$work/$corner.sdf"
  status=$?
  echo "simulation $corner: $((SECONDS - start)) s"
  sdf_errors=$(grep -c "SDF ERROR" "$work/sim_$corner.log")
  sdf_warnings=$(grep -c "SDF WARNING" "$work/sim_$corner.log")
  echo "$corner: $sdf_errors SDF errors, $sdf_warnings SDF warnings"
  grep -E "SDF (ERROR|WARNING)" "$work/sim_$corner.log" | sed -E 's/:[0-9]+:/:N:/; s/[0-9.]+/N/g' | sort | uniq -c \
    | sort -rn | head -n 10 | sed 's/^/  /'
  grep "^trace" "$work/sim_$corner.log" > "$work/trace_$corner.txt"
  grep -v -E "passed, .* failed|finish called|^SDF|^trace" "$work/sim_$corner.log" | head -n 40
  last="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim_$corner.log" | tail -n 1)"
  if [ $status -ne 0 ] || [ -z "$last" ]; then
    echo "FAIL $corner: simulation ended with status $status and no result line"
    total_failed=$((total_failed + 1))
    continue
  fi
  passed="$(echo "$last" | sed -E 's/ passed.*//')"
  failed="$(echo "$last" | sed -E 's/.* ([0-9]+) failed/\1/')"
  # an SDF entry the simulator could not place leaves that arc at zero delay
  if [ "$sdf_errors" -ne 0 ]; then
    failed=$((failed + 1))
  fi
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
  if [ "$failed" -eq 0 ]; then
    echo "PASS $corner: $last"
  else
    echo "FAIL $corner: $last, $sdf_errors SDF errors"
  fi
done

last="$total_passed passed, $total_failed failed"
if [ $total_failed -ne 0 ]; then
  result "$last" 1
fi
result "$last" 0
