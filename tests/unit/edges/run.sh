#!/bin/sh
# Edge unit testbench: builds the vectors and the simulation, then runs it at full rate and with
# random sample gaps and stream stalls. Extra arguments go to make_vectors.py.
set -e
repo=$(cd "$(dirname "$0")/../../.." && pwd)
out=${EDGE_BUILD:-$repo/build/edge}

python3 "$repo/tests/unit/edges/make_vectors.py" --out "$out" "$@"

verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module bcr_edges_tb -Mdir "$out/obj" -o bcr_edges_tb \
  "$repo/rtl/bcr_pkg.sv" \
  "$repo/rtl/bcr_edge_locator.sv" \
  "$repo/rtl/bcr_width_quantizer.sv" \
  "$repo/rtl/bcr_edge_writer.sv" \
  "$repo/rtl/bcr_edge_store.sv" \
  "$repo/rtl/bcr_sram_256x32.sv" \
  "$repo/tb/models/fakeram7_256x32.sv" \
  "$repo/tests/models/ICGx4_ASAP7_75t_L.sv" \
  "$repo/tests/unit/edges/bcr_edges_tb.sv" > "$out/build.log"

"$out/obj/bcr_edges_tb" +vectors="$out" +gap=0 +stall=0
"$out/obj/bcr_edges_tb" +vectors="$out" +gap=30 +stall=30 +verilator+seed+7
