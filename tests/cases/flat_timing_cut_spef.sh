#!/bin/sh
# ============================================================================
# flat_timing_cut_spef.sh
# Partition views with a short SPEF and none for shift
# ============================================================================

# Run as: tests/cases/flat_timing_cut_spef.sh FROM_FOLDER TO_FOLDER
#
# The func and mbist SPEFs lose the parasitics of their first 50 nets, and
# the shift SPEF is left out, so flat timing must fail on both.
set -e
FROM=$1
TO=$2
rm -rf "$TO"
mkdir -p "$TO"

ln -s "$(cd "$FROM" && pwd)/frm_part.v" "$TO/frm_part.v"
for MODE in func mbist; do
  awk '/^\*D_NET/ { net++ } net >= 1 && net <= 50 { next } { print }' \
    "$FROM/frm_part_$MODE.spef" > "$TO/frm_part_$MODE.spef"
done
