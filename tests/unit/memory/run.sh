#!/bin/sh
# Memory unit testbench: builds the vectors and the simulation, runs it, and then runs it once
# more with one expected sample flipped, which must fail.
set -e
repo=$(cd "$(dirname "$0")/../../.." && pwd)
out=$repo/build/memory/bench

python3 "$repo/tests/unit/memory/make_vectors.py" "$out"

verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module bcr_memory_tb -Mdir "$out/obj" -o bcr_memory_tb \
  "$repo/rtl/bcr_pkg.sv" \
  "$repo/rtl/bcr_sram_256x64.sv" \
  "$repo/rtl/bcr_tile_store.sv" \
  "$repo/rtl/bcr_bank_arbiter.sv" \
  "$repo/rtl/bcr_read_xbar.sv" \
  "$repo/rtl/bcr_line_setup.sv" \
  "$repo/rtl/bcr_line_stepper.sv" \
  "$repo/rtl/bcr_word_cache.sv" \
  "$repo/rtl/bcr_resampler.sv" \
  "$repo/rtl/bcr_lane_fetch.sv" \
  "$repo/tb/models/fakeram_256x64.sv" \
  "$repo/tests/models/ICGx4_ASAP7_75t_L.sv" \
  "$repo/tests/unit/memory/bcr_memory_tb.sv" > "$out/build.log"

# a pipe into tee would hide the bench's exit status, so the log is written first
status=0
"$out/obj/bcr_memory_tb" +vectors="$out" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
if [ "$status" -ne 0 ]; then
  echo "FAIL: the memory bench exited with $status"
  exit 1
fi

# a flipped expected sample must be caught
if "$out/obj/bcr_memory_tb" +vectors="$out" +flip=60 > "$out/run_flip.log" 2>&1; then
  echo "FAIL: the flipped sample was not caught"
  exit 1
fi
grep -q "MISMATCH line 0" "$out/run_flip.log"
echo "flipped sample caught"
