source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/checks.tcl
set out $::env(OUT)
set_thread_count $::env(THREADS)

# The kit's Liberty has timing groups on output pins that OpenSTA skips.
suppress_message STA 1212

# Hardened blocks are read from their views, one Liberty file per corner.
# With several corners each is named.
proc read_corner_libs {args} {
  global vt_list blocks block_views
  if {[llength $args] > 1} { define_corners {*}$args }
  foreach corner $args {
    set option [expr {[llength $args] > 1 ? [list -corner $corner] : {}}]
    foreach lib [concat [cell_libs $corner $vt_list] [macro_libs]] {
      read_liberty {*}$option $lib
    }
    foreach block $blocks {
      read_liberty {*}$option $block_views/${block}_$corner.lib
    }
  }
}

proc read_netlist {netlist} {
  global tech_lef vt_list blocks block_views design
  read_lef $tech_lef
  foreach lef [concat [cell_lefs $vt_list] [macro_lefs]] {
    read_lef $lef
  }
  foreach block $blocks {
    read_lef $block_views/$block.lef
  }
  read_verilog $netlist
  link_design $design
}

proc set_kit_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

proc save_stage {name} {
  global out
  write_db $out/$name.odb
  utl::info FLW 3 "saved $out/$name.odb"
}
