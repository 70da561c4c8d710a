#!/usr/bin/env bash
# whole block on Icarus, four-state from power-up
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
# a gate-level netlist, or rtl
design="${1:-${NETLIST:-$root/build/iecc/final.v}}"
work="${BUILD_DIR:-$root/build}/fourstate"
limit="${TIMEOUT:-1800}"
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
bench="$root/tests/fourstate/tb_fourstate.sv"
models=("$root"/tb/models/sky130_sram_*.v)
for file in "$bench" "$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v" "${models[@]}"; do
  [ -f "$file" ] || stop "missing $file"
done
[ "${#models[@]}" -eq 3 ] || stop "expected three SRAM models in tb/models, found ${#models[@]}"
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || stop "$tool not found"
done

# design under test
netlist="$work/netlist.v"
rm -f "$netlist"
if [ "$design" = rtl ]; then
  command -v yosys >/dev/null || stop "yosys not found"
  liberty="$cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
  [ -f "$liberty" ] || stop "missing $liberty"
  sources="$(cd "$root" && python3 -c 'import json, os; print(" ".join(os.path.abspath(file) for file in json.load(open("design.json"))["files"]))')" \
    || stop "design.json unreadable"
  for file in $sources; do
    [ -f "$file" ] || stop "missing $file"
  done

  # Icarus cannot read the RTL's assignment patterns, so yosys writes it flattened
  # in generic cells. Enables become muxes, so an unknown enable is as pessimistic
  # as in gates, but the behavioural flops still load on an unknown clock edge.
  cat > "$work/rtl.ys" <<EOF
read_liberty -lib $liberty
read_verilog -lib ${models[*]}
read_slang --top iecc --ignore-assertions $sources
hierarchy -check -top iecc
proc
flatten
bwmuxmap
opt_clean
write_verilog -noattr $netlist
EOF
  step "$work/yosys.log" yosys -q -s "$work/rtl.ys"
  status=$?
  if [ $status -ne 0 ] || [ ! -s "$netlist" ]; then
    tail -n 20 "$work/yosys.log" >&2
    stop "yosys ended with status $status, see $work/yosys.log"
  fi
  echo "design: RTL, flattened by yosys"
else
  [ -f "$design" ] || stop "missing netlist $design"

  # Verilog keeps nets and instances in one name space, so a net named like a cell
  # (the leaf clock nets) is renamed in this copy.
  python3 - "$design" "$netlist" <<'EOF' || stop "netlist copy failed"
import re
import sys

source, target = sys.argv[1:]
with open(source) as channel:
    text = channel.read()
cells = set(re.findall(r"^\s*\w+\s+(\w+)\s*\(", text, re.M))
wires = set(re.findall(r"^\s*wire\s+(\w+)\s*;", text, re.M))
clash = cells & wires


def rename(found):
    token = found.group(0)
    return token + "_net" if token in clash else token


# an identifier followed by a parenthesis names a cell, an instance or a pin
text = re.sub(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\()?", rename, text)
with open(target, "w") as channel:
    channel.write(text)
print(f"nets renamed apart from cells: {len(clash)}")
EOF
  echo "design: $design"
fi

# every flop and latch takes one time unit
start=$SECONDS
step "$work/compile.log" iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s tb_fourstate -o "$work/tb_fourstate.vvp" \
  "$bench" "$netlist" "${models[@]}" -l "$cells/verilog/primitives.v" -l "$cells/verilog/sky130_fd_sc_hd.v"
status=$?
if [ $status -ne 0 ]; then
  head -n 20 "$work/compile.log" >&2
  stop "iverilog ended with status $status, see $work/compile.log"
fi
compiled=$((SECONDS - start))

# PLUSARGS can change the reset lengths (+mrst_cycles=, +arst_cycles=, +rrst_cycles=)
start=$SECONDS
# shellcheck disable=SC2086
step "$work/sim.log" vvp -n "$work/tb_fourstate.vvp" ${PLUSARGS:-}
status=$?
echo "compile $compiled s, simulation $((SECONDS - start)) s"
grep -v -E "passed, .* failed|finish called" "$work/sim.log"
last="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -n 1)"
if [ $status -ne 0 ] || [ -z "$last" ]; then
  stop "simulation ended with status $status and no result line"
fi
failed="$(echo "$last" | sed -E 's/.* ([0-9]+) failed/\1/')"
if [ "$failed" -ne 0 ]; then
  result "$last" 1
fi
result "$last" 0
