#!/bin/sh
# Build the decode unit testbench and run it on two stimulus sets (all symbologies enabled, then
# EAN-8, UPC-A and Code 39 disabled), then on a vote unit without the GS1-128 mark in its key, which must
# fail. Extra arguments go to the simulation, e.g. +corrupt.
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

# A vote unit that leaves the GS1-128 mark out of its tag and key compare must fail, because it merges
# the marked and the unmarked string of the mark tiles into one entry.
control=$out/mark_outside_key
rm -rf "$control"
mkdir -p "$control"
sed -e 's/ ^ (gs1 & (b == GS1_BIT % 8));$/;/' \
    -e 's/(table_read_data\[KEY_W-1:0\] == key) & (table_read_data\[GS1_BIT\] == gs1)/table_read_data[KEY_W-1:0] == key/' \
    "$root/rtl/bcr_vote.sv" > "$control/bcr_vote.sv"
if [ "$(diff "$root/rtl/bcr_vote.sv" "$control/bcr_vote.sv" | grep -c '^[<>]')" -ne 4 ]; then
  echo "FAIL: the control did not change exactly the tag and the key compare of the vote unit"
  exit 1
fi
verilator --binary --timing -Wno-fatal -j 2 --top-module tb_decode -Mdir "$control/obj" \
  "$root/rtl/bcr_pkg.sv" "$root/rtl/bcr_dec_front.sv" "$root/rtl/bcr_dec_delay.sv" \
  "$root/rtl/bcr_dec_ean.sv" "$root/rtl/bcr_dec_code128.sv" "$root/rtl/bcr_dec_code39.sv" \
  "$root/rtl/bcr_dec_i2of5.sv" "$control/bcr_vote.sv" "$root/rtl/bcr_sram_64x256.sv" \
  "$root/rtl/bcr_result_tx.sv" "$root/tb/models/fakeram7_64x256.sv" \
  "$root/tests/unit/decode/tb_decode.sv" > "$control/build.log" 2>&1 || { tail -30 "$control/build.log"; exit 1; }
status=0
"$control/obj/Vtb_decode" +dir="$out/all" > "$control/run.log" 2>&1 || status=$?
if [ "$status" -eq 0 ] || ! grep -q '^MISMATCH unexpected packet' "$control/run.log"; then
  echo "FAIL: the vote unit without the mark in its key passed"
  exit 1
fi
echo "control caught: $(grep -c '^MISMATCH unexpected packet' "$control/run.log") unexpected packets with the mark outside the key"
