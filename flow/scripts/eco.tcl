source $::env(TISC_ROOT)/flow/scripts/common.tcl
source $::env(TISC_ROOT)/flow/scripts/corners.tcl

# CHILD SESSIONS
# The extractor rewrites every wire it reads and drops the router's patches, which the router
# then can't read back (DRT-1010), and the router holds over 20 GB on ASAP7 once it has run.
# Extraction, routing and the final check therefore each run in a child session of this script,
# and every session adds its lines to reports/eco.txt.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]

proc child {step} {
  set ::env(ECO_STEP) $step
  exec openroad -no_init -threads [ord::thread_count] -exit [info script] |& tee $::reports/eco_$step.log >@ stdout
  unset ::env(ECO_STEP)
}

proc add_lines {lines} {
  set channel [open $::reports/eco.txt a]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}

proc wire_signatures {} {
  set decoder [odb::dbWireDecoder]
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set text {}
    $decoder begin $wire
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
      lappend text $op
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lappend text {*}[$decoder getPoint]
      }
    }
    dict set signatures [$net getName] [zlib crc32 $text]
  }
  return $signatures
}

proc worst_slacks {} {
  set slacks {}
  foreach {check corner} {setup slow hold fast hold slow} {
    set min_max [expr {$check eq "setup" ? "max" : "min"}]
    lappend slacks [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
  }
  return $slacks
}

# Pins over the slew limit, with the limit, from the timer's own report.
proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set violators {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin limit]} {
      dict set violators $pin $limit
    }
  }
  return $violators
}

# EXTRACTION BEFORE THE ECO
if {$step eq "extract"} {
  open_database 5_2_detail_route.odb
  extract_corners 5_3_eco_before
  exit
}

proc rule_width {layer rule} {
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return [$layer getWidth]
  }
  return [$layer_rule getWidth]
}

# The router reads a special net's rectangle as a path along its longer side, and extends both
# ends by half the width, as for a wire. So each rectangle is written that much shorter, with its
# direction, and the router sees it as drawn. Written at full length, the ends reached 0.1 um too
# far and gave 5 false spacing errors against leaf nets on Metal2 in run release-12.
proc fixed_rect {swire layer x1 y1 x2 y2} {
  if {$x2 - $x1 >= $y2 - $y1} {
    set half [expr {($y2 - $y1) / 2}]
    odb::dbSBox_create $swire $layer [expr {$x1 + $half}] $y1 [expr {$x2 - $half}] $y2 NONE $odb::dbSBox_HORIZONTAL
  } else {
    set half [expr {($x2 - $x1) / 2}]
    odb::dbSBox_create $swire $layer $x1 [expr {$y1 + $half}] $x2 [expr {$y2 - $half}] NONE $odb::dbSBox_VERTICAL
  }
}

proc path_width {layer rule ruled} {
  return [expr {$ruled ? [rule_width $layer $rule] : [$layer getWidth]}]
}

