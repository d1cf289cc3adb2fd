#!/usr/bin/env bash
# Drain latency against an early coll_done

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=$(mkdir -p "${1:-$root/build/check_drain}" && cd "${1:-$root/build/check_drain}" && pwd)
threads=${THREADS:-3}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cd "$root"

fail() {
  echo "check_drain_mutant: FAIL, $1"
  exit 1
}

# Take the RTL and bench files from the tile's design file
files=$(python3 -c 'import json; d = json.load(open("designs/dtf_tile.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
bench_top=$(python3 -c 'import json; print(json.load(open("designs/dtf_tile.json"))["bench"]["top"])')
period_ns=$(python3 -c 'import json; print(json.load(open("designs/dtf_tile.json"))["clocks"][0]["period_ns"])')
for file in $files tests/cases/bench_drain_stim.hex tests/cases/bench_drain_expect.hex; do
  [ -f "$file" ] || fail "cannot read $file"
done

# Correct the kit's SRAM model, which ORs each write into the old word
cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
memory=$flow_home/platforms/asap7/verilog/fakeram_256x64.v
[ -f "$cells" ] || fail "cannot read $cells"
[ -f "$memory" ] || fail "cannot read $memory"
written='mem[addr_in] <= (wd_in) | (mem[addr_in]);'
[ "$(grep -cF "$written" "$memory")" -eq 1 ] || fail "the write statement of $memory is not the expected one"
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$memory" > "$out/fakeram_256x64.v"

# Make the mutant copy of the tile control without the window's valid in tile_idle
mkdir -p "$out/mutant"
sed 's/^\(  assign tile_idle = .*\) && !window_valid;$/\1;/' rtl/dtf_tile_ctrl.v > "$out/mutant/dtf_tile_ctrl.v"
[ "$(diff rtl/dtf_tile_ctrl.v "$out/mutant/dtf_tile_ctrl.v" | grep -c '^[<>]')" -eq 2 ] || fail "the mutant copy does not differ in exactly one line"
grep -q '^  assign tile_idle = !pair_active && engines_idle;$' "$out/mutant/dtf_tile_ctrl.v" || fail "tile_idle of the mutant copy is not the expected one"
echo "check_drain_mutant: mutant copy in $out/mutant, tile_idle without !window_valid"

# Build the bench on the RTL and on the mutant copy, as the sign-off bench does
build() {
  local name=$1
  shift
  echo "check_drain_mutant: building the bench on $name"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-initial unique --x-assign unique -j "$threads" --top-module "$bench_top" \
    --Mdir "$out/$name/obj" -o bench "$@" -y rtl -v "$out/fakeram_256x64.v" -v "$cells" \
    > "$out/$name/build.log" 2>&1 || fail "the bench on $name does not build, see $out/$name/build.log"
}
mkdir -p "$out/rtl"
build rtl $files
build mutant $(echo "$files" | sed "s#rtl/dtf_tile_ctrl.v#$out/mutant/dtf_tile_ctrl.v#")

# Run the drain case on both
run() {
  local name=$1
  local log=$out/$name/drain.log
  echo "check_drain_mutant: running test=drain on $name"
  "$out/$name/obj/bench" +verilator+seed+1 +test=drain +period_ns="$period_ns" > "$log" 2>&1 || true
  grep -E '^drain latency|BENCH' "$log" | sed "s/^/  $name: /"
}
run rtl
run mutant

# Pass only when the RTL passes and the mutant fails on the latency
rtl_log=$out/rtl/drain.log
mutant_log=$out/mutant/drain.log
if [ "$(grep -v '^- ' "$rtl_log" | grep -v '^$' | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$rtl_log"; then
  fail "test=drain does not pass on the RTL, see $rtl_log"
fi
grep -q 'BENCH FAIL.*drain latency' "$mutant_log" || fail "test=drain does not fail on the drain latency with the mutant, see $mutant_log"
echo "check_drain_mutant: PASS, test=drain passes on the RTL and fails on the drain latency with the mutant"
