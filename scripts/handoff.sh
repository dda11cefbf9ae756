#!/usr/bin/env bash
# ============================================================================
# handoff.sh
# Hand-off folder of both levels from their final runs
# ============================================================================

set -eu
cd "$(dirname "$0")/.."

OUT=${HANDOFF_OUT:-build/handoff}
PART_FINAL=${HANDOFF_PART_FINAL:-build/frm_part/final}
PART_VIEWS=${HANDOFF_PART_VIEWS:-build/frm_part/views}
TOP_FINAL=${HANDOFF_TOP_FINAL:-build/frm_top/final}
TOP_VIEWS=${HANDOFF_TOP_VIEWS:-build/frm_top/views}
ROAD="openroad -exit -no_init -no_splash -threads 1"

MODES="func mbist shift"
CORNERS="slow typ fast"

fail() {
  echo "HANDOFF FAIL: $*"
  exit 1
}

final_of() {
  case $1 in
    frm_part) echo "$PART_FINAL" ;;
    frm_top)  echo "$TOP_FINAL" ;;
  esac
}

views_of() {
  case $1 in
    frm_part) echo "$PART_VIEWS" ;;
    frm_top)  echo "$TOP_VIEWS" ;;
  esac
}

# ============================================================================
# Inputs
# ============================================================================

inputs="$PART_FINAL/frm_part.odb $PART_FINAL/frm_part.v $PART_FINAL/spare_cells.txt
        $PART_VIEWS/frm_part.gds $PART_VIEWS/frm_part.lef $PART_VIEWS/frm_part.v
        $TOP_FINAL/frm_top.odb $TOP_FINAL/frm_top.v $TOP_FINAL/spare_cells.txt
        $TOP_FINAL/frm_top_filled.gds $TOP_VIEWS/frm_top.lef
        constraints/frm_part.sdc constraints/frm_top.sdc"
for corner in $CORNERS; do
  inputs="$inputs $PART_VIEWS/frm_part_$corner.lib $TOP_VIEWS/frm_top_$corner.lib"
  for mode in $MODES; do
    inputs="$inputs $PART_FINAL/frm_part_${mode}_$corner.spef $TOP_FINAL/frm_top_${mode}_$corner.spef"
  done
done

missing=0
for file in $inputs; do
  if [ ! -s "$file" ]; then
    echo "HANDOFF FAIL: missing $file"
    missing=$((missing + 1))
  fi
done
[ $missing -eq 0 ] || fail "$missing input files missing"

# The partition's views are copied from its final folder, so a views folder
# from another run (PART_VIEWS pinned to a frozen copy) shows here.
cmp -s "$PART_VIEWS/frm_part.v" "$PART_FINAL/frm_part.v" \
  || fail "$PART_VIEWS and $PART_FINAL hold different frm_part netlists"

# One SPEF a corner serves every mode only while the modes' extractions
# differ in their date line alone
for level in frm_part frm_top; do
  final=$(final_of $level)
  for corner in $CORNERS; do
    for mode in mbist shift; do
      cmp -s <(sed '/^\*DATE/d' "$final/${level}_func_$corner.spef") \
             <(sed '/^\*DATE/d' "$final/${level}_${mode}_$corner.spef") \
        || fail "${level}_${mode}_$corner.spef differs from ${level}_func_$corner.spef"
    done
  done
done

rm -rf "$OUT"
mkdir -p "$OUT"
listing=""

# $1 name in the folder, $2 description
note() {
  listing="$listing$(printf '%-28s %s' "$1" "$2")"$'\n'
}

# $1 source, $2 name in the folder, $3 description
put() {
  cp "$1" "$OUT/$2"
  note "$2" "$3"
}

# ============================================================================
# Layout and abstracts
# ============================================================================

put "$TOP_FINAL/frm_top_filled.gds" frm_top_filled.gds \
  "frm_top GDS, merged with its cells, macros and four frm_part instances, and filled"
put "$PART_VIEWS/frm_part.gds" frm_part.gds \
  "frm_part GDS, as merged into frm_top_filled.gds"
put "$TOP_VIEWS/frm_top.lef" frm_top.lef "frm_top abstract LEF"
put "$PART_VIEWS/frm_part.lef" frm_part.lef "frm_part abstract LEF"

# ============================================================================
# Netlists
# ============================================================================