# TREE AS FIXED SHAPES
# The detailed router reads saved wires at the default width. With the IHP tree rule (double
# width) on, it takes the untouched tree for 568 spacing errors and rewrites it. With no rule on
# the tree, it keeps only the default spacing from wires that are twice as wide, which left a
# Metal5 spacing error (M5.b, M5.e) beside a tree net in one run. So while it runs, such a tree
# net is a special net whose wires are copied into fixed shapes at the rule's width, which the
# router sees as drawn and never moves. The router tapers a tree wire to the default width where
# it reaches a pin: such a path carries no rule (no RULE code after it), and its shapes keep the
# default width. Drawn at the rule's width, the tapers of run release-12 overlapped the pins of
# the leaf nets beside them on Metal2 (12 shorts at the ECO's route). The decoder can't return a
# patch's rectangle in Tcl, so patches are read from the wire's own codes (14 is a rectangle,
# then its four offsets).
proc tree_to_shapes {net rule} {
  set wire [$net getWire]
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1F) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set ruled 0
  set previous {}
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    switch -- $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT {
        set layer [$decoder getLayer]
        set ruled 0
        set previous {}
      } \
      $odb::dbWireDecoder_RULE {
        set ruled 1
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set half [expr {[path_width $layer $rule $ruled] / 2}]
        lassign [$decoder getPoint] x y
        set extension $half
        if {$op == $odb::dbWireDecoder_POINT_EXT} {
          set extension [lindex [$decoder getPoint_ext] 2]
        }
        if {[llength $previous]} {
          lassign $previous x0 y0 extension0
          if {$x0 == $x} {
            set box [list [expr {$x - $half}] [expr {min($y0, $y) - ($y0 < $y ? $extension0 : $extension)}] \
              [expr {$x + $half}] [expr {max($y0, $y) + ($y0 < $y ? $extension : $extension0)}]]
          } else {
            set box [list [expr {min($x0, $x) - ($x0 < $x ? $extension0 : $extension)}] [expr {$y - $half}] \
              [expr {max($x0, $x) + ($x0 < $x ? $extension : $extension0)}] [expr {$y + $half}]]
          }
          fixed_rect $swire $layer {*}$box
        }
        set previous [list $x $y $extension]
      } \
      $odb::dbWireDecoder_TECH_VIA - \
      $odb::dbWireDecoder_VIA {
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        lassign $previous x y
        odb::dbSBox_create $swire $via $x $y NONE
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        set previous [list $x $y [expr {[path_width $layer $rule $ruled] / 2}]]
      } \
      $odb::dbWireDecoder_RECT {
        lassign $previous x y
        set patches [lassign $patches patch]
        lassign $patch left bottom right top
        fixed_rect $swire $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
      } \
      $odb::dbWireDecoder_VWIRE {
        error "tree net [$net getName] has a virtual wire, which the ECO can't hold as shapes"
      }
  }
  if {[llength $patches]} {
    error "tree net [$net getName]: [llength $patches] patches were not read back"
  }
  $net setSpecial
}

proc rule_widens {rule} {
  foreach layer [[[ord::get_db] getTech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
      return 1
    }
  }
  return 0
}

# Each tree net keeps a copy of its wire, and its rule comes off while the router runs, as sign-off
# holds other nets to the kit's spacing only. Where the rule widens the wires (IHP), the net becomes
# a special net with its shapes; with the rule left on, the router held the default-width tapers at
# the rule's spacing from the leaf nets' pins, which they had been routed beside (5 spacing errors
# on Metal2 in run release-12). Where the rule only widens the spacing (ASAP7), the router reads
# the wires as drawn. Held as shapes there, the tree was left with two corner spacing errors on
# M4 beside rewritten nets, which the router had not flagged. The check after routing keeps such
# a rule on.
proc hold_tree {routing} {
  set tree_nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set widens [rule_widens $rule]
    if {!$widens && !$routing} {
      continue
    }
    set saved [odb::dbWire_create [ord::get_db_block]]
    $saved append [$net getWire]
    lappend tree_nets $net $saved $rule $widens
    if {$widens} {
      tree_to_shapes $net $rule
      odb::dbWire_destroy [$net getWire]
      $net clearGuides
    }
    $net setNonDefaultRule NULL
  }
  return $tree_nets
}

