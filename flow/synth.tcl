# Hierarchical synthesis

yosys -import
source flow/asap7.tcl
source flow/$::env(LEVEL).tcl

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# Collect the libraries
set cell_libs {}
foreach vt $synth_vts {
  lappend cell_libs {*}[platform_libs $vt $synth_corner]
}
set flop_lib [platform_seq_lib $synth_flop_vt $synth_corner]
set flop_suffix _ASAP7_75t_$synth_flop_vt
set dont_use {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $cell_libs {
  lappend liberty -liberty $lib
}
set map_liberty {}
foreach lib [platform_libs $synth_map_vt $synth_corner] {
  lappend map_liberty -liberty $lib
}

# Read cells, macros and hardened blocks as black boxes
puts "synth: reading [llength $cell_libs] cell libraries"
foreach lib $cell_libs {
  read_liberty -lib $lib
}
foreach macro $macros {
  read_liberty -lib [platform_macro_lib $macro]
}
foreach block $blocks {
  read_liberty -lib $::env(BLOCK_VIEWS)/${block}_SS.lib
}

# Read the RTL
# A block's timing view has no parameters, so the parameter it gets from its parent is let through.
puts "synth: reading $::env(RTL_FILES)"
set slang_options [list --top $design --keep-hierarchy --ignore-assertions -j $::env(THREADS)]
dict for {name value} $synth_parameters {
  lappend slang_options -G $name=$value
}
if {[llength $blocks]} {
  lappend slang_options -Wno-undefined-param-override
}
read_slang {*}$slang_options {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Map the generic logic, keeping every module
puts "synth: generic synthesis of $design"
synth -top $design -booth -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Infer clock gates from register enables
# Fold synchronous resets into data and enable first, because clockgate skips flip-flops
# with a synchronous reset, and the scan flip-flops have no reset pin anyway.
puts "synth: clock gates"
techmap -map flow/srst_fold.v
simplemap
opt_merge
opt_clean
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $synth_clock_gate_min_flops

# Name every flip-flop after its register bit
splitnets
opt_clean
yosys rename -wire t:*DFF*
opt -purge -nosdff -nodffe

# Map flip-flops
puts "synth: flip-flops from [file tail $flop_lib]"
dfflibmap -liberty $flop_lib {*}$dont_use
opt -nosdff -nodffe

# Map the logic for delay in one threshold flavour
# Given several flavours of equal area, ABC mixed them with no regard to delay, and the
# ring's worst stage came out 160 ps slower than in LVT alone. The other flavours are
# left to the resizer.
puts "synth: ABC at $synth_period_ps ps in $synth_map_vt"
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2$flop_suffix"
puts $constraints "set_load 3.898"
close $constraints
setundef -zero
abc -D $synth_period_ps -constr $build/abc.constr {*}$map_liberty {*}$dont_use
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell TIEHIx1$flop_suffix H -locell TIELOx1$flop_suffix L
insbuf -buf BUFx2$flop_suffix A Y

# Check and report
tee -o $reports/synth_check.txt check -mapped
set view_libs {}
foreach macro $macros {
  lappend view_libs -liberty [platform_macro_lib $macro]
}
foreach block $blocks {
  lappend view_libs -liberty $::env(BLOCK_VIEWS)/${block}_SS.lib
}
tee -o $reports/synth_stat.txt stat -top $design {*}$liberty {*}$view_libs
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v
puts "synth: wrote $build/1_synth.v"
