source $::env(TISC_ROOT)/flow/scripts/common.tcl
source $::env(TISC_ROOT)/flow/scripts/handoff_corners.tcl
source $::env(TISC_ROOT)/flow/scripts/handoff_boundary.tcl
set level tisc_$kit
set corner $::env(CORNER)
set mode $::env(MODE)
set model ${level}_${corner}_$mode
set periods [mode_periods $build/${level}_$mode.sdc]

# TABLE RANGES
# Coarse points are the tables' own. Each range is also measured halfway between them, and the
# guard band of every table comes from those midpoints.
set clock_slews $::env(MODEL_CLOCK_SLEWS)
set data_slews $::env(MODEL_DATA_SLEWS)
set loads $::env(MODEL_LOADS)
lassign $::env(MODEL_TYPICAL) typical_clock typical_data typical_load
set slew_limit $::env(MODEL_SLEW_LIMIT)
set resolution $::env(MODEL_RESOLUTION)

proc refine {points} {
  set refined [list [lindex $points 0]]
  foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
    lappend refined [expr {($low + $high) / 2.0}] $high
  }
  return $refined
}
set fine_clock [refine $clock_slews]
set fine_data [refine $data_slews]
set fine_loads [refine $loads]

# One corner a session, because with several loaded the fast model gets the slow delays.
read_corner_libraries [list $corner]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $build/$level.v
link_design tisc
boundary_constraints $mode $periods
set_point $mode $typical_clock $typical_data $typical_load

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

# CHECK KINDS
set recovery {}
foreach name {rst_n apb_rst_n} {
  if {[llength [get_ports -quiet $name]]} {
    with_output_to_variable text { report_checks -from [get_ports $name] -path_delay max -format full }
    dict set recovery $name [regexp {library recovery time} $text]
  }
}

# MEASUREMENT
# Each pass is measured over the whole grid before the next, so that only slews change between
# updates. Register arcs take the clock's slew and the data slew, paired with the load for the
# outputs. Port-to-port pairs take the data slew and the load at the typical clock slew.
set pairs [through_pairs $mode]
puts "port-to-port pairs: $pairs"
set start [clock seconds]
foreach pass [mode_passes $mode $pairs] {
  apply_pass $mode $pass
  if {[lindex $pass 0] eq "pair"} {
    set rows $fine_data
    set columns $fine_loads
  } else {
    set rows $fine_clock
    set columns $fine_data
  }
  for {set row 0} {$row < [llength $rows]} {incr row} {
    for {set column 0} {$column < [llength $columns]} {incr column} {
      if {[lindex $pass 0] eq "pair"} {
        set_point $mode $typical_clock [lindex $rows $row] [lindex $columns $column]
      } else {
        set_point $mode [lindex $rows $row] [lindex $columns $column] [lindex $fine_loads $column]
      }
      dict for {key slack} [pass_slacks $mode $pass] {
        set measured([list {*}$key $row $column]) $slack
      }
      if {[lindex $pass 0] ne "relation"} {
        set outputs [expr {[lindex $pass 0] eq "pair" ? [list [lindex $pass 2]] : [boundary_ports $mode output]}]
        foreach name $outputs {
          foreach delay {max min} {
            foreach edge {rise fall} {
              set measured([list $pass $name slew_$delay $edge $row $column]) \
                [get_property [get_ports $name] slew_${delay}_$edge]
            }
          }
        }
      }
    }
  }
  restore_pass $mode $pass
  puts "pass $pass measured, [expr {[clock seconds] - $start}] s"
}

# BASE MODEL
# write_timing_model gives the library header, the pins with their capacitance and the clock
# insertion delays at the typical clock edge. Every data arc is replaced below.
# It runs after the measurement, because it leaves the session's loads and delays changed.
set_point $mode $typical_clock $typical_data $typical_load
with_output_to_variable discard { report_worst_slack -max }
write_timing_model -library_name $model -cell_name tisc $build/${model}_base.lib

# TABLES
# A table holds the coarse points moved by its guard band: the largest amount by which bilinear
# interpolation between them falls on the optimistic side of a midpoint, plus the resolution of
# the slack arithmetic. Its pessimism at a midpoint is then at most the guard band plus the
# largest amount by which interpolation falls on the pessimistic side. Direction is +1 where a
# larger value is pessimistic and -1 where a smaller one is.
set largest_bound 0.0
set largest_guard 0.0
set largest_slew_guard 0.0
set bound_lines {}

