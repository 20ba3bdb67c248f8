source flow/lib/platform.tcl
sta::set_thread_count 2
suppress_msg 1212
set faults 0

proc give_up {text} {
  puts "ERROR $text"
  puts "UPF FAIL: the check did not run"
  exit 1
}

proc fault {text} {
  global faults
  incr faults
  if {$faults <= 40} { puts "FAIL $text" }
}

# UPF
# The UPF is evaluated in a safe interpreter in which every UPF command only
# records its options. A command that the check does not know stops it.
set upf_commands {
  upf_version create_supply_port create_supply_net connect_supply_net create_supply_set
  create_power_domain set_isolation set_level_shifter add_port_state create_pst add_pst_state
}
set records {}
proc record {command args} {
  global records
  if {[llength $args] == 0} { error "$command without arguments" }
  lappend records [list $command [lindex $args 0] [lrange $args 1 end]]
}
proc option {options name {default ""}} {
  set index [lsearch -exact $options $name]
  if {$index < 0} { return $default }
  return [lindex $options [expr {$index + 1}]]
}

set upf $::env(UPF)
if {![file exists $upf]} { give_up "no UPF $upf" }
set evaluator [interp create -safe]
foreach command $upf_commands {
  interp alias $evaluator $command {} record $command
}
set handle [open $upf]
set text [read $handle]
close $handle
if {[catch {$evaluator eval $text} message]} { give_up "$upf does not evaluate: $message" }
interp delete $evaluator

# SWITCHED DOMAINS
# A domain needs isolation when a power state turns off the power net of its
# supply set.
set supply_power {}
set domains {}
set port_states {}
set pst_supplies {}
set pst_states {}
foreach entry $records {
  lassign $entry command name options
  switch $command {
    create_supply_set {
      foreach {flag value} $options {
        if {$flag eq "-function" && [lindex $value 0] eq "power"} { dict set supply_power $name [lindex $value 1] }
      }
    }
    create_power_domain { dict set domains $name $options }
    add_port_state {
      foreach {flag value} $options {
        if {$flag eq "-state"} { dict set port_states $name [lindex $value 0] [lindex $value 1] }
      }
    }
    create_pst { set pst_supplies [option $options -supplies] }
    add_pst_state { lappend pst_states [option $options -state] }
  }
}
set off_nets {}
foreach states $pst_states {
  foreach supply $pst_supplies state $states {
    if {[dict exists $port_states $supply $state] && [dict get $port_states $supply $state] eq "off"} {
      lappend off_nets $supply
    }
  }
}
set switched {}
set switched_domains {}
dict for {domain options} $domains {
  set supply [lindex [option $options -supply] 1]
  if {![dict exists $supply_power $supply]} { give_up "domain $domain: supply set $supply has no power function" }
  if {[dict get $supply_power $supply] ni $off_nets} continue
  lappend switched_domains $domain
  lappend switched {*}[option $options -elements]
}
set expected [lsort $::env(INSTANCES)]
if {[lsort $switched] ne $expected} {
  fault "the UPF switches off [join [lsort $switched] { }], the netlist check expects $expected"
}
puts "INFO $upf: [join $switched_domains { }] can be off ([join [lsort -unique $off_nets] { }]), elements [join $switched { }]"

# ISOLATION STRATEGIES
# Each output bit of a switched instance maps to the strategies that name its
# pin, by the whole pin or by its bus.
set strategies {}
set covering {}
foreach entry $records {
  lassign $entry command name options
  if {$command ne "set_isolation"} continue
  if {[option $options -domain] ni $switched_domains} continue
  if {[option $options -applies_to] ne "outputs"} { fault "$name applies to [option $options -applies_to], not outputs" }
  if {[option $options -location] ne "parent"} { fault "$name is at [option $options -location], not in the parent" }
  set clamps {}
  foreach pair [option $options -instance] {
    lassign $pair clamp pin
    dict set clamps $pin $clamp
  }
  dict set strategies $name [dict create \
    value [option $options -clamp_value] sense [option $options -isolation_sense] \
    enable [option $options -isolation_signal] clamps $clamps]
  foreach pin [option $options -elements] {
    dict lappend covering $pin $name
  }
}
if {[dict size $strategies] == 0} { fault "no isolation strategy on [join $switched_domains { }]" }

