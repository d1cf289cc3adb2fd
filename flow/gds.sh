#!/bin/sh
# GDS stream-out

set -e
: "${LEVEL:?}" "${BUILD:?}"
ODB=${ODB:-$BUILD/6_final.odb}
GDS_OUT=${GDS_OUT:-$BUILD/6_final.gds}
GDS_WORK=${GDS_WORK:-$BUILD/gds}
OPENROAD=${OPENROAD:-openroad}
PYTHON_EXE=${PYTHON_EXE:-python3}
flow=$(dirname "$0")
mkdir -p "$GDS_WORK"
export LEVEL ODB GDS_WORK

# Take each hardened block's GDS from its build, next to its abstract
if [ -n "$BLOCK_VIEWS" ] && [ -z "$BLOCK_GDS" ]; then
  BLOCK_GDS=$BLOCK_VIEWS/6_final.gds
fi

# Write the DEF and the database's figures
start=$(date +%s)
$OPENROAD -no_init -no_splash -exit "$flow/gds_def.tcl"
echo "gds: DEF took $(( $(date +%s) - start )) s"

# Merge the layouts, then read the stream back and check it
start=$(date +%s)
$PYTHON_EXE "$flow/gds_merge.py" \
  --figures "$GDS_WORK/$LEVEL.figures" \
  --def "$GDS_WORK/$LEVEL.def" \
  --out "$GDS_OUT" \
  --work "$GDS_WORK" \
  --block-views "$BLOCK_VIEWS" \
  --block-gds $BLOCK_GDS
echo "gds: merge and check took $(( $(date +%s) - start )) s"
