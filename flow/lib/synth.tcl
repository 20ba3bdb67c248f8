yosys -import
source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(OUT)

# SOURCES
# Macro models are for simulation only.
if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
} else {
  package require json
  set handle [open $design_json]
  set description [json::json2dict [read $handle]]
  close $handle
  set rtl_files [dict get $description files]
}
set rtl_files [lsearch -all -inline -not -glob $rtl_files models/*]

# LIBRARIES
set libs [cell_libs slow $vt_list]
foreach lib [concat $libs [macro_libs]] {
  read_liberty -lib $lib
}
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# ELABORATION
set slang_args [list --top $design --ignore-assertions --keep-hierarchy]
foreach module [concat $macro_masters $blackboxes] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design
foreach module $kept_modules {
  setattr -mod -set keep_hierarchy 1 $module*
}

# GENERIC SYNTHESIS
# No adder cells and no ABC inside synth, because the slow corner's FAx1 and
# HAxp5 chains would set the clock, while gates mapped for delay below meet it.
# Registers stay out of memory read ports, or they lose their names.
synth -top $design -flatten -noabc -nordff -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# CLOCK GATES
# Registers that share an enable get an ICG. Its SE is tied low here and moved
# to test_mode after synthesis. A level with no minimum gets no gates.
if {$clock_gate_min_flops > 0} {
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
}

# REGISTER NAMES
# Each flop is named after the register bit it holds, so that equivalence
# matches registers by name.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# MAPPING
dfflibmap -liberty [lindex $libs 0] {*}$dont_use_args
opt
setundef -zero
set constraints $out/abc.constr
set first_tag $vt_tag([lindex $vt_list 0])
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$first_tag"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $clock_period -constr $constraints {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_tag H -locell TIELOx1_ASAP7_75t_$first_tag L

# REPORTS
tee -o $out/synth_check.txt check
check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$liberty_args

write_verilog -noexpr -noattr -nohex -nodec $out/synth.v

# BLACK BOX PARAMETERS
# The elaborator hands a black box the parameters of its own body, which the
# hardened block's views do not have and OpenSTA cannot read, so they go.
if {[llength $blackboxes]} {
  set handle [open $out/synth.v]
  set netlist [read $handle]
  close $handle
  foreach module $blackboxes {
    regsub -all "\\m$module #\\(\[^;\]*?\\)\\s*\\)\\s+" $netlist "$module " netlist
  }
  set handle [open $out/synth.v w]
  puts -nonewline $handle $netlist
  close $handle
}