# NETLIST
foreach name {NETLIST PORT_LIB} {
  if {![file exists $::env($name)]} { give_up "no file $::env($name)" }
}
foreach lib [concat [cell_libs slow {LVT RVT SLVT}] [macro_libs]] {
  read_liberty $lib
}
read_liberty $::env(PORT_LIB)
read_verilog $::env(NETLIST)
if {[catch {link_design rtx_cluster} message]} { give_up "rtx_cluster does not link: $message" }

proc cell_of {pin} { get_cells -of_objects $pin }
proc master_of {pin} { get_property [cell_of $pin] ref_name }
proc net_name {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  return [get_full_name $net]
}

# The driving cell pin of the net on a pin, or "" for a top port or none.
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output"} { return $other }
  }
  return ""
}

# The net that reaches an input through buffers alone.
proc enable_source {pin} {
  for {set step 0} {$step < 20} {incr step} {
    set name [net_name $pin]
    set driver [driver_of $pin]
    if {$driver eq ""} { return $name }
    if {![regexp {^(BUF|HB)} [master_of $driver]]} { return $name }
    set pin [get_pins -of_objects [cell_of $driver] -filter "direction == input"]
    if {[llength $pin] != 1} { return $name }
  }
  return $name
}

# CLAMPS
# Clamp value 0 with an active-low enable is an AND gate: the enable at 1
# passes the data and at 0 drives 0.
set checked 0
foreach instance $expected {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} { fault "$instance is not in $::env(NETLIST)"; continue }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set base [get_property $pin lib_pin_name]
    regsub {\[\d+\]$} $base {} bus
    set element $instance/$bus
    set names [expr {[dict exists $covering $element] ? [dict get $covering $element] : {}}]
    if {[dict exists $covering $instance/$base] && $base ne $bus} { lappend names {*}[dict get $covering $instance/$base] }
    if {[llength $names] == 0} { fault "$instance/$base is in no isolation strategy"; continue }
    if {[llength $names] > 1} { fault "$instance/$base is in [llength $names] strategies: $names"; continue }
    set strategy [dict get $strategies [lindex $names 0]]
    incr checked
    if {[dict get $strategy value] ne "0" || [dict get $strategy sense] ne "low"} {
      fault "[lindex $names 0]: clamp value [dict get $strategy value] with a [dict get $strategy sense] enable, the check knows AND clamps only"
      continue
    }
    set clamp_instance [expr {[dict exists $strategy clamps $element] ? [dict get $strategy clamps $element] : ""}]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { fault "$instance/$base drives no net"; continue }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength [get_ports -quiet -of_objects $net]]} { fault "$instance/$base reaches a top port unclamped" }
    if {[llength $loads] == 0} { fault "$instance/$base has no load"; continue }
    foreach load $loads {
      set gate [get_full_name [cell_of $load]]
      if {![regexp {^AND2x} [master_of $load]]} {
        fault "$instance/$base reaches $gate ([master_of $load]), not an AND clamp"
        continue
      }
      if {$clamp_instance ne "" && ![string match "$clamp_instance/*" $gate]} {
        fault "$instance/$base is clamped by $gate, outside $clamp_instance"
      }
      set others [get_pins -of_objects [cell_of $load] -filter "direction == input"]
      set enable_pin [lsearch -all -inline -not -exact [lmap other $others {get_full_name $other}] [get_full_name $load]]
      set source [enable_source [get_pins [lindex $enable_pin 0]]]
      if {$source ne [dict get $strategy enable]} {
        fault "$instance/$base clamp $gate is enabled from $source, the UPF names [dict get $strategy enable] ([lindex $names 0])"
      }
    }
  }
}

puts "FIGURE upf_isolated_outputs $checked"
if {$faults} {
  puts "UPF FAIL: [expr {$faults == 1 ? "1 fault" : "$faults faults"}] in $upf against $::env(NETLIST)"
  exit 1
}
puts "UPF PASS: $checked outputs of [join $expected { }], each in one strategy and clamped by an AND gate with its enable"
