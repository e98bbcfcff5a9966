#!/bin/sh
# Proofs that surviving mutants leave their unit's ports unchanged, with the controls that must fail
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
out=$root/build/formal
rm -rf "$out"
mkdir -p "$out"

# mutated copies, the module renamed so that it can sit beside the real one
for draw in 98 103 6 90; do
  (cd "$root" && scripts/mutant_rtl.sh "$draw" "$out/mutant_$draw") > "$out/mutant_$draw.log" 2>&1 \
    || { cat "$out/mutant_$draw.log"; exit 1; }
done
sed 's/^module bcr_dec_code128 /module bcr_dec_code128_mutant /' "$out/mutant_98/rtl/bcr_dec_code128.sv" \
  > "$out/mutant_98/bcr_dec_code128_mutant.sv"
sed 's/^module bcr_dec_i2of5 #(/module bcr_dec_i2of5_mutant #(/' "$out/mutant_103/rtl/bcr_dec_i2of5.sv" \
  > "$out/mutant_103/bcr_dec_i2of5_mutant.sv"
sed 's/^module bcr_lane_fetch$/module bcr_lane_fetch_mutant/' "$out/mutant_6/rtl/bcr_lane_fetch.sv" \
  > "$out/mutant_6/bcr_lane_fetch_mutant.sv"
sed 's/^module bcr_dec_code39 #(/module bcr_dec_code39_mutant #(/' "$out/mutant_90/rtl/bcr_dec_code39.sv" \
  > "$out/mutant_90/bcr_dec_code39_mutant.sv"
for file in mutant_98/bcr_dec_code128_mutant mutant_103/bcr_dec_i2of5_mutant mutant_6/bcr_lane_fetch_mutant \
            mutant_90/bcr_dec_code39_mutant; do
  grep -q "^module ${file#*/}\b" "$out/$file.sv" || { echo "FAIL: no module in ${file#*/}"; exit 1; }
done

# Run task $2 of $1.sby, which must end in $3: PASS for a proof or a cover, FAIL with a trace for a
# control. A control that names assertion $4 must fail there. Each result line also goes to the list.
results=$out/results.txt
: > "$results"
check() {
  start=$(date +%s)
  code=0
  (cd "$here" && sby -f --prefix "$out/$1" "$1.sby" "$2") > "$out/$1_$2.log" 2>&1 || code=$?
  case $code in
    0) result=PASS ;;
    2) result=FAIL ;;
    4) result=UNKNOWN ;;
    8) result=TIMEOUT ;;
    *) result="ERROR ($code)" ;;
  esac
  if [ "$result" = FAIL ] && [ -n "${4:-}" ] && ! grep -q "failed assertion [A-Za-z0-9_]*\.$4 " "$out/$1_$2.log"; then
    result="FAIL elsewhere than $4"
  fi
  seconds=$(( $(date +%s) - start ))
  if [ "$result" = "$3" ]; then
    line="ok    $1 $2: $result as required ($seconds s)"
  else
    line="BAD   $1 $2: $result, $3 required ($seconds s), see $out/$1_$2.log"
  fi
  echo "$line" >> "$results"
  echo "$line"
}

# The fetch path proof takes the longest, so it runs beside the others.
check fetch miter PASS > "$out/fetch_miter.line" &
fetch_proof=$!

check code128 invariant PASS
check code128 weak FAIL
check code128 miter PASS
check i2of5 miter PASS
check i2of5 free_first FAIL
check fetch fill PASS
check fetch free_grant FAIL busy_port
# Mutant 90 is proved only with a tile gap that the specification does not give; held is the
# difference on a stream without it.
check code39 gap PASS
check code39 gap_held PASS
check code39 every_cycle FAIL tile_port
check code39 held FAIL tile_port

wait "$fetch_proof" || true
cat "$out/fetch_miter.line"
if [ "$(grep -c . "$results")" -ne 12 ]; then
  echo "formal: $(grep -c . "$results") of 12 results were written"
  exit 1
fi
failures=$(grep -c '^BAD' "$results" || true)
if [ "$failures" -ne 0 ]; then
  echo "formal: $failures result(s) not as required"
  exit 1
fi
echo "formal: every proof passed and every control failed"
