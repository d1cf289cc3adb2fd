# ASAP7 platform files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_lib_dir $platform_dir/lib/NLDM
set platform_tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# Return the five cell libraries of one threshold flavour (L, R or SL) at one corner (SS, TT, FF)
proc platform_libs {vt corner} {
  set dir $::platform_lib_dir
  set name [dict get {L LVT R RVT SL SLVT} $vt]
  return [list \
    $dir/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib]
}

proc platform_seq_lib {vt corner} {
  set name [dict get {L LVT R RVT SL SLVT} $vt]
  return $::platform_lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
}

proc platform_cell_lef {vt} {
  return $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc platform_macro_lef {name} {
  return $::platform_dir/lef/$name.lef
}

proc platform_macro_lib {name} {
  return $::platform_lib_dir/$name.lib
}
