#!/bin/sh
# Code 39 and Code 128 decoder checks: the real decoders must pass, the copy with draw 90 must fail on
# the tile tag, the copy with draw 98 must pass, because that mutant is equivalent at the ports, and a copy
# that keeps the GS1-128 mark over a start must fail on the mark.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/decode_checks
out=${DECODE_CHECKS_BUILD:-$root/build/decode_checks}
seed=${SEED:-1}
rm -rf "$out"
mkdir -p "$out"

python3 "$here/make_streams.py" --out "$out/streams" --seed "$seed"

# bench FOLDER RTL [OPTION]: build the bench in FOLDER on the decoders of RTL and run it, leaving the
# run's exit status in $status
bench() {
  mkdir -p "$1"
  verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module decode_checks_tb -Mdir "$1/obj" -o decode_checks_tb $3 \
    "$2/bcr_pkg.sv" "$2/bcr_dec_front.sv" "$2/bcr_dec_delay.sv" \
    "$2/bcr_dec_code39.sv" "$2/bcr_dec_code128.sv" \
    "$here/decode_checks_tb.sv" > "$1/build.log" 2>&1 || { tail -n 20 "$1/build.log"; exit 1; }
  status=0
  "$1/obj/decode_checks_tb" +dir="$out/streams" > "$1/run.log" 2>&1 || status=$?
  grep '^decode checks' "$1/run.log" || true
}

# mutant NUMBER: a copy of rtl/ with tests/mutants/NUMBER.patch applied, in $out/mutant_NUMBER/rtl
mutant() {
  folder=$out/mutant_$1
  mkdir -p "$folder"
  cp -r "$root/rtl" "$folder/rtl"
  patch --quiet -p1 -d "$folder" < "$root/tests/mutants/$1.patch"
}

# real decoders
echo "real decoders"
bench "$out/real" "$root/rtl"
if [ "$status" -ne 0 ] || ! grep -q '^decode checks passed' "$out/real/run.log"; then
  echo "FAIL: the bench exited with $status on the real decoders"
  exit 1
fi

# draw 90, Code 39 tile tag, set on the instance as the engine does for direction 1
echo "mutant 90: Code 39 cand_tile loaded outside the line-end step"
mutant 90
bench "$out/mutant_90" "$out/mutant_90/rtl" +define+CODE39_MUTANT
if [ "$status" -eq 0 ] || grep -q '^decode checks passed' "$out/mutant_90/run.log"; then
  echo "FAIL: mutant 90 passed"
  exit 1
fi
if ! grep -q '^code39 beat [0-9]* (tile [0-9a-f]* line [0-9]*): tile tag ' "$out/mutant_90/run.log"; then
  echo "FAIL: mutant 90 failed, but not on a tile tag"
  exit 1
fi
grep -m 3 '^code39 beat' "$out/mutant_90/run.log"
echo "mutant 90 caught: $(grep -c '^code39 beat [0-9]* (tile [0-9a-f]* line [0-9]*): tile tag ' "$out/mutant_90/run.log") beats with a wrong tile tag"

# draw 98, Code 128 have_last in the stop check. A start clears have_last and length together, and
# length only grows once have_last is 1, so the length test already implies have_last. A failure here
# means that argument no longer holds and the mutant needs a test of its own.
echo "mutant 98: Code 128 have_last stuck at 1 in the stop check"
mutant 98
bench "$out/mutant_98" "$out/mutant_98/rtl"
if [ "$status" -ne 0 ] || ! grep -q '^decode checks passed' "$out/mutant_98/run.log"; then
  echo "FAIL: mutant 98 differs from the real decoder, so it is not equivalent at the ports"
  exit 1
fi
echo "mutant 98 passed, as expected of a mutant that is equivalent at the ports"

# The same copy without the length test must accept the symbols that carry no data character, which
# shows that the bench reaches the stop check on them.
echo "control: mutant 98 without the length test in the stop check"
folder=$out/mutant_98_length
mkdir -p "$folder/rtl"
cp "$out/mutant_98/rtl/"*.sv "$folder/rtl/"
sed "s/^\( *if (1'b1 & (check == last_value) & \)(length != 5'd0)/\1(1'b1)/" \
  "$out/mutant_98/rtl/bcr_dec_code128.sv" > "$folder/rtl/bcr_dec_code128.sv"
if [ "$(diff "$out/mutant_98/rtl/bcr_dec_code128.sv" "$folder/rtl/bcr_dec_code128.sv" | grep -c '^[<>]')" -ne 2 ]; then
  echo "FAIL: the control did not change exactly the stop check of the Code 128 copy"
  exit 1
fi
bench "$folder" "$folder/rtl"
if [ "$status" -eq 0 ] || ! grep -q '^code128 beat [0-9]* (tile [0-9a-f]* line [0-9]*): candidate 1, model 0, length 0 ' "$folder/run.log"; then
  echo "FAIL: the control did not fail on an accepted symbol without data"
  exit 1
fi
grep -m 3 '^code128 beat' "$folder/run.log"
echo "control caught: $(grep -c '^code128 beat [0-9]* (tile [0-9a-f]* line [0-9]*): candidate 1, model 0, length 0 ' "$folder/run.log") symbols without data accepted"

# A copy whose start does not clear the GS1-128 mark must fail on the mark, which shows that the stream
# has an unmarked symbol after a marked one, on the same line or the next.
echo "control: Code 128 mark not cleared at a start"
folder=$out/mark_kept
mkdir -p "$folder/rtl"
cp "$root/rtl/"*.sv "$folder/rtl/"
sed "s/^\( *\)gs1_next = 1'b0;$/\1gs1_next = gs1;/" "$root/rtl/bcr_dec_code128.sv" > "$folder/rtl/bcr_dec_code128.sv"
if [ "$(diff "$root/rtl/bcr_dec_code128.sv" "$folder/rtl/bcr_dec_code128.sv" | grep -c '^[<>]')" -ne 2 ]; then
  echo "FAIL: the control did not change exactly the start of the Code 128 copy"
  exit 1
fi
bench "$folder" "$folder/rtl"
if [ "$status" -eq 0 ] || ! grep -q '^code128 beat [0-9]* (tile [0-9a-f]* line [0-9]*): GS1-128 mark 1, model 0' "$folder/run.log"; then
  echo "FAIL: the control did not fail on a mark kept from an earlier symbol"
  exit 1
fi
grep -m 3 '^code128 beat' "$folder/run.log"
echo "control caught: $(grep -c '^code128 beat [0-9]* (tile [0-9a-f]* line [0-9]*): GS1-128 mark 1, model 0' "$folder/run.log") beats with a kept mark"

echo "decode checks: the real decoders passed, mutant 90 failed on the tile tag, mutant 98 passed, and both controls failed"
