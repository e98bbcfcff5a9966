#!/bin/sh
# Resampler and I2of5 testbenches on the real RTL (must pass) and on mutants 16 and 103 (README.rst)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/lane_checks
out=${LANE_CHECKS_BUILD:-$root/build/lane_checks}
seed=${SEED:-1}
rm -rf "$out"
mkdir -p "$out"

python3 "$here/make_lines.py" --out "$out/lines" --seed 1 > "$out/lines.log" 2>&1 \
  || { cat "$out/lines.log"; exit 1; }

# build top $2 into folder $1 from the RTL in folder $3, with MUTANT set on the unit when $4 is 1
build() {
  mkdir -p "$1"
  case $2 in
    resampler_tb) files="$3/bcr_resampler.sv" ;;
    i2of5_tb) files="$3/bcr_dec_front.sv $3/bcr_dec_delay.sv $3/bcr_dec_i2of5.sv" ;;
  esac
  switch=
  if [ "$4" = 1 ]; then
    switch=-DMUTANT
  fi
  # shellcheck disable=SC2086
  verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-INITIALDLY $switch --top-module "$2" -Mdir "$1/obj" -o "$2" $files "$here/$2.sv" \
    > "$1/build.log" 2>&1 || { tail -n 20 "$1/build.log"; exit 1; }
}

# run the resampler bench in folder $1, leaving its exit status in $status
resampler() {
  status=0
  "$1/obj/resampler_tb" +verilator+seed+$seed > "$1/run.log" 2>&1 || status=$?
  grep '^resampler' "$1/run.log" | head -n 4 || true
}

# run the I2of5 bench in folder $1 at two pacings, leaving a failing exit status in $status
i2of5() {
  status=0
  for pacing in "0 40" "30 200"; do
    gap=${pacing% *}
    hold=${pacing#* }
    log=$1/run_gap$gap.log
    "$1/obj/i2of5_tb" +lines="$out/lines" +gap=$gap +hold=$hold +verilator+seed+$seed > "$log" 2>&1 \
      || status=$?
    grep -q '^i2of5 bench passed' "$log" || [ "$status" -ne 0 ] || status=1
    echo "gap $gap%, hold $hold: $(grep '^i2of5' "$log" | head -n 1)"
  done
}

# mutated copy of rtl/ from tests/mutants/$1.patch in folder $2
mutant() {
  (cd "$root" && scripts/mutant_rtl.sh "$1" "$2") > "$2.log" 2>&1 || { cat "$2.log"; exit 1; }
}

# real RTL
echo "real RTL"
build "$out/real/resampler" resampler_tb "$root/rtl" 0
resampler "$out/real/resampler"
if [ "$status" -ne 0 ] || ! grep -q '^resampler bench passed' "$out/real/resampler/run.log"; then
  echo "FAIL: the resampler bench exited with $status on the real RTL"
  exit 1
fi
build "$out/real/i2of5" i2of5_tb "$root/rtl" 0
i2of5 "$out/real/i2of5"
if [ "$status" -ne 0 ]; then
  echo "FAIL: the I2of5 bench exited with $status on the real RTL"
  exit 1
fi

# Mutant 16 loses the reset of sample_valid
echo "mutant 16: reset of the resampler's sample_valid lost"
mutant 16 "$out/m16"
build "$out/m16/resampler" resampler_tb "$out/m16/rtl" 1
resampler "$out/m16/resampler"
if [ "$status" -eq 0 ] || grep -q '^resampler bench passed' "$out/m16/resampler/run.log"; then
  echo "FAIL: mutant 16 passed"
  exit 1
fi
if ! grep -q '^resampler FAIL .* sample_valid with no pixel in flight, 1 cycle(s) after a reset' \
    "$out/m16/resampler/run.log"; then
  echo "FAIL: mutant 16 failed, but not on the sample after a reset"
  exit 1
fi
echo "mutant 16 caught: sample_valid with no pixel in flight after a reset"

# Mutant 103 lets active follow the frozen step while the beat waits. It is not expected to fail.
echo "mutant 103: I2of5 active updated without advance"
mutant 103 "$out/m103"
build "$out/m103/i2of5" i2of5_tb "$out/m103/rtl" 1
i2of5 "$out/m103/i2of5"
if [ "$status" -eq 0 ]; then
  echo "mutant 103 not caught: no difference at the decoder's ports on well-formed lines"
else
  echo "mutant 103 caught by the I2of5 bench (exit $status)"
fi
echo "lane checks: the real RTL passed and mutant 16 failed"
