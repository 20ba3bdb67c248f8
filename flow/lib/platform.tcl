# ASAP7 KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
# The slew limit of the kit's Liberty (default_max_transition), in ps
set max_slew_ps 320.0

array set vt_tag {LVT L RVT R SLVT SL}
array set corner_process {slow SS typical TT fast FF}

proc cell_lefs {vt_list} {
  global platform_dir vt_tag
  set lefs {}
  foreach vt $vt_list {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_$vt_tag($vt)_1x_220121a.lef
  }
  return $lefs
}

proc macro_lefs {} {
  global platform_dir macro_masters
  set lefs {}
  foreach master $macro_masters {
    lappend lefs $platform_dir/lef/$master.lef
  }
  return $lefs
}

# Liberty of every Vt at one corner, the first Vt's sequential library first
proc cell_libs {corner vt_list} {
  global platform_dir corner_process
  set process $corner_process($corner)
  set libs {}
  foreach vt $vt_list {
    set dir $platform_dir/lib/NLDM
    lappend libs $dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    lappend libs $dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend libs $dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
  }
  return $libs
}

# The fakeram macros have one typical view, read at every corner.
proc macro_libs {} {
  global platform_dir macro_masters
  set libs {}
  foreach master $macro_masters {
    lappend libs $platform_dir/lib/NLDM/$master.lib
  }
  return $libs
}

# CELL USE
# DFFHQx4 has no scan twin, and the scan flops and clock gates are placed by
# the flow's own steps, never by mapping or repair.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
