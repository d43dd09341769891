set kit $::env(KIT)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# Reads one variable of the kit's ORFS configuration, so that both flows share the value.
proc config_value {name} {
  set file [open $::env(TISC_ROOT)/flow/$::kit/config.mk]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name = (\\S+)\\s*$" $text -> value]} {
    error "flow/$::kit/config.mk sets no $name"
  }
  return $value
}

source $::env(TISC_ROOT)/flow/$kit/settings.tcl

proc read_libraries {} {
  if {$::library_messages ne ""} {
    source $::library_messages
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# A constraint that matches nothing stops the stage, because it would leave paths untimed. A
# session reads the func SDC unless it names another one in sdc_file.
set sdc_file $::env(SDC_FUNC)

proc read_constraints {} {
  with_output_to_variable log { read_sdc $::sdc_file }
  puts $log
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $log]
  if {$unmatched > 0} {
    error "$unmatched objects of $::sdc_file match nothing"
  }
  set_dont_use $::env(DONT_USE)
  source $::layer_rc
}

proc open_database {name} {
  read_libraries
  read_db $::build/$name
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_database {name} {
  write_db $::build/$name.tmp
  file rename -force $::build/$name.tmp $::build/$name
}

proc notch_box {} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] == 0 && [$box yMin] == 0} {
      return $box
    }
  }
  error "no hard placement blockage at the die origin, so the notch is missing"
}

# Stops the stage on an unconstrained endpoint or on any line of check_setup that is not understood.
# Before stitching, scan data inputs have no net yet, and they are only counted.
proc check_endpoints {open_inputs_allowed} {
  with_output_to_variable log { check_setup -verbose -unconstrained_endpoints }
  set open 0
  set failures {}
  foreach line [split $log "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
      continue
    }
    set pin [sta::find_pin $line]
    if {$open_inputs_allowed && $pin ne "NULL"} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        incr open
        continue
      }
    }
    lappend failures $line
  }
  if {[llength $failures] > 0} {
    puts [join $failures "\n"]
    error "[llength $failures] unconstrained endpoints or lines of check_setup not understood"
  }
  puts "check_setup: no unconstrained endpoint, $open unconnected inputs left to scan stitching"
}