proc interpolated {values row column} {
  set low_row [expr {$row / 2}]
  set low_column [expr {$column / 2}]
  set high_row [expr {($row + 1) / 2}]
  set high_column [expr {($column + 1) / 2}]
  set sum 0.0
  foreach r [list $low_row $high_row] {
    foreach c [list $low_column $high_column] {
      set sum [expr {$sum + [lindex $values $r $c]}]
    }
  }
  return [expr {$sum / 4.0}]
}

# Returns the coarse rows of one table, or none where no point has a path. A measured figure
# becomes the table's value as offset + scale * figure.
proc make_table {prefix rows columns conversion direction label} {
  global measured resolution largest_bound largest_guard largest_slew_guard bound_lines
  set fine {}
  set found 0
  set absent 0
  for {set row 0} {$row < $rows} {incr row} {
    set line {}
    for {set column 0} {$column < $columns} {incr column} {
      set figure $measured([list {*}$prefix $row $column])
      if {$figure eq "none"} {
        incr absent
        lappend line none
      } else {
        incr found
        lappend line [expr {[lindex $conversion 0] + [lindex $conversion 1] * $figure}]
      }
    }
    lappend fine $line
  }
  if {$found == 0} {
    return none
  }
  if {$absent > 0} {
    error "$label: $absent of [expr {$rows * $columns}] points have no path"
  }
  set coarse {}
  for {set row 0} {$row < $rows} {incr row 2} {
    set line {}
    for {set column 0} {$column < $columns} {incr column 2} {
      lappend line [lindex $fine $row $column]
    }
    lappend coarse $line
  }
  set optimistic 0.0
  set pessimistic 0.0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set error [expr {$direction * ([lindex $fine $row $column] - [interpolated $coarse $row $column])}]
      set optimistic [expr {max($optimistic, $error)}]
      set pessimistic [expr {max($pessimistic, -$error)}]
    }
  }
  set guard [expr {$optimistic + $resolution}]
  set bound [expr {$guard + $pessimistic}]
  if {[string match *_transition $label]} {
    set largest_slew_guard [expr {max($largest_slew_guard, $guard)}]
  } else {
    set largest_bound [expr {max($largest_bound, $bound)}]
    set largest_guard [expr {max($largest_guard, $guard)}]
  }
  lappend bound_lines [format "%s guard %.5f bound %.5f" $label $guard $bound]
  return [lmap line $coarse {
    lmap value $line {
      set moved [expr {$value + $direction * $guard}]
      expr {$direction > 0 ? ceil($moved * 1e5) / 1e5 : floor($moved * 1e5) / 1e5}
    }
  }]
}

proc table_text {kind template rows indent} {
  set lines [lmap line $rows {
    format "\"%s\"" [join [lmap value $line {format %.5f $value}] ", "]
  }]
  return "$indent$kind\($template\) {\n$indent  values([join $lines ", \\\n$indent    "]);\n$indent}\n"
}

set clock_rows [llength $fine_clock]
set data_columns [llength $fine_data]
set load_columns [llength $fine_loads]
set arcs {}
set output_limits {}

