#!/bin/sh
# Code 39 gate and lane fetch testbenches on the real RTL and on the copies with mutants 20 and 6
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/gates_fetch
out=${GATES_FETCH_BUILD:-$root/build/gates_fetch}
seed=${SEED:-1}
rm -rf "$out"
mkdir -p "$out"

python3 "$here/make_vectors.py" "$out/vectors"

# copy of rtl/ and the mutant blocks with patch $1 applied, in $out/mutant_$1
mutant() {
  copy=$out/mutant_$1
  mkdir -p "$copy/tests/mutants"
  cp -r "$root/rtl" "$copy/rtl"
  cp -r "$root/tests/mutants/blocks" "$copy/tests/mutants/blocks"
  patch --quiet -p1 -d "$copy" < "$root/tests/mutants/$1.patch"
}

# build and run bench $2 in folder $1 on sources $4..., with defines $3, leaving the exit status in $status
bench() {
  folder=$1
  top=$2
  defines=$3
  shift 3
  mkdir -p "$folder"
  verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style $defines \
    --top-module "$top" -Mdir "$folder/obj" -o "$top" "$@" > "$folder/build.log" 2>&1 \
    || { tail -n 20 "$folder/build.log"; exit 1; }
  status=0
  "$folder/obj/$top" +vectors="$out/vectors" +verilator+seed+$seed > "$folder/run.log" 2>&1 || status=$?
}

code39() {
  bench "$1" code39_gate_tb "" "$2/bcr_pkg.sv" "$2/bcr_clock_gate.sv" "$2/bcr_dec_front.sv" \
    "$2/bcr_dec_delay.sv" "$2/bcr_dec_code39.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" \
    "$3/bcr_code39_slot.sv" "$here/code39_gate_tb.sv"
  grep '^code39 gate' "$1/run.log" || true
}

fetch() {
  bench "$1" lane_fetch_tb "$3" "$2/bcr_pkg.sv" "$2/bcr_line_stepper.sv" "$2/bcr_word_cache.sv" \
    "$2/bcr_resampler.sv" "$2/bcr_lane_fetch.sv" "$here/lane_fetch_tb.sv"
  grep '^lane fetch' "$1/run.log" || true
}

passed() {
  [ "$status" -eq 0 ] && grep -q "^$2 bench passed" "$1/run.log"
}

# real RTL
code39 "$out/real/code39" "$root/rtl" "$root/tests/mutants/blocks"
passed "$out/real/code39" "code39 gate" || { echo "FAIL: the Code 39 gate bench failed on the real RTL"; exit 1; }
fetch "$out/real/fetch" "$root/rtl" ""
passed "$out/real/fetch" "lane fetch" || { echo "FAIL: the lane fetch bench failed on the real RTL"; exit 1; }

# Mutant 20 opens the gate in function mode, so pulses must reach the idle decoder.
echo "mutant 20: test_enable of the Code 39 gate inverted"
mutant 20
code39 "$out/mutant_20/code39" "$out/mutant_20/rtl" "$out/mutant_20/tests/mutants/blocks"
if passed "$out/mutant_20/code39" "code39 gate"; then
  echo "FAIL: mutant 20 passed the Code 39 gate bench"
  exit 1
fi
if ! grep -q '^code39 gate: idle clock pulses with scan_en 0 differ' "$out/mutant_20/code39/run.log"; then
  echo "FAIL: mutant 20 failed, but not on the idle clock pulses"
  exit 1
fi
echo "mutant 20 caught: idle clock pulses with scan_en 0 differ"

# Mutant 6 drops the last grant stage of port 0 from fetch_busy. The sample that needs that word waits
# in the sample queue until the fill, and queue_valid[0] keeps fetch_busy at 1, so no port shows the
# mutant. The bench must still pass on it, with every word in flight covered.
echo "mutant 6: delay_valid bit 6 left out of fetch_busy"
mutant 6
fetch "$out/mutant_6/fetch" "$out/mutant_6/rtl" "+define+FETCH_MUTANT"
if ! passed "$out/mutant_6/fetch" "lane fetch"; then
  echo "FAIL: mutant 6 failed the lane fetch bench, so it is not equivalent at the ports as taken here"
  exit 1
fi
echo "mutant 6 passed as expected: equivalent at the ports of bcr_lane_fetch"
echo "gates fetch: the real RTL passed, mutant 20 was caught and mutant 6 is equivalent"
