#!/bin/sh
# Tile unit simulation
#
# Runs the keeper testbench, then tests/unit/tile_tb.sv with Verilator for
# each engine count, the fault cases at one engine, and once with Icarus as a
# four-state run. ENGINE_FILES may name other engine sources.

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/tile_unit}
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tile_files="$root/rtl/dtf_config.v $root/rtl/dtf_tile.v $root/rtl/dtf_tile_ctrl.v $root/rtl/dtf_pair_former.v
  $root/rtl/dtf_window.v $root/rtl/dtf_keeper.v $root/rtl/dtf_clock_gate.v"
engine_files=${ENGINE_FILES:-"$root/rtl/dtf_engine.v $root/rtl/dtf_seed.v $root/rtl/dtf_iter_ring.v
  $root/rtl/dtf_finish.v $root/rtl/dtf_pair_rom.v $root/rtl/dtf_recip_rom.v $root/rtl/dtf_sec_rom.v"}
engines=${ENGINES:-"1 2 3"}
seed=${SEED:-1}

for file in $cell_model $tile_files $engine_files; do
  if [ ! -f "$file" ]; then
    echo "tile_run: missing $file"
    exit 1
  fi
done

failed=0

# Keeper alone, with inserts and pops in one cycle
out=$build/keeper
mkdir -p "$out"
echo "tile_run: keeper build"
verilator --binary --timing --assert -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module tile_keeper_tb \
  -Mdir "$out/obj" -o keeper_sim "$root/tests/unit/tile_keeper_tb.sv" "$root/rtl/dtf_keeper.v" > "$out/build.log" 2>&1 \
  || { echo "tile_run: keeper build failed, see $out/build.log"; exit 1; }
"$out/obj/keeper_sim" > "$out/sim.log" 2>&1 || true
grep "^tile_keeper_tb" "$out/sim.log" | tail -n 2
if [ "$(tail -n 5 "$out/sim.log" | grep -c '^BENCH PASS')" -ne 1 ] || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$out/sim.log"; then
  echo "tile_run: keeper FAILED, see $out/sim.log"
  failed=1
else
  echo "tile_run: keeper passed"
fi

for count in $engines; do
  out=$build/e$count
  mkdir -p "$out"
  echo "tile_run: cases for N_ENGINES $count"
  python3 "$root/tests/unit/tile_cases.py" --engines "$count" --seed "$seed" --out "$out"

  echo "tile_run: Verilator build for N_ENGINES $count"
  verilator --binary --timing --assert -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module tile_tb -GN_ENGINES="$count" -Mdir "$out/obj" -o tile_sim \
    "$root/tests/unit/tile_tb.sv" $tile_files $engine_files "$cell_model" > "$out/build.log" 2>&1 \
    || { echo "tile_run: build failed, see $out/build.log"; exit 1; }

  echo "tile_run: Verilator run for N_ENGINES $count"
  "$out/obj/tile_sim" +lines="$out/tile_lines.hex" +pairs="$out/tile_pairs.hex" > "$out/sim.log" 2>&1 || true
  grep -E "^tile_tb: ([0-9]+ cycles|[0-9]+ reads|full load|negatives 6|engine [0-9], shared|ERROR)" "$out/sim.log" | head -n 40
  if [ "$(tail -n 5 "$out/sim.log" | grep -c '^BENCH PASS')" -ne 1 ] || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$out/sim.log"; then
    echo "tile_run: N_ENGINES $count FAILED, see $out/sim.log"
    failed=1
  else
    echo "tile_run: N_ENGINES $count passed"
  fi
done

# Fault cases at N_ENGINES 1, each of which must trip its own check
if [ -x "$build/e1/obj/tile_sim" ]; then
  for fault in store:store_entry_match positive:positive_load_idle; do
    case_name=${fault%%:*}
    check=${fault#*:}
    out=$build/fault_$case_name
    mkdir -p "$out"
    echo "tile_run: fault case $case_name, $check must fire"
    python3 "$root/tests/unit/tile_cases.py" --engines 1 --seed "$seed" --fault "$case_name" --out "$out"
    "$build/e1/obj/tile_sim" +fault +lines="$out/tile_lines.hex" +pairs="$out/tile_pairs.hex" > "$out/sim.log" 2>&1 || true
    grep -m 1 -E "(%Error|Assertion failed).*$check" "$out/sim.log" || true
    if grep -q -E "(%Error|Assertion failed).*$check" "$out/sim.log" && ! grep -q '^BENCH PASS' "$out/sim.log"; then
      echo "tile_run: fault case $case_name failed on $check as it must"
    else
      echo "tile_run: fault case $case_name did not trip $check, see $out/sim.log"
      failed=1
    fi
  done
else
  echo "tile_run: no N_ENGINES 1 build, so the fault cases did not run"
  failed=1
fi

# Four-state run: Icarus skips the concurrent assertions, which Verilator has checked
count=2
out=$build/e$count
if [ ! -f "$out/tile_lines.hex" ]; then
  python3 "$root/tests/unit/tile_cases.py" --engines "$count" --seed "$seed" --out "$out"
fi
echo "tile_run: Icarus four-state run for N_ENGINES $count"
iverilog -g2012 -gsupported-assertions -P tile_tb.N_ENGINES=$count -s tile_tb -o "$out/tile_icarus" \
  "$root/tests/unit/tile_tb.sv" $tile_files $engine_files "$cell_model" > "$out/icarus_build.log" 2>&1 \
  || { echo "tile_run: Icarus build failed, see $out/icarus_build.log"; exit 1; }
vvp -n "$out/tile_icarus" +lines="$out/tile_lines.hex" +pairs="$out/tile_pairs.hex" > "$out/icarus.log" 2>&1 || true
grep "^tile_tb" "$out/icarus.log" | tail -n 4
if [ "$(tail -n 5 "$out/icarus.log" | grep -c '^BENCH PASS')" -ne 1 ] || grep -q 'BENCH FAIL' "$out/icarus.log"; then
  echo "tile_run: Icarus run FAILED, see $out/icarus.log"
  failed=1
else
  echo "tile_run: Icarus run passed"
fi

if [ $failed -ne 0 ]; then
  echo "tile_run: FAIL"
  exit 1
fi
echo "tile_run: PASS"
