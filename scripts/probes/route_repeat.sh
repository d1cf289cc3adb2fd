#!/bin/sh
# Detailed-route repeat probe (a flow experiment, not a sign-off check)
#
# Usage: scripts/probes/route_repeat.sh LEVEL GRT_ODB THREADS WORK [VAR=VALUE ...]
# Runs the flow's detailed-route stage (flow/route.tcl) of LEVEL on a copy of a global-route
# database GRT_ODB with THREADS threads in the scratch folder WORK, with any further
# VAR=VALUE settings in its environment (GLIBC_TUNABLES, say). Prints the processor model,
# the violations of each router iteration, the final wire length and the SHA-256 of the
# routed database, so that two runs compare by one line.
set -e
level=$1 grt=$2 threads=$3 work=$4
: "${level:?}" "${grt:?}" "${threads:?}" "${work:?}"
shift 4
here=$(cd "$(dirname "$0")/../.." && pwd)
case $level in
  dtf_tile) sdc=constraints/dtf_tile_flow.sdc ;;
  dtf_top)  sdc=constraints/dtf_top_flow.sdc ;;
  *) echo "route_repeat: unknown level $level" >&2; exit 2 ;;
esac
mkdir -p "$work/logs" "$work/reports"
cp "$grt" "$work/5_1_grt.odb"
cd "$here"
env LEVEL=$level BUILD="$work" THREADS=$threads SDC=$sdc "$@" \
  openroad -no_init -no_splash -threads "$threads" -exit flow/route.tcl > "$work/logs/5_route.log" 2>&1
cpu=$(sed -n 's/^model name[[:space:]]*: //p' /proc/cpuinfo | head -1)
iters=$(sed -n 's/.*DRT-0199\]   Number of violations = \([0-9]*\)\./\1/p' "$work/logs/5_route.log" | tr '\n' ' ')
wire=$(sed -n 's/^Total wire length = \([0-9]*\) um\./\1/p' "$work/logs/5_route.log" | tail -1)
hash=$(sha256sum "$work/5_route.odb" | cut -c1-16)
[ -n "$iters" ] && [ -n "$wire" ] || { echo "route_repeat: no router figures in $work/logs/5_route.log" >&2; exit 1; }
echo "route_repeat: $level threads=$threads env='$*' cpu='$cpu' violations: $iters wire $wire um odb $hash"