proc release_tree {tree_nets} {
  foreach {net saved rule widens} $tree_nets {
    if {$widens} {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial
      if {[$net getWire] ne "NULL"} {
        error "the router wrote a wire on tree net [$net getName]"
      }
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setNonDefaultRule $rule
    $saved attach $net
  }
}

# ROUTING
# The global router only routes nets without wires, and the detailed router keeps the wires of
# every other net unless it must move them. The router skips special nets but still reads their
# guides, so the tree nets lose theirs. Resized cells have no pin access, and the router crashes
# writing back a mix of old and new access points, so it computes every cell's access afresh.
if {$step eq "route"} {
  open_database 5_3_eco_repair.odb
  set block [ord::get_db_block]
  clock_wires
  set open_nets [split [string trim [exec cat $reports/eco_nets.txt]] "\n"]

  # Nets of the pins that an earlier try left without an access point lose their wires too.
  if {[file exists $reports/eco_access_pins.txt]} {
    foreach name [split [string trim [exec cat $reports/eco_access_pins.txt]] "\n"] {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no connected pin $name in the design"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend open_nets [$net getName]
    }
  }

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

  foreach adjustment $layer_adjustments {
    set_global_routing_layer_adjustment {*}$adjustment
  }
  global_route -allow_congestion -verbose -congestion_report_file $reports/congestion_eco.rpt
  foreach {net saved rule widens} $tree_nets {
    if {$widens} {
      $net clearGuides
    }
  }
  set route_options [list -output_drc $reports/route_drc_eco.rpt -output_maze $build/maze_eco.log -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$route_options
  set rounds 0
  if {$diode_cell ne ""} {
    while {[check_antennas] > 0 && $rounds < 3} {
      repair_antennas $diode_cell
      detailed_route {*}$route_options
      incr rounds
    }
  }
  set markers [regexp -all -line {violation type:} [exec cat $reports/route_drc_eco.rpt]]
  set antenna_nets [check_antennas -report_file $reports/antennas_eco.txt]

  release_tree $tree_nets
  set rewritten {}
  dict for {name signature} [wire_signatures] {
    if {$name ni $open_nets && [dict exists $signatures_before $name]
        && [dict get $signatures_before $name] != $signature} {
      lappend rewritten $name
    }
  }
  set channel [open $reports/eco_rewritten.txt w]
  puts $channel [join $rewritten "\n"]
  close $channel
  add_lines [list "[llength $open_nets] nets routed again, router violations $markers" \
    "[expr {[llength $tree_nets] / 4}] tree nets kept their wires, [llength $rewritten] other nets rewritten by the router" \
    "antenna repair rounds $rounds, nets still over the ratio $antenna_nets"]
  if {![design_is_routed] || $markers > 0 || $antenna_nets > 0} {
    error "the ECO route left $markers router violations, $antenna_nets nets over the antenna ratio or open nets"
  }
  write_db $build/5_3_eco.odb.tmp
  exit
}

# CHECK AND REPORT
# The router's own check, with a widened tree held as shapes as in routing, counts the markers
# that touch a net which the router wrote, new or rewritten. It runs around each of those nets alone,
# because over the whole ASAP7 block it took 30 GB. The new wires are then extracted, and only a clean result becomes 5_3_eco.odb.
if {$step eq "check"} {
  open_database 5_3_eco.odb.tmp
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 2.0]
  set names {}
  set total 0
  set touching 0
  set channel [open $reports/drc_eco_check.rpt w]
  set tree_nets [hold_tree 0]
  set checked [concat [split [string trim [exec cat $reports/eco_nets.txt]] "\n"] \
    [split [string trim [exec cat $reports/eco_rewritten.txt]] "\n"]]
  foreach name $checked {
    lappend names [string map {\\ ""} $name]
  }
  foreach name $checked {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        lappend xs $x
        lappend ys $y
      }
    }
    drt::check_drc -output_file $build/drc_eco_box.rpt -box [list \
      [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    set text [exec cat $build/drc_eco_box.rpt]
    puts -nonewline $channel $text
    foreach line [split $text "\n"] {
      if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
        continue
      }
      incr total
      foreach source [regexp -all -inline {net:\S+} [string map {\\ ""} $sources]] {
        if {[string range $source 4 end] in $names} {
          incr touching
          break
        }
      }
    }
  }
  close $channel
  release_tree $tree_nets

  set_propagated_clock [all_clocks]
  extract_corners 5_3_eco_after
  read_constraints_with_tree
  add_lines [list "check around the new and rewritten nets: $total markers, $touching on those nets" \
    "routed, after the ECO" {*}[slack_lines] "slew: [dict size [slew_violators]] pins over the limit" {*}[cell_lines]]
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $reports/worst_paths_eco.txt
  report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -digits 3 > $reports/worst_hold_eco.txt
  tee -quiet -file $reports/electrical_eco.txt {report_check_types -max_slew -max_capacitance -violators}
  lassign [worst_slacks] setup hold_fast hold_slow
  if {$touching > 0} {
    error "$touching markers of the check touch a new or rewritten net"
  }
  if {$setup < 0 || $hold_fast < 0 || $hold_slow < 0} {
    error "the ECO did not close timing on the new wires"
  }
  file rename -force $build/5_3_eco.odb.tmp $build/5_3_eco.odb
  exit
}

# TIMING BEFORE THE ECO
set start [clock seconds]
file delete -force $reports/eco.txt $build/5_3_eco.odb $build/5_3_eco.odb.tmp
child extract
open_database 5_2_detail_route.odb
set block [ord::get_db_block]
clock_wires
set_propagated_clock [all_clocks]
dict for {corner scale} $extraction_scale {
  read_spef -corner $corner $build/5_3_eco_before_$corner.spef
}
read_constraints_with_tree
lassign [worst_slacks] setup_before hold_fast_before hold_slow_before
set slew_before [slew_violators]
add_lines [list "routed, before the ECO" {*}[slack_lines] "slew: [dict size $slew_before] pins over the limit"]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $reports/worst_paths_eco_before.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 3 > $reports/worst_hold_eco_before.txt

