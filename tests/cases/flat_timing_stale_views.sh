#!/bin/sh
# ============================================================================
# flat_timing_stale_views.sh
# Partition views of another run, without the fast Liberty
# ============================================================================

# Run as: tests/cases/flat_timing_stale_views.sh FROM_FOLDER TO_FOLDER
#
# The netlist gains a line, so it differs from the final folder's, and the
# fast view is left out, so flat timing of the top must fail on both.
set -e
FROM=$1
TO=$2
rm -rf "$TO"
mkdir -p "$TO"

FROM=$(cd "$FROM" && pwd)
ln -s "$FROM/frm_part.lef" "$TO/frm_part.lef"
ln -s "$FROM/frm_part_slow.lib" "$TO/frm_part_slow.lib"
{
  echo "// frm_part of another run"
  cat "$FROM/frm_part.v"
} > "$TO/frm_part.v"
