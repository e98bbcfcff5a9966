#!/bin/bash
# Mutated copy of rtl/ and tests/mutants/blocks/ from tests/mutants/NAME.patch: scripts/mutant_rtl.sh NAME FOLDER
set -euo pipefail
name=$1
folder=$2
patch_file=tests/mutants/$name.patch

if [ ! -f "$patch_file" ]; then
    echo "mutant_rtl: no $patch_file" >&2
    exit 1
fi

rm -rf "$folder/rtl" "$folder/tests"
mkdir -p "$folder/tests/mutants"
cp -r rtl "$folder/rtl"
cp -r tests/mutants/blocks "$folder/tests/mutants/blocks"

# The patch must apply exactly, so that a moved line in rtl/ stops the run
patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d "$folder" < "$patch_file"

# The copy must differ from the frozen RTL
if diff -rq rtl "$folder/rtl" > /dev/null && diff -rq tests/mutants/blocks "$folder/tests/mutants/blocks" > /dev/null; then
    echo "mutant_rtl: $patch_file changes nothing" >&2
    exit 1
fi
