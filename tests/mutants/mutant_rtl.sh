#!/bin/bash
# Usage: mutant_rtl.sh NUMBER FOLDER -- writes FOLDER/rtl, the RTL with mutant NUMBER applied
set -euo pipefail

number=$1
folder=$2
patch_file=$(dirname "$0")/$number.patch

test -f "$patch_file" || { echo "mutant_rtl: no patch $patch_file" >&2; exit 1; }
rm -rf "$folder/rtl"
mkdir -p "$folder"
cp -r rtl "$folder/rtl"
patch --quiet --forward --no-backup-if-mismatch -p1 -d "$folder" < "$patch_file"

# the copy must differ from the frozen RTL
! diff -rq rtl "$folder/rtl" > /dev/null
