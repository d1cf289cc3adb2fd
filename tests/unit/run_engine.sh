#!/bin/sh
# Engine unit simulation
#
# Builds tests/unit/engine_tb.sv with Verilator and runs it against the model
# vectors. VECTORS may name another vector file.

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/engine}
vectors=${VECTORS:-$root/tests/cases/engine_vectors.txt}
sources="$root/rtl/dtf_engine.v $root/rtl/dtf_seed.v $root/rtl/dtf_iter_ring.v $root/rtl/dtf_finish.v
  $root/rtl/dtf_sincos_rom.v $root/rtl/dtf_recip_rom.v $root/rtl/dtf_sec_rom.v"

# Check the inputs
for file in $sources $vectors; do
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
echo "run_engine: running against $vectors"
status=0
"$build/obj/engine_tb" +vectors="$vectors" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
if [ $status -ne 0 ] || ! grep -q "^engine_tb: PASS" "$build/run.log"; then
  echo "run_engine: FAIL"
  exit 1
fi
echo "run_engine: PASS"
