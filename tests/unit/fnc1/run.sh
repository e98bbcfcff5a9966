#!/bin/bash
# Code 128 FNC1 bench on the release 1.2 decoder, which must pass, and on the release 1.1 decoder
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/fnc1
out=${FNC1_UNIT_BUILD:-$root/build/eco_unit}
seed=${SEED:-1}

if [ ! -f "$root/build/eco/src/.patched" ]; then
  make -C "$root" --no-print-directory eco-src
fi

rm -rf "$out"
mkdir -p "$out"
python3 "$here/make_streams.py" --out "$out/streams" --seed "$seed"

# bench FOLDER RTL: build the bench in FOLDER on the decoder of RTL and run it, leaving the run's exit
# status in $status
bench() {
  mkdir -p "$1"
  verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module fnc1_tb -Mdir "$1/obj" -o fnc1_tb \
    "$2/bcr_pkg.sv" "$2/bcr_dec_front.sv" "$2/bcr_dec_delay.sv" "$2/bcr_dec_code128.sv" \
    "$here/fnc1_tb.sv" > "$1/build.log" 2>&1 || { tail -n 20 "$1/build.log"; exit 1; }
  status=0
  "$1/obj/fnc1_tb" +dir="$out/streams" > "$1/run.log" 2>&1 || status=$?
}

# release 1.2
echo "release 1.2 decoder"
bench "$out/release_1_2" "$root/build/eco/src/rtl"
grep '^case ' "$out/release_1_2/run.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^fnc1 bench passed' "$out/release_1_2/run.log"; then
  tail -n 5 "$out/release_1_2/run.log"
  echo "FAIL: the bench exited with $status on the release 1.2 decoder"
  exit 1
fi

# release 1.1, which must fail on every case with a GS or over 30 characters and on no other
echo "release 1.1 decoder"
bench "$out/release_1_1" "$root/rtl"
awk '/^case [a-z0-9_]* beat/ && !seen[$2]++' "$out/release_1_1/run.log"
if [ "$status" -eq 0 ] || grep -q '^fnc1 bench passed' "$out/release_1_1/run.log"; then
  echo "FAIL: the release 1.1 decoder passed"
  exit 1
fi
sed -n 's/^case \([a-z0-9_]*\) *FAILED on .*/\1/p' "$out/release_1_1/run.log" | sort > "$out/release_1_1/failed.txt"
sort "$out/streams/differ_1_1.txt" > "$out/release_1_1/expected.txt"
if ! diff "$out/release_1_1/expected.txt" "$out/release_1_1/failed.txt" > "$out/release_1_1/diff.txt"; then
  cat "$out/release_1_1/diff.txt"
  echo "FAIL: the release 1.1 decoder failed other cases than those in which release 1.1 reads otherwise"
  exit 1
fi
if grep -q '^beat ' "$out/release_1_1/run.log"; then
  grep -m 3 '^beat ' "$out/release_1_1/run.log"
  echo "FAIL: the release 1.1 decoder failed outside the cases"
  exit 1
fi
echo "release 1.1 failed as expected on: $(tr '\n' ' ' < "$out/release_1_1/failed.txt")"
echo "fnc1 unit: release 1.2 passed $(grep -c '^case .* passed on' "$out/release_1_2/run.log") cases," \
  "release 1.1 failed the $(wc -l < "$out/release_1_1/failed.txt") cases that it reads otherwise"
