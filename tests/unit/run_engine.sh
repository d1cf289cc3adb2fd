#!/bin/sh
# Engine unit simulation
#
# Builds tests/unit/engine_tb.sv with Verilator and runs it against the model
# vectors, the event streams and the pair table outputs, then runs the fault
# cases, which must fail. VECTORS, EVENTS and PAIR_TABLE may name other input
# files.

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

# Run the bench on a patched copy of the engine's RTL
# Patches are applied without fuzz so that a hunk never lands on other logic. A
# patch that does not apply or a copy that does not build fails the script, as
# a check that stays silent does.
rtl_fault() {
  name=$1
  check=$2
  message=$3
  copy="$build/fault_$name"
  echo "run_engine: fault case, tests/faults/$name.patch on a copy of the RTL, $check must fire"

  # Copy and patch
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  copy_sources=""
  for file in $sources; do
    cp "$file" "$copy/rtl/"
    copy_sources="$copy_sources $copy/rtl/$(basename "$file")"
  done
  if ! patch -d "$copy" -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch \
      < "$root/tests/faults/$name.patch" > "$copy/patch.log" 2>&1; then
    cat "$copy/patch.log"
    echo "run_engine: FAIL, tests/faults/$name.patch does not apply to the RTL"
    exit 1
  fi
  cat "$copy/patch.log"

  # Build against the copy
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module engine_tb -Mdir "$copy/obj" -o engine_tb \
    "$root/tests/unit/engine_tb.sv" $copy_sources > "$copy/build.log" 2>&1 || {
    tail -20 "$copy/build.log"
    echo "run_engine: FAIL, build of the copy patched with tests/faults/$name.patch"
    exit 1
  }

  # Run until the check stops the bench
  status=0
  "$copy/obj/engine_tb" +vectors="$vectors" +events="$events" +pair_table="$pair_table" \
    > "$copy/run.log" 2>&1 || status=$?
  grep -m 1 "Assertion failed" "$copy/run.log" || true
  if [ $status -eq 0 ] || ! grep -q -E "Assertion failed in [^ ]*\.$check:$message" "$copy/run.log"; then
    echo "run_engine: FAIL, $check did not fire on tests/faults/$name.patch, see $copy/run.log"
    exit 1
  fi
}

rtl_fault ring_curvature_every_cycle turn_hold ""
rtl_fault finish_track_b_offset_5 direction_table_single " two requests met at the shared pair table"
echo "run_engine: PASS"