foreach pass [mode_passes $mode $pairs] {
  lassign $pass kind name target
  if {$kind eq "pair"} {
    set period [dict get $periods [port_clock $target]]
    foreach side {late early} {
      set conversion [expr {$side eq "late" ? [list $period -1] : {0 1}}]
      set direction [expr {$side eq "late" ? 1 : -1}]
      set check [expr {$side eq "late" ? "setup" : "hold"}]
      set tables {}
      foreach from {rise fall} {
        foreach to {rise fall} {
          dict set tables ${from}_$to [make_table [list $pass $target $check ${from}_$to] $data_columns $load_columns \
            $conversion $direction "$name to $target $side ${from}_$to"]
        }
      }

      # The arc's sense follows the edges that have paths, so that a unate path is not timed
      # from both edges of its input.
      set same [expr {[dict get $tables rise_rise] ne "none" || [dict get $tables fall_fall] ne "none"}]
      set opposite [expr {[dict get $tables rise_fall] ne "none" || [dict get $tables fall_rise] ne "none"}]
      set sense [expr {$same && $opposite ? "non_unate" : ($same ? "positive_unate" : "negative_unate")}]
      set groups ""
      foreach edge {rise fall} {
        set sources [lmap from {rise fall} {
          set table [dict get $tables ${from}_$edge]
          if {$table eq "none"} continue
          set table
        }]
        if {[llength $sources] == 0} {
          continue
        }
        set delay [lindex $sources 0]
        if {[llength $sources] == 2} {
          set delay [lmap first [lindex $sources 0] second [lindex $sources 1] {
            lmap a $first b $second {expr {$direction > 0 ? max($a, $b) : min($a, $b)}}
          }]
        }
        set slew [make_table [list $pass $target slew_[expr {$side eq "late" ? "max" : "min"}] $edge] \
          $data_columns $load_columns {0 1} $direction "$name to $target $side ${edge}_transition"]
        append groups [table_text cell_$edge tisc_through $delay "        "]
        append groups [table_text ${edge}_transition tisc_through $slew "        "]
      }
      if {$groups ne ""} {
        dict lappend arcs [list $side $target] "      timing() {\n        related_pin : \"$name\";\n        timing_sense : $sense;\n$groups      }\n"
      }
    }
    continue
  }
  set inputs [expr {$kind eq "main" ? [boundary_ports $mode input] : [list $name]}]
  foreach input $inputs {
    set clock [expr {$kind eq "main" ? [port_clock $input] : $target}]
    set period [dict get $periods $clock]
    foreach check {setup hold} {
      set type [expr {$check eq "setup" ? "setup_rising" : "hold_rising"}]
      if {[dict exists $recovery $input] && [dict get $recovery $input]} {
        set type [expr {$check eq "setup" ? "recovery_rising" : "removal_rising"}]
      }
      set conversion [expr {$check eq "setup" ? [list $period -1] : {0 -1}}]
      set groups ""
      foreach edge {rise fall} {
        set table [make_table [list $pass $input $check $edge] $clock_rows $data_columns $conversion 1 \
          "$input $check $clock $edge"]
        if {$table ne "none"} {
          append groups [table_text ${edge}_constraint tisc_check $table "        "]
        }
      }
      if {$groups ne ""} {
        set text "      timing() {\n        related_pin : \"$clock\";\n        timing_type : $type;\n$groups      }\n"
        dict lappend arcs [list late $input] $text
        dict lappend arcs [list early $input] $text
      }
    }
  }
  if {$kind ne "main"} {
    continue
  }
  foreach output [boundary_ports $mode output] {
    set clock [port_clock $output]
    set period [dict get $periods $clock]
    set late_slews {}
    foreach side {late early} {
      set groups ""
      foreach edge {rise fall} {
        set conversion [expr {$side eq "late" ? [list $period -1] : {0 1}}]
        set direction [expr {$side eq "late" ? 1 : -1}]
        set delay [make_table [list $pass $output [expr {$side eq "late" ? "setup" : "hold"}] $edge] \
          $clock_rows $load_columns $conversion $direction "$output $side $edge"]
        set slew [make_table [list $pass $output slew_[expr {$side eq "late" ? "max" : "min"}] $edge] \
          $clock_rows $load_columns {0 1} $direction "$output $side ${edge}_transition"]
        if {$delay ne "none"} {
          append groups [table_text cell_$edge tisc_delay $delay "        "]
          append groups [table_text ${edge}_transition tisc_delay $slew "        "]
          if {$side eq "late"} {
            lappend late_slews [lindex $slew end]
          }
        }
      }
      if {$groups ne ""} {
        dict lappend arcs [list $side $output] "      timing() {\n        related_pin : \"$clock\";\n        timing_type : rising_edge;\n$groups      }\n"
      }
    }

    # The largest load at which the port's slew stays within the kit's limit at the slowest
    # clock edge, found on the late tables between their points.
    if {[llength $late_slews] > 0} {
      set limit [lindex $loads end]
      for {set column 0} {$column < [llength $loads]} {incr column} {
        set worst [tcl::mathfunc::max {*}[lmap row $late_slews {lindex $row $column}]]
        if {$worst > $slew_limit} {
          if {$column == 0} {
            error "$output is over the slew limit $slew_limit at the smallest load"
          }
          set low_load [lindex $loads [expr {$column - 1}]]
          set low_slew [tcl::mathfunc::max {*}[lmap row $late_slews {lindex $row [expr {$column - 1}]}]]
          set limit [expr {$low_load + ($slew_limit - $low_slew) * ([lindex $loads $column] - $low_load) / ($worst - $low_slew)}]
          break
        }
      }
      dict set output_limits $output [expr {floor($limit * 1e4) / 1e4}]
    }
  }
}

