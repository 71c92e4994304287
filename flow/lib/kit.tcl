set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $::env(KIT_LIB_DIR)

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# lvt first: it gives the flops, ties and clock buffers
set vt_tags {L SL}
set vt_names {LVT SLVT}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}

proc corner_libs {corner} {
  set files {}
  foreach vt $::vt_names {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
      lappend files $::liberty_dir/asap7sc7p5t_[format $group $vt $corner].lib
    }
  }
  return $files
}

proc macro_view {macro kind} {
  switch $kind {
    lef {return $::platform/lef/$macro.lef}
    lib {return $::platform/lib/NLDM/$macro.lib}
  }
}

# every macro of the design, read as a black box at either level
set all_macros {fakeram7_64x256 fakeram7_128x64 fakeram_256x128 fakeram_256x64}

# A level's fanout bound for the slew repair (max_fanout in its setup), which the constraints
# themselves do not carry.
proc apply_max_fanout {} {
  if {[info exists ::max_fanout]} {
    set_max_fanout $::max_fanout [current_design]
  }
}
