#!/bin/sh
# Engine unit simulation
#
# Builds tests/unit/engine_tb.sv with Verilator and runs it against the model
# vectors, the event streams and the pair table outputs, then runs the two
# fault cases, which must fail. VECTORS, EVENTS and PAIR_TABLE may name other
# input files.

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/engine}
vectors=${VECTORS:-$root/tests/cases/engine_vectors.txt}
events=${EVENTS:-$root/tests/cases/engine_events.txt}
pair_table=${PAIR_TABLE:-$root/tests/cases/pair_table.txt}
sources="$root/rtl/dtf_engine.v $root/rtl/dtf_seed.v $root/rtl/dtf_iter_ring.v $root/rtl/dtf_finish.v
  $root/rtl/dtf_pair_rom.v $root/rtl/dtf_recip_rom.v $root/rtl/dtf_sec_rom.v"

# Check the inputs
for file in $sources $vectors $events $pair_table; do
  if [ ! -r "$file" ]; then
    echo "run_engine: FAIL, cannot read $file"
    exit 1
  fi
done

# Build
echo "run_engine: building in $build"
mkdir -p "$build"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module engine_tb -Mdir "$build/obj" -o engine_tb \
  "$root/tests/unit/engine_tb.sv" $sources > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "run_engine: FAIL, build"
  exit 1
}

# Run and judge by the final line and the exit status
echo "run_engine: running against $vectors and $events"
status=0
"$build/obj/engine_tb" +vectors="$vectors" +events="$events" +pair_table="$pair_table" > "$build/run.log" 2>&1 || status=$?
grep -v "^engine_tb: pair table index" "$build/run.log" | tail -n 30
if [ $status -ne 0 ] || ! grep -q "^engine_tb: PASS" "$build/run.log"; then
  echo "run_engine: FAIL"
  exit 1
fi

# Fault case: one stored difference changed must show as four wrong outputs
echo "run_engine: fault case, pair table with one difference changed"
python3 "$root/tests/faults/pair_table_changed.py" --row 142 --column 0 --out "$build/pair_table_changed.txt"
status=0
"$build/obj/engine_tb" +table_only +pair_table="$build/pair_table_changed.txt" > "$build/fault_table.log" 2>&1 || status=$?
grep "^engine_tb: pair table," "$build/fault_table.log" || true
if [ $status -eq 0 ] || ! grep -q "^engine_tb: pair table, 1024 indexes .*, 4 differences" "$build/fault_table.log"; then
  echo "run_engine: FAIL, the changed pair table did not give exactly four differences, see $build/fault_table.log"
  exit 1
fi

# Fault case: a pair two phases after another must trip direction_table_single
echo "run_engine: fault case, second pair 74 cycles after the first"
status=0
"$build/obj/engine_tb" +fault=direction_table +vectors="$vectors" +events="$events" +pair_table="$pair_table" \
  > "$build/fault_direction.log" 2>&1 || status=$?
grep -m 1 "direction_table_single" "$build/fault_direction.log" || true
if [ $status -eq 0 ] || ! grep -q -E "(%Error|Assertion failed).*direction_table_single" "$build/fault_direction.log"; then
  echo "run_engine: FAIL, direction_table_single did not fire on its bad input, see $build/fault_direction.log"
  exit 1
fi
echo "run_engine: PASS"
