#!/bin/bash
# Code 128 FNC1 bench on the tree's decoder, which must pass, and on the release 1.1 decoder, which must fail
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/fnc1
out=${FNC1_UNIT_BUILD:-$root/build/fnc1_unit}
seed=${SEED:-1}

rm -rf "$out"
mkdir -p "$out"

# Release 1.1: a copy of rtl/ and model/ with the reverse patches of the FNC1 change
copy=$out/release_1_1
mkdir -p "$copy/tests"
cp -r "$root/rtl" "$root/model" "$copy/"
cp -r "$root/tests/model" "$copy/tests/"
for change in release_1_1.patch release_1_1_model.patch; do
  if ! patch --quiet --forward --batch -p1 -d "$copy" < "$here/$change" > "$out/patch.log" 2>&1; then
    cat "$out/patch.log"
    echo "FAIL: $change does not apply to the tree"
    exit 1
  fi
done
if grep -q "^GS = " "$copy/model/decode.py" || grep -q "8'h1d" "$copy/rtl/bcr_dec_code128.sv"; then
  echo "FAIL: the release 1.1 copy still reports FNC1 as GS"
  exit 1
fi

python3 "$here/make_streams.py" --out "$out/streams" --release-1-1 "$copy" --seed "$seed"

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

# the tree
echo "tree decoder"
bench "$out/tree" "$root/rtl"
grep '^case ' "$out/tree/run.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^fnc1 bench passed' "$out/tree/run.log"; then
  tail -n 5 "$out/tree/run.log"
  echo "FAIL: the bench exited with $status on the tree's decoder"
  exit 1
fi

# release 1.1, which must fail on every case with a GS or over 30 characters and on no other
echo "release 1.1 decoder"
bench "$out/release_1_1_bench" "$copy/rtl"
log=$out/release_1_1_bench/run.log
awk '/^case [a-z0-9_]* beat/ && !seen[$2]++' "$log"
if [ "$status" -eq 0 ] || grep -q '^fnc1 bench passed' "$log"; then
  echo "FAIL: the release 1.1 decoder passed"
  exit 1
fi
sed -n 's/^case \([a-z0-9_]*\) *FAILED on .*/\1/p' "$log" | sort > "$out/release_1_1_bench/failed.txt"
sort "$out/streams/differ_1_1.txt" > "$out/release_1_1_bench/expected.txt"
if ! diff "$out/release_1_1_bench/expected.txt" "$out/release_1_1_bench/failed.txt" > "$out/release_1_1_bench/diff.txt"; then
  cat "$out/release_1_1_bench/diff.txt"
  echo "FAIL: the release 1.1 decoder failed other cases than those in which release 1.1 reads otherwise"
  exit 1
fi
if grep -q '^beat ' "$log"; then
  grep -m 3 '^beat ' "$log"
  echo "FAIL: the release 1.1 decoder failed outside the cases"
  exit 1
fi
echo "release 1.1 failed as expected on: $(tr '\n' ' ' < "$out/release_1_1_bench/failed.txt")"
echo "fnc1 unit: the tree passed $(grep -c '^case .* passed on' "$out/tree/run.log") cases," \
  "release 1.1 failed the $(wc -l < "$out/release_1_1_bench/failed.txt") cases that it reads otherwise"
