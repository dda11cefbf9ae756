#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Sign-off groups, flow through placement and floorplan checks
# ============================================================================

set -u
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export TMPDIR=/tmp
export NUM_CORES=8
export XDG_RUNTIME_DIR=/tmp
LOGS=build/ci
mkdir -p "$LOGS"

passed=0
failed=0
record() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1 (log: $LOGS/$1.log)"
    tail -15 "$LOGS/$1.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# A step passes on exit 0, and a sign-off run also needs a verdict that is
# neither FAIL nor ERROR
step() {
  local name=$1
  shift
  "$@" > "$LOGS/$name.log" 2>&1
  local status=$?
  if grep -qE '^SIGNOFF (FAIL|ERROR)' "$LOGS/$name.log"; then
    status=1
  fi
  return $status
}

# ============================================================================
# Top sign-off groups, beside the flow on cores of their own
# ============================================================================

# The top's bench, mutants and coverage take longest, so they start first
# and keep seven cores; the partition's follow the flow on its eight.
step signoff_top taskset -c 8-14 signoff run -j 7 signoff/frm_top.toml \
  --only lock,design,bench,mutants,coverage --out build/ci/signoff/frm_top &
top_groups=$!

# ============================================================================
# Flow and checks
# ============================================================================

FLOW="taskset -c 0-7 make --no-print-directory"

step ci_flow $FLOW ci-flow;                         record ci_flow $?
step check_floorplan $FLOW check-floorplan;         record check_floorplan $?
step test_check_floorplan $FLOW test-check-floorplan; record test_check_floorplan $?
step synth_top $FLOW synth-top;                     record synth_top $?
step xcheck scripts/xcheck.sh;                      record xcheck $?

step early_part taskset -c 0-7 signoff run -j 8 signoff/frm_part.toml \
  --early build/frm_part/dpl/frm_part.odb;          record early_part $?
step early_top taskset -c 0-7 signoff run -j 8 signoff/frm_top.toml \
  --early build/frm_top/synth/frm_top.v;            record early_top $?

# ============================================================================
# Partition sign-off groups
# ============================================================================

step signoff_part taskset -c 0-7 signoff run -j 8 signoff/frm_part.toml \
  --only lock,design,bench,mutants,coverage --out build/ci/signoff/frm_part
record signoff_part $?

wait $top_groups; record signoff_top $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
