source $::env(TISC_ROOT)/flow/scripts/common.tcl
source $::env(TISC_ROOT)/flow/scripts/corners.tcl

# TIMING ECO PROCEDURES
# The tree is held and the rewritten nets are found as in the flow's timing ECO. Its procedures
# are taken from that script without running its steps, so that both ECOs route alike.
set file [open $::env(TISC_ROOT)/flow/scripts/eco.tcl]
set command ""
foreach line [split [read $file] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[regexp {^proc\s} $command]} {
      eval $command
    }
    set command ""
  }
}
close $file

set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "patch"}]
set prefix eco_status_

proc add_lines {lines} {
  set channel [open $::reports/status_eco.txt a]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}

proc open_eco_database {path} {
  read_libraries
  read_db $path
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  return [expr {[llength $cell] && [$cell is_buffer]}]
}

# ROUTING
# Only the nets that the patch touched have no wires. The router keeps every other wire unless it
# must move it, and the tree is held as in the timing ECO. These steps repeat that ECO's route,
# whose script stays frozen with release 1.1.
if {$step eq "route"} {
  open_eco_database $build/status_placed.odb
  set block [ord::get_db_block]
  clock_wires
  set open_nets [split [string trim [exec cat $reports/status_nets.txt]] "\n"]
  set tree_nets [hold_tree 1]

  set access_count 0
  foreach inst [$block getInsts] {
    set access_count [expr {max($access_count, [$inst getPinAccessIdx] + 1)}]
    $inst setPinAccessIdx -1
  }
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index < $access_count} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
  set signatures_before [wire_signatures]
  set insts_before [lmap inst [$block getInsts] {$inst getName}]

  foreach adjustment $layer_adjustments {
    set_global_routing_layer_adjustment {*}$adjustment
  }
  global_route -allow_congestion -verbose -congestion_report_file $reports/congestion_status.rpt
  foreach {net saved rule widens} $tree_nets {
    if {$widens} {
      $net clearGuides
    }
  }
  set route_options [list -output_drc $reports/route_drc_status.rpt -output_maze $build/maze_status.log \
    -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$route_options
  set rounds 0
  if {$diode_cell ne ""} {
    while {[check_antennas] > 0 && $rounds < 3} {
      repair_antennas $diode_cell
      detailed_route {*}$route_options
      incr rounds
    }
  }
  set markers [regexp -all -line {violation type:} [exec cat $reports/route_drc_status.rpt]]
  set antenna_nets [check_antennas -report_file $reports/antennas_status.txt]
  release_tree $tree_nets

  # Diodes take the ECO's prefix, so that its own list holds every cell that it added.
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $insts_before} {
      $inst rename $prefix[$inst getName]
      set channel [open $reports/status_cells.txt a]
      puts $channel "[$inst getName] [[$inst getMaster] getName] antenna diode"
      close $channel
    }
  }

  set rewritten {}
  dict for {name signature} [wire_signatures] {
    if {$name ni $open_nets && [dict exists $signatures_before $name]
        && [dict get $signatures_before $name] != $signature} {
      lappend rewritten $name
    }
  }
  set channel [open $reports/status_rewritten.txt w]
  puts $channel [join $rewritten "\n"]
  close $channel
  add_lines [list "[llength $open_nets] nets routed, router violations $markers" \
    "[expr {[llength $tree_nets] / 4}] tree nets kept their wires, [llength $rewritten] other nets rewritten by the router" \
    "antenna repair rounds $rounds, nets still over the ratio $antenna_nets"]
  if {![design_is_routed] || $markers > 0 || $antenna_nets > 0} {
    error "the ECO route left $markers router violations, $antenna_nets nets over the antenna ratio or open nets"
  }

  # FILL
  # The gap left beside the new gate gets fill of its own prefix, and nothing else is empty.
  filler_placement -prefix ${prefix}fill_ $fill_cells
  check_placement -verbose
  global_connect
  set fill 0
  foreach inst [$block getInsts] {
    if {[string match ${prefix}fill_* [$inst getName]]} {
      incr fill
      set channel [open $reports/status_cells.txt a]
      puts $channel "[$inst getName] [[$inst getMaster] getName] fill"
      close $channel
    }
  }
  add_lines [list "fill: $fill cells in the gap"]
  write_db $build/6_final.odb.tmp
  write_def $build/6_final.def.tmp
  exit
}

