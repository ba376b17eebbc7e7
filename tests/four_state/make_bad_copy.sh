#!/bin/sh
# ============================================================================
# make_bad_copy.sh : design copy with a reset removed
# ============================================================================

# Usage: tests/four_state/make_bad_copy.sh OUTPUT_FOLDER (from the project root)
set -eu

output=$1
patch_file=tests/cases/four_state_no_reset.patch

rm -rf "$output"
mkdir -p "$output"
cp -r rtl "$output/rtl"
patch --quiet --forward --batch -p1 -d "$output" < "$patch_file"
