# BOUNDARY CONSTRAINTS
# The models are characterised, and the hand-off test compares them with the flat block, under
# these constraints alone: every port at 0 against its own clock, the mode's case analysis and
# hold exceptions, and no derate, uncertainty or driving cell. The crossings between the clocks
# are cut, since they are no boundary paths. The resets are timed as clocked inputs, because
# the model's recovery arcs already hold the clock's insertion.
proc mode_periods {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set periods {}
  foreach {match name period} [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+) } $text] {
    dict set periods $name $period
  }
  if {[lsort [dict keys $periods]] ne {apb_clk clk}} {
    error "$sdc gives no periods for clk and apb_clk"
  }
  return $periods
}

proc port_clock {name} {
  if {[regexp {^(apb_|scan_(in|out)\[1[45]\])} $name]} {
    return apb_clk
  }
  return clk
}

proc held_pins {mode} {
  return [dict get {func {scan_en 0 test_mode 0} shift {scan_en 1 test_mode 1}} $mode]
}

# Data ports of the boundary, with the clock and the case-held pins left out.
proc boundary_ports {mode direction} {
  set ports {}
  set direction_ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
  foreach port $direction_ports {
    set name [get_full_name $port]
    if {$name ni {clk apb_clk} && ![dict exists [held_pins $mode] $name]} {
      lappend ports $name
    }
  }
  return [lsort -dictionary $ports]
}

proc boundary_constraints {mode periods} {
  dict for {name period} $periods {
    create_clock -name $name -period $period [get_ports $name]
  }
  set_propagated_clock [all_clocks]
  dict for {name value} [held_pins $mode] {
    set_case_analysis $value [get_ports $name]
  }
  foreach name [boundary_ports $mode input] {
    set_input_delay 0 -clock [port_clock $name] [get_ports $name]
  }
  foreach name [boundary_ports $mode output] {
    set_output_delay 0 -clock [port_clock $name] [get_ports $name]
  }
  set_false_path -hold -from [get_ports rst_n]
  set_false_path -hold -from [get_ports apb_rst_n]
  set_false_path -from [get_clocks clk] -to [get_clocks apb_clk]
  set_false_path -from [get_clocks apb_clk] -to [get_clocks clk]
  sta::set_recovery_removal_checks_enabled 1
}

# PASSES
# A port that reaches registers of both clocks is timed against each in a pass of its own, since
# the cut crossings hide the second. In shift mode scan_en is released from its case analysis
# for its own passes, so that its setup and hold at every scan flop and clock gate are seen.
# An input that reaches an output without a register gets a pass for that pair, timed against
# the output's clock, with the hold exception of a reset lifted so that its earliest delay is
# seen too.
proc through_pairs {mode} {
  set pairs {}
  foreach name [boundary_ports $mode input] {
    foreach pin [get_fanout -from [get_ports $name] -endpoints_only -flat] {
      set output [get_full_name $pin]
      if {[llength [get_ports -quiet $output]] && [sta::port_direction [get_ports $output]] eq "output"} {
        lappend pairs [list $name $output]
      }
    }
  }
  return [lsort -unique $pairs]
}

proc mode_passes {mode pairs} {
  set passes {{main}}
  lappend passes {relation apb_rst_n clk}
  if {$mode eq "shift"} {
    lappend passes {relation scan_en clk} {relation scan_en apb_clk}
  }
  foreach pair $pairs {
    lappend passes [list pair {*}$pair]
  }
  return $passes
}

proc move_input {name from to} {
  unset_input_delay -clock $from [get_ports $name]
  set_input_delay 0 -clock $to [get_ports $name]
}

proc apply_pass {mode pass} {
  lassign $pass kind name target
  if {$kind eq "relation"} {
    if {[dict exists [held_pins $mode] $name]} {
      unset_case_analysis [get_ports $name]
      set_input_delay 0 -clock $target [get_ports $name]
    } else {
      move_input $name [port_clock $name] $target
    }
  } elseif {$kind eq "pair"} {
    move_input $name [port_clock $name] [port_clock $target]
    if {$name in {rst_n apb_rst_n}} {
      unset_path_exceptions -hold -from [get_ports $name]
    }
  }
}

proc restore_pass {mode pass} {
  lassign $pass kind name target
  if {$kind eq "relation"} {
    if {[dict exists [held_pins $mode] $name]} {
      unset_input_delay -clock $target [get_ports $name]
      set_case_analysis [dict get [held_pins $mode] $name] [get_ports $name]
    } else {
      move_input $name $target [port_clock $name]
    }
  } elseif {$kind eq "pair"} {
    move_input $name [port_clock $target] [port_clock $name]
    if {$name in {rst_n apb_rst_n}} {
      set_false_path -hold -from [get_ports $name]
    }
  }
}

# MEASUREMENT
proc set_point {mode clock_slew data_slew load} {
  set_input_transition $clock_slew [get_ports {clk apb_clk}]
  set data {}
  foreach name [concat [boundary_ports $mode input] [dict keys [held_pins $mode]]] {
    lappend data [get_ports $name]
  }
  set_input_transition $data_slew $data
  set_load $load [all_outputs]
}

proc slack_value {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return $value
}

# Slacks of one pass at the point set last, keyed {PASS PORT CHECK EDGE}, where a pair's port is
# its output. A slack is none where no path is timed.
proc pass_slacks {mode pass} {
  with_output_to_variable discard { report_worst_slack -max }
  set slacks {}
  lassign $pass kind name target
  if {$kind eq "pair"} {
    foreach {check delay} {setup max hold min} {
      foreach from {rise fall} {
        foreach to {rise fall} {
          set paths [find_timing_paths -${from}_from [get_ports $name] -${to}_to [get_ports $target] \
            -path_delay $delay -group_path_count 1]
          set slack [expr {[llength $paths] ? [slack_value [get_property [lindex $paths 0] slack]] : "none"}]
          dict set slacks [list $pass $target $check ${from}_$to] $slack
        }
      }
    }
    return $slacks
  }
  set names [expr {$kind eq "main" ? [concat [boundary_ports $mode input] [boundary_ports $mode output]] : [list $name]}]
  foreach port_name $names {
    set port [get_ports $port_name]
    # An input that reaches no register can read 0 rather than no slack.
    if {![info exists ::timed_port($port_name)]} {
      set ::timed_port($port_name) [expr {[sta::port_direction $port] eq "output"
        || [llength [get_fanout -from $port -endpoints_only -flat]] > 0}]
    }
    foreach {check property} {setup slack_max hold slack_min} {
      foreach edge {rise fall} {
        set slack [expr {$::timed_port($port_name) ? [slack_value [get_property $port ${property}_$edge]] : "none"}]
        dict set slacks [list $pass $port_name $check $edge] $slack
      }
    }
  }
  return $slacks
}
