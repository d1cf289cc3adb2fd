#!/bin/bash
# Four-state reset run

set -e -o pipefail

out=${1:?usage: run_fourstate.sh OUT_DIR [SOURCES...]}
shift
mkdir -p "$out"

# Take the RTL of design.json unless sources are given
if [ $# -eq 0 ]; then
  set -- $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi
for file in "$@"; do
  if [ ! -r "$file" ]; then
    echo "fourstate: FAIL, cannot read $file"
    exit 1
  fi
done

# Drop the specify block of the kit's SRAM model, which Icarus cannot parse
sed '/^ *specify/,/^ *endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$out/fakeram_256x64.v"
grep -q '^module fakeram_256x64' "$out/fakeram_256x64.v"

# Add the SRAM models and the clock-gate cell, or every cell for a netlist
models="$out/fakeram_256x64.v rtl/fakeram7_128x64.v"
if [ -n "$FOURSTATE_CELLS" ]; then
  models="$models $FOURSTATE_CELLS"
else
  models="$models $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
fi

# Compile
echo "fourstate: compiling $# sources into $out/sim"
iverilog -g2012 -gsupported-assertions -o "$out/sim" -s dtf_fourstate_tb tests/fourstate/dtf_fourstate_tb.v "$@" $models 2>&1 | tee "$out/compile.log"

# Run and judge by the last line
echo "fourstate: running"
vvp -n "$out/sim" $FOURSTATE_PLUSARGS 2>&1 | tee "$out/run.log"
if [ "$(grep -E '^FOURSTATE (PASS|FAIL)' "$out/run.log" | tail -1)" != "FOURSTATE PASS" ]; then
  echo "fourstate: FAIL, see $out/run.log"
  exit 1
fi
