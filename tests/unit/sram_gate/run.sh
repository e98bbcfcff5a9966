#!/bin/sh
# Gated SRAM wrapper testbench: the real wrappers must pass, and copies with the gate enable or ce_in
# tied to 1 must fail on the count that shows it.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${SRAM_GATE_BUILD:-$root/build/sram_gate}
seed=${SEED:-1}
wide=$root/rtl/bcr_sram_256x64.sv
narrow=$root/rtl/bcr_sram_256x32.sv
rm -rf "$out"

# build and run the bench in folder $1 on wrapper files $2 and $3, leaving the run's exit status in $status
bench() {
  mkdir -p "$1"
  verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module sram_gate_tb -Mdir "$1/obj" -o sram_gate_tb \
    "$2" "$3" \
    "$root/tb/models/fakeram_256x64.sv" \
    "$root/tb/models/fakeram7_256x32.sv" \
    "$root/tests/models/ICGx4_ASAP7_75t_L.sv" \
    "$root/tests/unit/sram_gate/sram_gate_tb.sv" > "$1/build.log" 2>&1 || { tail -n 20 "$1/build.log"; exit 1; }
  status=0
  "$1/obj/sram_gate_tb" +verilator+seed+$seed > "$1/run.log" 2>&1 || status=$?
  grep 'sram gate' "$1/run.log" || true
}

# real wrappers
bench "$out/real" "$wide" "$narrow"
if [ "$status" -ne 0 ] || ! grep -q '^sram gate bench passed' "$out/real/run.log"; then
  echo "FAIL: the bench exited with $status on the real wrappers"
  exit 1
fi

# fault NAME FILE PORT COUNT: a copy of wrapper FILE with PORT tied to 1 must fail on COUNT
fault() {
  folder=$out/$1
  size=$(basename "$2" .sv)
  size=${size#bcr_sram_}
  mkdir -p "$folder"
  copy=$folder/$(basename "$2")
  sed "s/^\( *\.$3 *\)(enable)/\1(1'b1)/" "$2" > "$copy"
  if [ "$(diff "$2" "$copy" | grep -c '^[<>]')" -ne 2 ] || ! diff "$2" "$copy" | grep -q "^> *\.$3 *(1'b1),$"; then
    echo "FAIL: fault $1 did not change exactly the $3 line of $2"
    exit 1
  fi

  echo "fault $1: $3 of $size tied to 1"
  if [ "$2" = "$wide" ]; then
    bench "$folder" "$copy" "$narrow"
  else
    bench "$folder" "$wide" "$copy"
  fi
  if [ "$status" -eq 0 ] || grep -q '^sram gate bench passed' "$folder/run.log"; then
    echo "FAIL: fault $1 passed"
    exit 1
  fi
  if ! grep -q "^sram gate $size: $4 differ" "$folder/run.log"; then
    echo "FAIL: fault $1 failed, but not on $4"
    exit 1
  fi
  echo "fault $1 caught: $4 differ"
}

# faulty copies
fault wide_gate   "$wide"   ENA   "clock pulses with test_enable 0"
fault wide_ce     "$wide"   ce_in accesses
fault narrow_gate "$narrow" ENA   "clock pulses with test_enable 0"
fault narrow_ce   "$narrow" ce_in accesses
echo "sram gate: the real wrappers passed and every faulty copy failed"
