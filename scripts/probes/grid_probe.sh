#!/bin/sh
# Stand-alone grid probe (a design experiment, not a sign-off check)
#
# Usage: scripts/probes/grid_probe.sh WIDTH PITCH WORK
# Builds the top's supply grid with M6 and M7 straps of WIDTH at PITCH (um) on a 30 um
# die, streams it with the platform's layer map and runs the platform's rule deck on it.
# Prints the count of each rule's errors. Three errors at the origin (V2.M3.AUX.2,
# V4.M5.AUX.2) and two V5.M6.AUX.2 there come from the via masters, which the stream
# holds as cells of their own, and appear with every grid.
# Runs r17 and r18: 0.608 um at 2.7 um gave V5.M6.AUX.2 18 and V6.M7.AUX.2 49;
# 0.288 um at 2.7 or 1.35 um gave only the five at the origin.
set -e
width=$1 pitch=$2 work=$3
: "${width:?}" "${pitch:?}" "${work:?}" "${FLOW_HOME:?}"
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work"
printf 'module probe(input a, output y);\n  INVx1_ASAP7_75t_R u0(.A(a), .Y(y));\nendmodule\n' > "$work/probe.v"
PROBE_V=$work/probe.v WIDTH=$width PITCH=$pitch OUT_DEF=$work/probe.def \
  openroad -no_init -no_splash -exit "$here/grid_probe.tcl" > "$work/openroad.log" 2>&1
${PYTHON_EXE:-python3} - "$work" <<'PY'
import os, sys
import klayout.db as db
import klayout.rdb as rdb
work = sys.argv[1]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in
    ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef")]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(os.path.join(work, "probe.def"), options)
layout.write(os.path.join(work, "probe.gds"))
PY
klayout -b -r "$FLOW_HOME/platforms/asap7/drc/asap7.lydrc" -rd in_gds="$work/probe.gds" \
  -rd report_file="$work/probe.lyrdb" > "$work/drc.log" 2>&1
${PYTHON_EXE:-python3} - "$work/probe.lyrdb" <<'PY'
import sys
import klayout.rdb as rdb
report = rdb.ReportDatabase("")
report.load(sys.argv[1])
counts = {}
for item in report.each_item():
    name = report.category_by_id(item.category_id()).name()
    counts[name] = counts.get(name, 0) + 1
for name in sorted(counts):
    print(f"grid_probe: {name} {counts[name]}")
print(f"grid_probe: {sum(counts.values())} errors")
PY
