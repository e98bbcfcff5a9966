#!/bin/sh
# Build and run the register file and crossing testbench; FAULT=name runs it on a broken copy instead.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_control}
mkdir -p "$build/rtl"
cp "$root/rtl/bcr_sync.sv" "$root/rtl/bcr_cdc_channel.sv" "$root/rtl/bcr_cdc.sv" "$root/rtl/bcr_ahb_regs.sv" "$build/rtl/"

# faults that the bench must catch
case "${FAULT:-}" in
  "") ;;
  held_data_reset)
    perl -0pi -e 's/    if \(sent\) begin\n      held_data/    if (source_rst) begin\n      held_data <= 0;\n    end else if (sent) begin\n      held_data/' "$build/rtl/bcr_cdc_channel.sv" ;;
  no_settle)
    sed -i 's/(settle == .0)/1'"'"'b1/' "$build/rtl/bcr_cdc_channel.sv" ;;
  no_request)
    sed -i 's/      config_request <= 1.b1;/      config_request <= 1'"'"'b0;/' "$build/rtl/bcr_cdc.sv" ;;
  *) echo "unknown fault $FAULT"; exit 2 ;;
esac
if [ -n "${FAULT:-}" ] && cmp -s "$root/rtl/bcr_cdc_channel.sv" "$build/rtl/bcr_cdc_channel.sv" && cmp -s "$root/rtl/bcr_cdc.sv" "$build/rtl/bcr_cdc.sv"; then
  echo "fault $FAULT changed nothing"; exit 2
fi

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module control_tb \
  -Mdir "$build/obj" "$build"/rtl/*.sv "$root/tests/unit/control/control_tb.sv" > "$build/build.log" 2>&1
"$build/obj/Vcontrol_tb" > "$build/run.log" 2>&1 || true
cat "$build/run.log"
grep -q '^BENCH PASS$' "$build/run.log" && ! grep -q 'FAIL' "$build/run.log"