for level in frm_part frm_top; do
  final=$(final_of $level)
  put "$final/$level.v" $level.v "$level final netlist, scan-stitched, every instance with fill, decap, antenna diodes and spares"
  HANDOFF_DATABASE=$final/$level.odb HANDOFF_NETLIST=$OUT/${level}_no_physical.v \
    $ROAD flow/scripts/handoff_netlist.tcl > "$OUT/${level}_no_physical.log" 2>&1 \
    || { tail -5 "$OUT/${level}_no_physical.log"; fail "no netlist of $level without physical cells"; }
  [ -s "$OUT/${level}_no_physical.v" ] || fail "no netlist of $level without physical cells"
  left_out=$(sed -n 's/^Left out: *[0-9]* //p' "$OUT/${level}_no_physical.log" | sort | tr '\n' ' ')
  note ${level}_no_physical.v "$level final netlist, scan-stitched, without ${left_out% }"
  rm "$OUT/${level}_no_physical.log"
done

# ============================================================================
# Timing views
# ============================================================================

for level in frm_part frm_top; do
  final=$(final_of $level)
  views=$(views_of $level)
  for corner in $CORNERS; do
    put "$views/${level}_$corner.lib" ${level}_$corner.lib "$level Liberty at $corner, from the final layout"
  done
  for corner in $CORNERS; do
    scale=$(sed -n 's/^\*C_UNIT \([0-9.]*\) PF.*/\1/p' "$final/${level}_func_$corner.spef" | head -1)
    put "$final/${level}_func_$corner.spef" ${level}_$corner.spef \
      "$level parasitics at $corner for every mode, capacitance scaled by $scale"
  done

  # The mode is fixed ahead of the file that the flow and sign-off read, and
  # the clocks are propagated, since the layout holds its built tree.
  for mode in $MODES; do
    {
      echo "# $level.sdc in mode $mode on the final layout"
      echo "set ::env(SIGNOFF_MODE) $mode"
      echo "set ::clock_tree_built 1"
      echo
      cat constraints/$level.sdc
    } > "$OUT/${level}_$mode.sdc"
    note ${level}_$mode.sdc "$level constraints in mode $mode"
  done
done

# ============================================================================
# Spare cells
# ============================================================================

HANDOFF_DATABASE=$TOP_FINAL/frm_top.odb HANDOFF_TOP_SPARES=$TOP_FINAL/spare_cells.txt \
  HANDOFF_BLOCK=frm_part HANDOFF_BLOCK_SPARES=$PART_FINAL/spare_cells.txt \
  HANDOFF_SPARE_MAP=$OUT/frm_top_spare_cells.txt \
  $ROAD flow/scripts/handoff_spares.tcl > "$OUT/spares.log" 2>&1 \
  || { tail -5 "$OUT/spares.log"; fail "no spare-cell map"; }
placements=$(sed -n 's/^Instance /  /p' "$OUT/spares.log")
spare_count=$(grep '^Spare map:' "$OUT/spares.log" | sed 's/^Spare map: //')
rm "$OUT/spares.log"
note frm_top_spare_cells.txt "spare cells of both levels in frm_top coordinates"

# ============================================================================
# README
# ============================================================================

commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
  commit="$commit with local changes"
fi

cat > "$OUT/README.txt" <<EOF
Dapaong-FRM hand-off: frm_top with four instances of frm_part

Assembled by make handoff in a checkout at commit $commit on
$(date -u '+%Y-%m-%d %H:%M UTC'). The SDC files are written from that checkout's
constraints, and every other file from the results in $PART_FINAL,
$PART_VIEWS, $TOP_FINAL and $TOP_VIEWS.

Files

$listing
Partition instances in frm_top (orientation and origin)

$placements

Notes

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast
(1.32 V, -40 C, with the SRAMs' view at -55 C).

The netlists without physical cells serve simulation and equivalence.
Timing with SPEF reads the full netlists, because the SPEF names the
antenna diodes' pins. A whole-chip session reads frm_top_CORNER.spef and
frm_part_CORNER.spef once for each instance, with -path u_partN.

Each SPEF is the nominal extraction of the final layout, taken in the func
session, with every capacitance scaled for its corner through C_UNIT. The
mbist and shift extractions are identical to it but for their date line.

Each Liberty view was written in a session of its own corner, with the
func constraints and without outside drivers.

Each SDC is the level's constraints file with its mode and a built clock
tree set at the top. It sources /opt/signoff/sdc.tcl for at_mean_arrival,
which the reading session must provide, and it must be read after the
netlist and SPEF, since port delays count from the registers' mean clock
arrival in that session.

The spare-cell map holds $spare_count.
Columns: group (INSTANCE/GROUP for a partition's groups), instance
(hierarchical for a partition's cells), cell, lower-left corner of the
cell's box in frm_top (um), orientation in frm_top, and every input as
pin=net. Every input net but CLK comes from a tie cell of the group.
EOF

ls -l "$OUT"
