#!/bin/sh
# Proofs that mutants 98 and 103 leave their unit's ports unchanged, with the controls that must fail
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
out=$root/build/formal
rm -rf "$out"
mkdir -p "$out"

# mutated copies, the module renamed so that it can sit beside the real one
for draw in 98 103; do
  (cd "$root" && scripts/mutant_rtl.sh "$draw" "$out/mutant_$draw") > "$out/mutant_$draw.log" 2>&1 \
    || { cat "$out/mutant_$draw.log"; exit 1; }
done
sed 's/^module bcr_dec_code128 /module bcr_dec_code128_mutant /' "$out/mutant_98/rtl/bcr_dec_code128.sv" \
  > "$out/mutant_98/bcr_dec_code128_mutant.sv"
sed 's/^module bcr_dec_i2of5 #(/module bcr_dec_i2of5_mutant #(/' "$out/mutant_103/rtl/bcr_dec_i2of5.sv" \
  > "$out/mutant_103/bcr_dec_i2of5_mutant.sv"
grep -q '^module bcr_dec_code128_mutant ' "$out/mutant_98/bcr_dec_code128_mutant.sv" \
  || { echo "FAIL: no module in bcr_dec_code128_mutant"; exit 1; }
grep -q '^module bcr_dec_i2of5_mutant ' "$out/mutant_103/bcr_dec_i2of5_mutant.sv" \
  || { echo "FAIL: no module in bcr_dec_i2of5_mutant"; exit 1; }

# run task $2 of $1.sby, which must end in $3 (PASS for a proof, FAIL with a trace for a control)
failures=0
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
  seconds=$(( $(date +%s) - start ))
  if [ "$result" = "$3" ]; then
    echo "ok    $1 $2: $result as required ($seconds s)"
  else
    echo "BAD   $1 $2: $result, $3 required ($seconds s), see $out/$1_$2.log"
    failures=$((failures + 1))
  fi
}

check code128 invariant PASS
check code128 weak FAIL
check code128 miter PASS
check i2of5 miter PASS
check i2of5 free_first FAIL

if [ "$failures" -ne 0 ]; then
  echo "formal: $failures result(s) not as required"
  exit 1
fi
echo "formal: every proof passed and every control failed"
