# ASAP7 views, read in place from the platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# CORNERS
# Sign-off corners: SS 0.63 V 100 C, FF 0.77 V 0 C, TT 0.70 V 25 C.
set corner_tag(slow) SS
set corner_tag(fast) FF
set corner_tag(typical) TT

# Threshold flavours by file tag: L for synthesis, SL added for repair.
proc kit_libs {corner flavours} {
  global lib_dir corner_tag
  set tag $corner_tag($corner)
  set files {}
  foreach flavour $flavours {
    set vt ${flavour}VT
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

proc kit_seq_lib {corner flavour} {
  global lib_dir corner_tag
  return $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_$corner_tag($corner)_nldm_220123.lib
}

# MEMORIES
# The fakeram views are typical only, so every corner reads the same file.
proc kit_macro_lef {name} {
  return $::platform_dir/lef/$name.lef
}
proc kit_macro_lib {name} {
  return $::lib_dir/$name.lib
}

# DONT USE
# Flops without a scan twin stay out of the netlist (DFFHQx4, DFFLQx4, the
# asynchronous DFFASRHQN). The fractional drives and SDF/ICG follow the platform.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQx4* DFFASRHQN*
}

# Scan twins of the mapped flops, same drive
set scan_twin {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
  DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
  DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}
