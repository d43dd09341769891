source $::env(TISC_ROOT)/flow/scripts/common.tcl
source $::env(TISC_ROOT)/flow/scripts/corners.tcl

# CHILD SESSIONS
# A session holds one SDC, so the func repair and the shift repair each run in a child session of
# this script. This session then reports func timing on the result, and holds no database while
# the children run. Every session adds its lines to reports/timing.txt.
set step [expr {[info exists ::env(TIMING_STEP)] ? $::env(TIMING_STEP) : "report"}]

proc child {step} {
  set ::env(TIMING_STEP) $step
  exec openroad -no_init -threads [ord::thread_count] -exit [info script] >@ stdout 2>@ stderr
  unset ::env(TIMING_STEP)
}

proc add_lines {lines} {
  set channel [open $::reports/timing.txt a]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}

proc shift_lines {} {
  set unit [sta::unit_scale_abbreviation time]s
  set lines {}
  foreach {check corner} {setup slow setup fast hold slow hold fast} {
    set scene [sta::find_scene $corner]
    set min_max [expr {$check eq "setup" ? "max" : "min"}]
    lappend lines [format "shift %-5s WNS %9.3f %s, TNS %10.3f %s (%s corner)" $check \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] $unit \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]] $unit $corner]
  }
  return $lines
}

# FUNC REPAIR
if {$step eq "func"} {
  open_database 4_1_cts.odb
  set block [ord::get_db_block]
  clock_wires
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  read_constraints_with_tree
  add_lines [list "after the tree" {*}[slack_lines]]
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > $reports/worst_paths_tree.txt

  # SETUP
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

  # BUFFER CHAINS
  # Setup repair can string dozens of rebuffer cells in a row on one path and then fail on it.
  # Those next to another rebuffer cell are removed by instance, because remove_buffers strips
  # every buffer, the clock tree too, when its pattern matches nothing. Setup is then repaired
  # again without new buffers, so that no chain comes back.
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} {
      continue
    }
    set linked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal] == [$iterm isInputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [string match *rebuffer* [[$other getInst] getName]]} {
          set linked 1
        }
      }
    }
    if {$linked} {
      lappend chained [sta::find_instance [$inst getName]]
    }
  }
  if {"NULL" in $chained} {
    error "a chained rebuffer cell is missing from the timing graph"
  }
  if {[llength $chained] > 0} {
    rsz::remove_buffers_cmd $chained
  }
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -verbose

  # HOLD
  repair_timing -hold -hold_margin $hold_margin -verbose

  # LEGALIZATION
  detailed_placement
  check_placement -verbose

  estimate_parasitics -placement
  add_lines [list "after the func repair, [llength $chained] chained rebuffer cells removed" {*}[slack_lines]]
  save_database 4_2_timing_func.odb
  exit
}

# SHIFT REPAIR
# The shift SDC holds scan_en and test_mode at 1, and ASAP7's clock gates are read without the
# condition that would stop their clock there.
if {$step eq "shift"} {
  set sdc_file $::env(SDC_SHIFT)
  set slow_libs [lmap lib $slow_libs {gate_copy $lib}]
  set fast_libs [lmap lib $fast_libs {gate_copy $lib}]
  open_database 4_2_timing_func.odb
  set block [ord::get_db_block]
  clock_wires
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  read_constraints_with_tree

  # UNCLOCKED ENDPOINTS
  # The reset endpoints are listed as unconstrained too, because their hold check is cut, but they
  # keep a setup bound. An endpoint counts as unclocked only when it has no setup slack either.
  with_output_to_variable log { check_setup -verbose -unconstrained_endpoints }
  set unclocked 0
  foreach line [split $log "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $name]} {
      continue
    }
    if {[get_property [sta::find_pin $name] slack_max] eq "INF"} {
      incr unclocked
    }
  }
  add_lines [list "shift mode after the func repair, $unclocked unclocked endpoints" {*}[shift_lines]]
  if {$unclocked > 0} {
    error "$unclocked endpoints have no clock in shift mode"
  }
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 \
    > $reports/worst_hold_shift_before.txt

  # HOLD
  # The tree is left as it is. Every cell placed before the repair is locked for legalization,
  # so that only the new hold buffers move.
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
    }
  }
  set count [llength [$block getInsts]]
  repair_timing -hold -hold_margin $hold_margin -verbose
  set added [expr {[llength [$block getInsts]] - $count}]

  foreach inst $placed {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  estimate_parasitics -placement
  add_lines [list "shift mode after its hold repair, $added hold buffers added" {*}[shift_lines]]
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $reports/worst_paths_shift.txt
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 \
    > $reports/worst_hold_shift.txt
  save_database 4_2_timing_shift.odb
  exit
}

# STAGE
file delete -force $reports/timing.txt $build/4_2_timing.odb $build/4_2_timing_func.odb $build/4_2_timing_shift.odb
child func
child shift

# FUNC TIMING AFTER BOTH REPAIRS
# Shift hold buffers sit on scan paths, which func mode times too.
open_database 4_2_timing_shift.odb
clock_wires
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints_with_tree
add_lines [list "after the shift repair" {*}[slack_lines] {*}[cell_lines]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  -digits 3 > $reports/worst_paths_repair.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 \
  > $reports/worst_hold_repair.txt
file rename -force $build/4_2_timing_shift.odb $build/4_2_timing.odb