# LIBERTY
# The late library holds the latest delays and slews, the early one the earliest. Both hold the
# same checks, so that a tool which reads either for a check sees the pessimistic value.
set file [open $build/${model}_base.lib]
set base [read $file]
close $file
if {![regexp -indices -line {^  type \(} $base first_type]} {
  error "write_timing_model wrote no bus type into ${model}_base.lib"
}
set templates "  lu_table_template(tisc_check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1(\"[join $clock_slews ", "]\");
    index_2(\"[join $data_slews ", "]\");
  }
  lu_table_template(tisc_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1(\"[join $clock_slews ", "]\");
    index_2(\"[join $loads ", "]\");
  }
  lu_table_template(tisc_through) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1(\"[join $data_slews ", "]\");
    index_2(\"[join $loads ", "]\");
  }
"
set outputs [boundary_ports $mode output]
foreach side {late early} {
  set text "[string range $base 0 [expr {[lindex $first_type 0] - 1}]]$templates[string range $base [lindex $first_type 0] end]"
  set text [regsub {library \(\S+\)} $text "library (${model}_$side)"]
  set pattern {    pin\("([^"]+)"\) \{\n((?:      [^\n]*\n)*?)    \}\n}
  set rebuilt ""
  set position 0
  set seen {}
  foreach {whole name body} [regexp -all -inline -indices $pattern $text] {
    set name [string range $text {*}$name]
    set body [string range $text {*}$body]
    lappend seen $name
    set timing [string first "      timing() \{" $body]
    set attributes [expr {$timing < 0 ? $body : [string range $body 0 [expr {$timing - 1}]]}]
    if {![regexp -line {^      direction : (\w+);$} $attributes -> direction]} {
      error "pin $name of ${model}_base.lib has no direction"
    }
    # An output's tables are indexed by the chip's load alone, since its own wire is in them.
    if {$direction eq "output"} {
      set attributes [regsub -line {^      capacitance : [0-9.]+;$} $attributes "      capacitance : 0;"]
    }
    set block "    pin(\"$name\") \{\n$attributes"
    if {$name in {clk apb_clk}} {
      append block "      max_transition : [lindex $clock_slews end];\n"
      append block [string range $body [string length $attributes] end]
    } elseif {$direction eq "input"} {
      append block "      max_transition : [lindex $data_slews end];\n"
    } elseif {[dict exists $output_limits $name]} {
      append block "      max_capacitance : [dict get $output_limits $name];\n"
    }
    if {[dict exists $arcs [list $side $name]]} {
      append block [join [dict get $arcs [list $side $name]] ""]
    }
    append block "    \}\n"
    append rebuilt [string range $text $position [expr {[lindex $whole 0] - 1}]] $block
    set position [expr {[lindex $whole 1] + 1}]
  }
  append rebuilt [string range $text $position end]
  foreach name [concat [boundary_ports $mode input] $outputs clk apb_clk] {
    if {$name ni $seen} {
      error "write_timing_model wrote no pin $name that the model could rebuild"
    }
  }
  set header [format "/* Generated by flow/scripts/handoff_model.tcl in make handoff. %s library of mode %s at %s.\n   Delays and checks: guard band at most %.5f, pessimism at table points and midpoints at most %.5f.\n   Transitions: guard band at most %.5f. */\n" \
    [string totitle $side] $mode $corner $largest_guard $largest_bound $largest_slew_guard]
  set file [open $build/${model}_$side.lib w]
  puts -nonewline $file $header$rebuilt
  close $file
}

set file [open $build/${model}_bounds.txt w]
puts $file [join $bound_lines "\n"]
close $file
puts [format "model %s: %d tables, guard band at most %.5f, pessimism bound %.5f, transition guard band at most %.5f, %d s" \
  $model [llength $bound_lines] $largest_guard $largest_bound $largest_slew_guard [expr {[clock seconds] - $start}]]
