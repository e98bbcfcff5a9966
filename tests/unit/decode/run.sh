#!/bin/sh
# Build the decode unit testbench and run it on two stimulus sets (all symbologies enabled, then
# EAN-8, UPC-A and Code 39 disabled). Extra arguments go to the simulation, e.g. +corrupt.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${DECODE_UNIT_DIR:-$root/build/decode/unit}
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -j 2 --top-module tb_decode -Mdir "$out/obj" \
  "$root/rtl/bcr_pkg.sv" "$root/rtl/bcr_dec_front.sv" "$root/rtl/bcr_dec_delay.sv" \
  "$root/rtl/bcr_dec_ean.sv" "$root/rtl/bcr_dec_code128.sv" "$root/rtl/bcr_dec_code39.sv" \
  "$root/rtl/bcr_dec_i2of5.sv" "$root/rtl/bcr_vote.sv" "$root/rtl/bcr_sram_64x256.sv" \
  "$root/rtl/bcr_result_tx.sv" "$root/tb/models/fakeram7_64x256.sv" \
  "$root/tests/unit/decode/tb_decode.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
python3 "$root/tests/unit/decode/make_streams.py" --out "$out/all" --seed 1 --tiles 24 --rendered 26
"$out/obj/Vtb_decode" +dir="$out/all" "$@"
python3 "$root/tests/unit/decode/make_streams.py" --out "$out/some" --seed 5 --tiles 40 --enable 0x29
"$out/obj/Vtb_decode" +dir="$out/some" "$@"
