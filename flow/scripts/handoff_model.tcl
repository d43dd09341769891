source $::env(TISC_ROOT)/flow/scripts/common.tcl
source $::env(TISC_ROOT)/flow/scripts/handoff_corners.tcl
set level tisc_$kit
set corner $::env(CORNER)

# One corner a session, because with several loaded the fast model gets the slow delays.
read_corner_libraries [list $corner]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $build/$level.v
link_design tisc

# CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc, and an output load
# that is read before the SPEF into every clock-to-output delay as well as into the table over
# the load. The model is therefore written from a copy of the hand-off SDC without either, and
# the SPEF is read after it.
set file [open $build/${level}_func.sdc]
set text [read $file]
close $file
foreach command {set_driving_cell set_load} {
  set count [regsub -all -line "^$command .*\$" $text {} text]
  if {$count != 1} {
    error "${level}_func.sdc has $count lines $command, expected 1"
  }
}
set file [open $build/${level}_model.sdc w]
puts $file $text
close $file
read_sdc $build/${level}_model.sdc

# The reference registers are the only names in the SDC that are not ports.
foreach {match pattern} [regexp -all -inline {get_pins \{([^\}]+)\}} $text] {
  if {[llength [get_pins -quiet $pattern]] != 1} {
    error "the hand-off SDC names $pattern, which is not one pin of the netlist"
  }
}

# PARASITICS
read_spef $build/${level}_$corner.spef

# Unread inputs and the tree's dummy loads drive nothing, so only a driver with loads counts.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      set net [[sta::find_pin $name] net]
    }
    if {$net ni {{} NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      puts "no parasitics: $name"
      incr missing
    }
  }
}
if {$missing > 0 || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "the SPEF leaves $missing driven nets of the netlist unannotated"
}

sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The model misses every register arc unless the timing has been updated first.
report_worst_slack -max
report_worst_slack -min

# MODEL
write_timing_model -library_name ${level}_$corner -cell_name tisc $build/${level}_$corner.lib
