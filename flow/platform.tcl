# ASAP7 platform files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Use LVT first because the first flavour gives the flops, ties and clock buffers
set vt_flavours {L R SL}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# List the Liberty files of one corner (SS, TT or FF), for every flavour or for those given
proc cell_libs {corner {flavours {}}} {
  global lib_dir vt_flavours
  if {$flavours eq {}} {
    set flavours $vt_flavours
  }
  set libs {}
  foreach flavour $flavours {
    set vt ${flavour}VT
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Keep the platform's own exclusions, and DFFHQx4 too because it has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
set scan_cell SDFHx1_ASAP7_75t_L
set site asap7sc7p5t