# REPORT
# As the flow's last stage, on the filled database. Extraction drops the router's patches, so the
# database and DEF were written before it.
if {$step eq "report"} {
  open_eco_database $build/6_final.odb.tmp
  set_propagated_clock [all_clocks]
  extract_corners 6_final
  read_constraints_with_tree
  set lines [slack_lines]
  lappend lines {*}[clock_lines $port_register_spread]
  lappend lines {*}[cell_lines]
  lappend lines "antenna nets over the ratio [check_antennas -report_file $reports/antennas_final.txt]"
  write_summary final.txt $lines
  add_lines $lines
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $reports/worst_paths_final.txt
  report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -digits 3 > $reports/worst_hold_final.txt
  report_checks -through [get_pins ${prefix}*/*] -path_delay max -scenes slow -digits 3 > $reports/status_path_setup.txt
  report_checks -through [get_pins ${prefix}*/*] -path_delay min -scenes fast -digits 3 > $reports/status_path_hold.txt

  # REGION OF THE PICTURE
  # A window round the new gate, with the gate's own box on the second line.
  set gate [[ord::get_db_block] findInst ${prefix}gate]
  set box [$gate getBBox]
  set half [expr {$kit eq "asap7" ? 4.0 : 20.0}]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set channel [open $reports/status_region.txt w]
  puts $channel [format "%.3f %.3f %.3f %.3f" [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  puts $channel [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {ord::dbu_to_microns $value}]]
  close $channel

  lassign [worst_slacks] setup hold_fast hold_slow
  if {$setup < 0 || $hold_fast < 0 || $hold_slow < 0} {
    error "setup or hold fails after the ECO"
  }
  file rename -force $build/6_final.def.tmp $build/6_final.def
  file rename -force $build/6_final.odb.tmp $build/6_final.odb
  exit
}

# PATCH
set start [clock seconds]
file delete -force $reports/status_eco.txt $reports/status_cells.txt $build/6_final.odb $build/6_final.odb.tmp
open_eco_database $::env(BASE_DB)
set block [ord::get_db_block]
set registers u_control/u_apb_registers

# READ DATA CONES
# Each bit of apb_prdata is a register whose D pin is fed by a cone of gates. The synchronized
# flag reaches every bit through the accumulator error and bit 1 alone through STATUS, so the pin
# to patch is the one at which it enters the cone of bit 1 through a gate that no other bit's cone
# holds.
set read_data_registers {}
foreach inst [$block getInsts] {
  if {[string first "$registers/apb_prdata" [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
    lappend read_data_registers $inst
  }
}

proc read_data_register {bit} {
  set name "$::registers/apb_prdata\\\[$bit\\\]\$"
  set found [lmap inst $::read_data_registers {expr {[string first $name [$inst getName]] == 0 ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    error "[llength $found] registers for apb_prdata\[$bit\]"
  }
  return [lindex $found 0]
}

proc cone {register} {
  set gates {}
  set nets [list [[$register findITerm D] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [dict exists $gates [$inst getName]]} {
      continue
    }
    dict set gates [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $gates
}

set status_cone [cone [read_data_register 1]]
set other_gates {}
for {set bit 0} {$bit < 32} {incr bit} {
  if {$bit != 1} {
    set other_gates [dict merge $other_gates [cone [read_data_register $bit]]]
  }
}

# The flag's net and any buffers after it
set flag [$block findNet $registers/configured_sync]
if {$flag eq "NULL"} {
  error "no net $registers/configured_sync"
}
set flag_nets [list $flag]
for {set index 0} {$index < [llength $flag_nets]} {incr index} {
  foreach iterm [[lindex $flag_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      lappend flag_nets [[driver_of_inst $inst] getNet]
    }
  }
}

set candidates {}
foreach net $flag_nets {
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [dict exists $status_cone $name] && ![dict exists $other_gates $name]} {
      lappend candidates $iterm
    }
  }
}
set cone_lines [list "cone of apb_prdata\[1\]: [dict size $status_cone] gates, [dict size [dict filter $status_cone script {name inst} \
  {expr {![dict exists $other_gates $name]}}]] of them in no other read data bit's cone"]
foreach iterm $candidates {
  lappend cone_lines "pin reading [[$iterm getNet] getName] there: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
}
add_lines $cone_lines
if {[llength $candidates] != 1} {
  error "[llength $candidates] pins of the STATUS cone read the flag, where the patch needs exactly one"
}
set patched [lindex $candidates 0]
set load [$patched getInst]

# LITERALS
# The new CONFIGURED is the flag, and neither resend_owed nor resend_in_flight. Each signal is
# taken as its register drives it (QN inverts) or from an inverter that already reads it.
proc register_output {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$::registers/$name\$*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers for $name"
  }
  set register [lindex $found 0]
  foreach {pin polarity} {Q 1 QN 0} {
    set iterm [$register findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [list [$iterm getNet] $polarity]
    }
  }
  error "[$register getName] drives no net from Q or QN"
}

proc literals {net polarity} {
  set available [dict create $polarity $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    if {[$iterm isInputSignal] && [llength $cell] && [$cell is_inverter]} {
      dict set available [expr {!$polarity}] [[driver_of_inst $inst] getNet]
    }
  }
  return $available
}

set flag_literals [literals $flag 1]
set owed_literals [literals {*}[register_output resend_owed]]
set in_flight_literals [literals {*}[register_output resend_in_flight]]

# AND3 of the flag and the two inverted registers, or NOR3 of their complements
if {[dict exists $flag_literals 1] && [dict exists $owed_literals 0] && [dict exists $in_flight_literals 0]} {
  set gate_family and3
  set inputs [list [dict get $flag_literals 1] [dict get $owed_literals 0] [dict get $in_flight_literals 0]]
} elseif {[dict exists $flag_literals 0] && [dict exists $owed_literals 1] && [dict exists $in_flight_literals 1]} {
  set gate_family nor3
  set inputs [list [dict get $flag_literals 0] [dict get $owed_literals 1] [dict get $in_flight_literals 1]]
} else {
  error "no single gate takes the three signals in the polarities that the netlist offers"
}
if {$kit eq "asap7"} {
  regexp {_ASAP7_75t_\w+$} [[$load getMaster] getName] vt
  set status_gate [dict create and3 AND3x1$vt nor3 NOR3x1$vt]
} else {
  set status_gate [dict create and3 sg13g2_and3_1 nor3 sg13g2_nor3_1]
}
set master_name [dict get $status_gate $gate_family]
set master [[ord::get_db] findMaster $master_name]
if {$master eq "NULL"} {
  error "no master $master_name"
}

# NEW GATE
set gate [odb::dbInst_create $block $master ${prefix}gate]
set output [odb::dbNet_create $block ${prefix}configured]
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$mterm getIoType] eq "OUTPUT"} {
    [$gate findITerm [$mterm getName]] connect $output
  } else {
    lappend pins [$mterm getName]
  }
}
foreach pin [lsort $pins] net $inputs {
  [$gate findITerm $pin] connect $net
}
set flag_net [$patched getNet]
$patched disconnect
$patched connect $output
global_connect

# PLACEMENT
# The gate takes the nearest run of fill cells in a row that is wide enough, so that no other cell
# moves. The fill cells of that run are removed, and the gap is filled again after routing.
lassign [$load getLocation] load_x load_y
set width [$master getWidth]
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set best {}
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  if {abs($row_y - $load_y) > 20 * [[$row getBBox] dy] || ![dict exists $fillers $row_y]} {
    continue
  }
  set run {}
  foreach filler [lsort -integer -index 0 [dict get $fillers $row_y]] {
    lassign $filler left right inst
    if {[llength $run] && $left != [lindex $run end 1]} {
      set run {}
    }
    lappend run $filler
    while {[llength $run] > 1 && [lindex $run end 1] - [lindex $run 1 0] >= $width} {
      set run [lrange $run 1 end]
    }
    if {[lindex $run end 1] - [lindex $run 0 0] >= $width} {
      set distance [expr {abs([lindex $run 0 0] - $load_x) + abs($row_y - $load_y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $row [lindex $run 0 0] [lmap entry $run {lindex $entry 2}]]
      }
    }
  }
}
if {![llength $best]} {
  error "no run of fill cells near [$load getName] is wide enough for $master_name"
}
lassign $best distance row x removed
set removed_lines {}
foreach inst $removed {
  lappend removed_lines "[$inst getName] [[$inst getMaster] getName] fill removed"
  odb::dbInst_destroy $inst
}
$gate setOrient [$row getOrient]
$gate setLocation $x [[$row getBBox] yMin]
$gate setPlacementStatus PLACED
check_placement -verbose

set channel [open $reports/status_cells.txt w]
puts $channel "[$gate getName] $master_name gate"
puts $channel [join $removed_lines "\n"]
close $channel
add_lines [list "patched pin [$load getName]/[[$patched getMTerm] getName]: [$flag_net getName] replaced by [$output getName]" \
  "new gate [$gate getName] ($master_name) reads [join [lmap net $inputs {$net getName}] ", "]" \
  [format "placed at (%.3f, %.3f) um, %.3f um from its load, in place of %d fill cells" \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns [[$row getBBox] yMin]] [ord::dbu_to_microns $distance] \
    [llength $removed]]]

# WIRES OF THE TOUCHED NETS
set nets [list $output $flag_net {*}[lrange $inputs 0 end]]
set names {}
foreach net $nets {
  if {[$net getName] in $names} {
    continue
  }
  lappend names [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set channel [open $reports/status_nets.txt w]
puts $channel [join $names "\n"]
close $channel
write_db $build/status_placed.odb

child route
child report
add_lines [list "run time [expr {[clock seconds] - $start}] s"]