# NOTHING TO REPAIR
if {$setup_before >= 0 && $hold_fast_before >= 0 && $hold_slow_before >= 0 && [dict size $slew_before] == 0} {
  file copy -force $build/5_2_detail_route.odb $build/5_3_eco.odb.tmp
  add_lines [list "no setup, hold or slew violation, 5_3_eco.odb is a copy of 5_2_detail_route.odb" \
    "run time [expr {[clock seconds] - $start}] s"]
  file rename -force $build/5_3_eco.odb.tmp $build/5_3_eco.odb
  # The copy keeps the routed database's time, which would leave it older than the stage's hash.
  file mtime $build/5_3_eco.odb [clock seconds]
  exit
}

# SIZES
# Cells of one family differ only in drive strength (and keep the Vt on ASAP7). Cells barred
# from the flow are left out. Sizes and buffers are listed smallest first, and in setup repair
# a larger size must gain at least a picosecond over a smaller one.
proc cell_family {name} {
  if {[regexp {^(.*)x[0-9p]+f?(_ASAP7_75t_\w+)$} $name -> base vt]} {
    return $base$vt
  }
  if {[regexp {^(sg13g2_.*_)\d+$} $name -> base]} {
    return $base
  }
  return ""
}

proc barred {name} {
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set families {}
set buffers {}
foreach cell [get_lib_cells *] {
  set name [get_name $cell]
  set family [cell_family $name]
  if {[barred $name]} {
    continue
  }
  if {$family ne ""} {
    dict set families $family $name [get_property $cell area]
  }
  if {[$cell is_buffer]} {
    dict set buffers $name [get_property $cell area]
  }
}
dict for {family sizes} $families {
  dict set families $family [dict keys [lsort -stride 2 -index 1 -real $sizes]]
}
set buffers [dict keys [lsort -stride 2 -index 1 -real $buffers]]

set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set hold_floor [expr {min($hold_fast_before, $hold_slow_before, $hold_margin)}]

# Hold must not fall below the smaller of its slack before the ECO and the margin, and setup
# must not get worse anywhere else.
proc acceptable {setup_floor} {
  lassign [worst_slacks] setup hold_fast hold_slow
  return [expr {$setup >= $setup_floor && min($hold_fast, $hold_slow) >= $::hold_floor}]
}

# SETUP REPAIR BY SIZING
# Each cell on the worst path of a failing endpoint gets the size of its family that gives that
# endpoint the most slack. Sequential cells keep their size, so that no clock net is rerouted.
# The paths are copied out as pins and cells, because a resized cell invalidates the timer's
# path objects.
proc failing_paths {} {
  set paths {}
  foreach end [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 200 \
      -endpoint_path_count 1 -slack_max $::setup_margin] {
    set cells {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
        lappend cells [sta::sta_to_db_inst [$pin instance]]
      }
    }
    lappend paths [list [$end pin] $cells]
  }
  return $paths
}

