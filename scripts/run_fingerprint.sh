#!/bin/sh
# Host and database fingerprint of a build
#
# Usage: scripts/run_fingerprint.sh THREADS BUILD_DIR...
# Prints the machine, the tools and the SHA-256 of every stage's output under each build
# folder, so that two builds compare line by line. A missing stage output is an error.
set -e
threads=$1
shift
[ -n "$threads" ] && [ $# -gt 0 ] || { echo "fingerprint: usage: $0 THREADS BUILD_DIR..." >&2; exit 2; }

# Describe the machine and the tools
cpu=$(sed -n 's/^model name[[:space:]]*: //p' /proc/cpuinfo | head -1)
family=$(sed -n 's/^cpu family[[:space:]]*: //p' /proc/cpuinfo | head -1)
model=$(sed -n 's/^model[[:space:]]*: //p' /proc/cpuinfo | head -1)
flags=$(sed -n 's/^flags[[:space:]]*: //p' /proc/cpuinfo | head -1)
features=""
for feature in avx2 fma avx512f; do
  case " $flags " in *" $feature "*) features="$features $feature" ;; esac
done
openroad_bin=$(sed -n 's/.*exec \([^ ]*openroad[^ ]*\) .*/\1/p' "$(command -v openroad)" 2>/dev/null || true)
[ -n "$openroad_bin" ] || openroad_bin=$(command -v openroad)
echo "host: processor $cpu, family $family, model $model, features${features}, $(nproc) cores"
echo "host: $(uname -sr), $(ldd --version | head -1)"
echo "tools: openroad $(openroad -version 2>/dev/null | head -1) ($(sha256sum < "$openroad_bin" | cut -c1-16)), $(yosys -V | head -1)"
echo "settings: THREADS=$threads GLIBC_TUNABLES=${GLIBC_TUNABLES:-unset}"

# Hash every stage's output
# SPEF and GDS are left out, because both carry the date they were written, and both are
# derived from the final database.
for build in "$@"; do
  for file in 1_synth.v 2_floorplan.odb 2_pdn.odb 3_3_detail.odb 3_place.odb 4_cts.odb \
      5_1_grt.odb 5_route.odb 5_eco.odb 6_final.odb 6_final.v; do
    [ -f "$build/$file" ] || { echo "fingerprint: missing $build/$file" >&2; exit 1; }
    echo "$(sha256sum < "$build/$file" | cut -c1-16) $(basename "$build")/$file"
  done
  for view in "$build"/*.lib "$build"/*.lef; do
    if [ -f "$view" ]; then
      echo "$(sha256sum < "$view" | cut -c1-16) $(basename "$build")/$(basename "$view")"
    fi
  done
done
