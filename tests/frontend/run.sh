#!/usr/bin/env bash
# mclk request path bench: request_queue with its buffers, the sram wrappers and the codec
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
rtl="$root/rtl"
work="${BUILD_DIR:-/var/cache/iecc-build}/frontend"
mkdir -p "$work"

result() {
  echo "$1"
  exit "$2"
}

sources=("$rtl/bch_pkg.sv" "$rtl/request_queue.sv" "$rtl/write_buffer.sv" "$rtl/read_buffer.sv"
         "$rtl/partial_write.sv" "$rtl/check_buffer.sv" "$rtl/encoder.sv" "$rtl/decoder.sv"
         "$rtl/syndrome.sv" "$rtl/berlekamp_massey.sv" "$rtl/chien.sv"
         "$rtl/sram_512x32.sv" "$rtl/sram_1024x8.sv" "$rtl/sram_256x32.sv"
         "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
         "$root/tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"
         "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
         "$root/tests/frontend/frontend_tb.sv")
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing $file" >&2
    result "0 passed, 1 failed" 1
  fi
done
command -v verilator >/dev/null || { echo "verilator not found" >&2; result "0 passed, 1 failed" 1; }

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module frontend_tb \
  -Mdir "$work/obj" -o frontend_tb "${sources[@]}" > "$work/compile.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 40 "$work/compile.log" >&2
  result "0 passed, 1 failed" 1
fi

# several seeds, each a full pass of the bench
total_passed=0
total_failed=0
for seed in 1 2 3 4; do
  timeout 600 "$work/obj/frontend_tb" +verilator+seed+$seed "$@" > "$work/sim_$seed.log" 2>&1
  status=$?
  echo "seed $seed"
  grep -v -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim_$seed.log" | grep -v -E '^- |Verilog .finish'
  last="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim_$seed.log" | tail -n 1)"
  if [ $status -ne 0 ] || [ -z "$last" ]; then
    echo "seed $seed ended with status $status" >&2
    total_failed=$((total_failed + 1))
    continue
  fi
  total_passed=$((total_passed + $(echo "$last" | awk '{print $1}')))
  total_failed=$((total_failed + $(echo "$last" | awk '{print $3}')))
done
if [ $total_failed -ne 0 ]; then
  result "$total_passed passed, $total_failed failed" 1
fi
result "$total_passed passed, $total_failed failed" 0