set resized 0
set resolution [sta::time_sta_ui 1e-12]
for {set pass 1} {$pass <= 10} {incr pass} {
  set paths [failing_paths]
  if {[llength $paths] == 0} {
    break
  }
  set gained 0
  foreach path $paths {
    lassign $path endpoint cells
    foreach inst $cells {
      set master [$inst getMaster]
      set family [cell_family [$master getName]]
      if {[$master isSequential] || [$inst isDoNotTouch] || ![dict exists $families $family]} {
        continue
      }
      set best [$master getName]
      set best_slack [get_property $endpoint slack_max]
      set setup_floor [lindex [worst_slacks] 0]
      foreach size [dict get $families $family] {
        if {$size eq [$master getName] || ![$inst swapMaster [[ord::get_db] findMaster $size]]} {
          continue
        }
        set slack [get_property $endpoint slack_max]
        if {$slack > $best_slack + $resolution && [acceptable $setup_floor]} {
          set best $size
          set best_slack $slack
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      if {$best ne [$master getName]} {
        incr resized
        set gained 1
      }
      if {$best_slack >= $setup_margin} {
        break
      }
    }
  }
  puts [format "eco: sizing pass %d, %d endpoints under the margin, %d cells resized so far" \
    $pass [llength $paths] $resized]
  if {!$gained} {
    break
  }
}

# SETUP REPAIR BY CLONING
# A logic gate on the worst path of an endpoint below zero that already has its largest size and
# drives four or more loads gets a copy beside it, which takes the half of its loads with the
# least slack. In run release-14 an sg13g2_o21ai_1 of the IHP selector, a cell with one size,
# drove eight code bits in 0.61 ns, and sizing alone left -0.073 ns. The copy's net has no wire
# until the ECO routes it, so the figures before routing are estimates, and the check after
# routing judges the result. Buffers and inverters are not copied: a copy of a broadcast buffer
# loads the net ahead of it, and in the same run copies on the estimator's update nets turned
# +0.021 ns into -0.090 ns once routed.
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clone_gate {inst loads name} {
  set clone [odb::dbInst_create $::block [$inst getMaster] $name]
  $clone setLocation {*}[$inst getLocation]
  $clone setOrient [$inst getOrient]
  $clone setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  foreach iterm [$inst getITerms] {
    set copy [$clone findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      $copy connect $net
    } elseif {[$iterm getNet] ne "NULL"} {
      $copy connect [$iterm getNet]
    }
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $clone
}

proc remove_clone {clone original_net loads} {
  set net [[output_iterm $clone] getNet]
  foreach load $loads {
    $load disconnect
    $load connect $original_net
  }
  odb::dbInst_destroy $clone
  odb::dbNet_destroy $net
}

set single_stages {}
foreach cell [get_lib_cells *] {
  if {[$cell is_buffer] || [$cell is_inverter]} {
    lappend single_stages [get_name $cell]
  }
}
set cloned 0
set rewired_nets {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set paths [failing_paths]
  if {[llength $paths] == 0} {
    break
  }
  set gained 0
  foreach path $paths {
    lassign $path endpoint cells
    if {[get_property $endpoint slack_max] >= 0} {
      continue
    }
    foreach inst $cells {
      if {[get_property $endpoint slack_max] >= $setup_margin} {
        break
      }
      set master [$inst getMaster]
      set family [cell_family [$master getName]]
      if {[$master isSequential] || [$inst isDoNotTouch] || ![dict exists $families $family]
          || [$master getName] in $single_stages
          || [lindex [dict get $families $family] end] ne [$master getName]} {
        continue
      }
      set output [output_iterm $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set net [$output getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [list $iterm [get_property [sta::find_pin [$iterm getName]] slack_max]]
        }
      }
      if {[llength $loads] < 4 || [llength [$net getBTerms]] > 0} {
        continue
      }
      set worst [lrange [lsort -real -index 1 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
      set moved [lmap load $worst {lindex $load 0}]
      set before [get_property $endpoint slack_max]
      set setup_floor [lindex [worst_slacks] 0]
      set clone [clone_gate $inst $moved eco_clone_[expr {$cloned + 1}]]
      if {[get_property $endpoint slack_max] > $before + $resolution && [acceptable $setup_floor]} {
        incr cloned
        set gained 1
        dict set rewired_nets [$net getName] $net
      } else {
        remove_clone $clone $net $moved
      }
    }
  }
  puts [format "eco: cloning pass %d, %d endpoints under the margin, %d gates cloned so far" \
    $pass [llength $paths] $cloned]
  if {!$gained} {
    break
  }
}

# HOLD REPAIR BY DELAY CELLS
# A buffer goes ahead of each endpoint that misses hold, in the smallest size that meets the
# margin without taking setup below its own margin, or else in the size that leaves the most
# hold slack. Up to four go in a row.
proc buffer_driving {pin} {
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc remove_buffer {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# A buffer on one endpoint can take another's hold slack below zero, so the endpoints are
# collected again after each round, three rounds at most.
set hold_pins {}
set inserted 0
for {set round 0} {$round < 3} {incr round} {
  set round_pins {}
  foreach corner {fast slow} {
    foreach end [find_timing_paths -path_delay min -scenes $corner -sort_by_slack -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max 0] {
      lappend round_pins [$end pin]
    }
  }
  if {[llength $round_pins] == 0} {
    break
  }
  lappend hold_pins {*}$round_pins
  foreach pin [lsort -unique $round_pins] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    for {set count 0} {$count < 4 && [get_property $pin slack_min] < $hold_margin} {incr count} {
      set setup_floor [expr {min([lindex [worst_slacks] 0], $setup_margin)}]
      rsz::insert_buffer_before_load_cmd $pin [lindex [get_lib_cells [lindex $buffers 0]] 0] \
        [sta::distance_ui_sta [ord::dbu_to_microns $x]] [sta::distance_ui_sta [ord::dbu_to_microns $y]] 1 eco_hold eco_hold_net
      set buffer [buffer_driving $pin]
      set best ""
      set best_slack -1e30
      foreach size $buffers {
        if {![$buffer swapMaster [[ord::get_db] findMaster $size]]} {
          continue
        }
        set slack [get_property $pin slack_min]
        if {$slack > $best_slack && [acceptable $setup_floor]} {
          set best $size
          set best_slack $slack
          if {$slack >= $hold_margin} {
            break
          }
        }
      }
      if {$best eq ""} {
        remove_buffer $buffer
        break
      }
      $buffer swapMaster [[ord::get_db] findMaster $best]
      incr inserted
    }
  }
}

# SLEW REPAIR BY LOAD SPLITTING
# The loads of a net that are over the slew limit get a buffer of their own at their centroid.
# Sizing the driver does not help where the wire sets the slew: on a lane net of 100 loads over
# 35 um the far pins read 0.394 ns behind a BUFx10 and 0.382 ns behind a BUFx24, against 0.32 ns.
# The buffer is the smallest whose slew at those loads stays within half the limit before their
# new wire exists, so that half is left for the wire. Clock nets are not touched.
set slew_loads {}
dict for {name limit} $slew_before {
  set pin [sta::find_pin $name]
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  dict lappend slew_loads $net [list $pin $limit]
}
set split 0
dict for {net loads} $slew_loads {
  set pins [lmap load $loads {lindex $load 0}]
  set limit [tcl::mathfunc::min {*}[lmap load $loads {lindex $load 1}]]
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
  set y [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  set setup_floor [expr {min([lindex [worst_slacks] 0], $setup_margin)}]
  insert_buffer -buffer_cell [lindex $buffers 0] -load_pins $pins -location [list $x $y] \
    -buffer_name eco_slew -net_name eco_slew_net
  set buffer [buffer_driving [lindex $pins 0]]
  set best ""
  foreach size $buffers {
    if {![$buffer swapMaster [[ord::get_db] findMaster $size]]} {
      continue
    }
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    if {$slew <= $limit / 2 && [acceptable $setup_floor]} {
      set best $size
      break
    }
  }
  if {$best eq ""} {
    remove_buffer $buffer
    continue
  }
  incr split
}
add_lines [list "sizing: $resized cells resized" "cloning: $cloned gates cloned" \
  "hold: $inserted buffers on [llength [lsort -unique $hold_pins]] endpoints" \
  "slew: $split buffers on [dict size $slew_loads] nets" "estimated on the old wires" {*}[slack_lines]]
lassign [worst_slacks] setup hold_fast hold_slow
if {$setup < 0 || $hold_fast < 0 || $hold_slow < 0} {
  error "the repair left setup or hold violations on the old wires, so the design is not routed again"
}

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
set changed {}
set locked {}
set channel [open $reports/eco_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters_before $name]} {
    lappend changed $inst
    puts $channel "$name added $master"
  } elseif {[dict get $masters_before $name] ne $master} {
    lappend changed $inst
    puts $channel "$name [dict get $masters_before $name] $master"
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
close $channel
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF CHANGED NETS
# The nets that gave loads to a clone are routed again as well.
set nets $rewired_nets
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}

dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set channel [open $reports/eco_nets.txt w]
puts $channel [join [dict keys $nets] "\n"]
close $channel

save_database 5_3_eco_repair.odb

# The router can stop on a pin that a new cell left without an access point (DRT-1231), on a net
# that the ECO did not touch. The nets of such pins are then routed again with the others, in up to
# two more tries.
file delete -force $reports/eco_access_pins.txt
for {set try 1} {1} {incr try} {
  if {![catch {child route} message]} {
    break
  }
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [exec cat $reports/eco_route.log]]
  set names [lmap {- name} $pins {set name}]
  if {$try == 3 || [llength $names] == 0} {
    error "the ECO route failed: $message"
  }
  set channel [open $reports/eco_access_pins.txt a]
  puts $channel [join $names "\n"]
  close $channel
  add_lines [list "route try $try stopped on pins without access: [join $names {, }]"]
}
child check
add_lines [list "run time [expr {[clock seconds] - $start}] s"]
