source $::env(TISC_ROOT)/flow/scripts/common.tcl
source $::env(TISC_ROOT)/flow/scripts/handoff_corners.tcl
set level tisc_$kit
set views $::env(HANDOFF_DIR)
set side $::env(SIDE)
set abstract [expr {[info exists ::env(ABSTRACT)] ? $::env(ABSTRACT) : "$views/$level.lef"}]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# OUTLINE AT RTL FREEZE
# Die and notch in um from the die's southwest corner, as given in the Cumbres-TISC
# specification, section Floorplan, RTL freeze. The last is the top layer of the block's grid.
lassign [dict get {
  asap7  {139.266 132.840 46.440 33.210 M9}
  sg13g2 {1598.880 1519.560 532.800 378.000 TopMetal1}
} $kit] die_width die_height notch_x notch_y grid_layer

# HAND-OFF SDC FIGURES
set file [open $views/${level}_func.sdc]
set sdc [read $file]
close $file
set periods {}
foreach {match name period} [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+) } $sdc] {
  dict set periods $name $period
}
if {[dict size $periods] != 2 || ![regexp -line {^set_load (\S+) \[all_outputs\]$} $sdc -> output_load]} {
  error "${level}_func.sdc gives no clocks or output load that the test can read"
}

# BOUNDARY CONSTRAINTS
# Both sides get the same: every port at 0 against its own clock, the hand-off SDC's case
# analysis and hold exceptions, and no derate, uncertainty or driving cell. The crossings are cut,
# since they are no boundary paths. The resets are timed as clocked inputs, because the model's
# recovery arcs already hold the clock's insertion, which set_max_delay -ignore_clock_latency
# would then count wrongly.
proc port_clock {name} {
  if {[regexp {^(apb_|scan_(in|out)\[1[45]\])} $name]} {
    return apb_clk
  }
  return clk
}

proc boundary_constraints {} {
  dict for {name period} $::periods {
    create_clock -name $name -period $period [get_ports $name]
  }
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk apb_clk scan_en test_mode}} {
      continue
    }
    if {[sta::port_direction $port] eq "input"} {
      set_input_delay 0 -clock [port_clock $name] $port
    } else {
      set_output_delay 0 -clock [port_clock $name] $port
    }
  }
  set_load $::output_load [all_outputs]
  set_false_path -hold -from [get_ports rst_n]
  set_false_path -hold -from [get_ports apb_rst_n]
  set_false_path -from [get_clocks clk] -to [get_clocks apb_clk]
  set_false_path -from [get_clocks apb_clk] -to [get_clocks clk]
  sta::set_recovery_removal_checks_enabled 1
}

# Worst slack through each data port, setup and hold, in the session's time unit.
proc port_slacks {} {
  set slacks {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk apb_clk scan_en test_mode}} {
      continue
    }
    dict set ::directions $name [sta::port_direction $port]
    foreach {check property} {setup slack_max hold slack_min} {
      set slack [get_property $port $property]
      # An input that reaches no register reads 0 rather than no slack.
      if {$slack == 0.0 && [llength [find_timing_paths -from $port -path_delay [string range $property 6 end]]] == 0} {
        set slack none
      }
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        set slack none
      }
      dict set slacks [list $name $check] $slack
    }
  }
  return $slacks
}

# TOP LEVEL
# The block at its die size, placed at the origin of a top whose ports pass straight through.
proc build_top {} {
  global kit level views abstract
  if {$kit eq "asap7"} {
    # OpenROAD adds no layer from a second LEF once the technology is read: it drops OVERLAP
    # without an error and then refuses the abstract. The supplement's layer is therefore put
    # ahead of the first layer of a run-time copy of the kit's technology LEF.
    set supplement $views/${level}_overlap.lef
    if {![file exists $supplement]} {
      error "the ASAP7 hand-off has no OVERLAP supplement $supplement"
    }
    set file [open $supplement]
    set text [read $file]
    close $file
    if {![regexp -line {^LAYER OVERLAP\n(?:.*\n)*?END OVERLAP\n} $text layer]} {
      error "$supplement declares no layer OVERLAP"
    }
    set file [open $::tech_lef]
    set stock [read $file]
    close $file
    if {![regexp -indices -line {^LAYER } $stock first]} {
      error "$::tech_lef has no layer"
    }
    set start [lindex $first 0]
    set file [open $::build/technology.lef w]
    puts -nonewline $file "[string range $stock 0 [expr {$start - 1}]]$layer\n[string range $stock $start end]"
    close $file
    read_lef $::build/technology.lef
  } else {
    read_lef $::tech_lef
  }
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $abstract
  set master [[ord::get_db] findMaster tisc]
  if {$master eq "NULL"} {
    error "$abstract has no macro tisc"
  }

  set buses {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set direction [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      set high [expr {[dict exists $buses $bus] ? max($bit, [lindex [dict get $buses $bus] 1]) : $bit}]
      dict set buses $bus [list $direction $high]
    } else {
      dict set buses $name [list $direction -1]
    }
  }
  set ports {}
  set connections {}
  dict for {name entry} $buses {
    lassign $entry direction high
    lappend ports [expr {$high < 0 ? "$direction $name" : "$direction \[$high:0\] $name"}]
    lappend connections ".$name\($name\)"
  }
  set file [open $::build/handoff_top.v w]
  puts $file "module handoff_top (\n  [join $ports ",\n  "]\n);\n  tisc u_tisc (\n    [join $connections ",\n    "]\n  );\nendmodule"
  close $file
  read_verilog $::build/handoff_top.v
  link_design handoff_top

  initialize_floorplan -die_area [list 0 0 [$master getWidth] [$master getHeight]] -core_area \
    [list 0 0 [$master getWidth] [$master getHeight]] -site $::site
  set inst [[ord::get_db_block] findInst u_tisc]
  $inst setLocation 0 0
  $inst setPlacementStatus FIRM
  return $inst
}

proc um {value} {
  return [format %.3f [expr {$value / double([ord::microns_to_dbu 1])}]]
}

if {$side eq "notch"} {
  set inst [build_top]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set master [$inst getMaster]
  lassign [$inst getLocation] origin_x origin_y
  set notch_right [ord::microns_to_dbu $notch_x]
  set notch_top [ord::microns_to_dbu $notch_y]
  set notch_text "(0, 0) to ([format %.3f $notch_x], [format %.3f $notch_y])"

  # SIZE
  if {[um [$master getWidth]] != [format %.3f $die_width] || [um [$master getHeight]] != [format %.3f $die_height]} {
    fail "outline: the abstract is [um [$master getWidth]] x [um [$master getHeight]] um, the frozen die $die_width x $die_height um"
  }

  # OBSTRUCTIONS IN TOP COORDINATES
  set boxes {}
  foreach obstruction [$master getObstructions] {
    dict lappend boxes [[$obstruction getTechLayer] getName] [list \
      [expr {[$obstruction xMin] + $origin_x}] [expr {[$obstruction yMin] + $origin_y}] \
      [expr {[$obstruction xMax] + $origin_x}] [expr {[$obstruction yMax] + $origin_y}]]
  }

  # OVERLAP OUTLINE
  # The outline must leave the notch open and cover the rest, which is sampled just outside
  # each wall of the notch, at the die's corners and in the middle of both arms.
  if {[$tech findLayer OVERLAP] eq "NULL"} {
    fail "notch: the technology has no OVERLAP layer"
  } elseif {![dict exists $boxes OVERLAP]} {
    fail "notch: the abstract draws no outline on OVERLAP, so the chip sees a full rectangle over $notch_text"
  } else {
    set step [ord::microns_to_dbu 0.01]
    set width [$master getWidth]
    set height [$master getHeight]
    set samples [list [list [expr {$notch_right + $step}] [expr {$notch_top / 2}]] \
      [list [expr {$notch_right / 2}] [expr {$notch_top + $step}]] \
      [list [expr {$width - $step}] $step] [list $step [expr {$height - $step}]] \
      [list [expr {$width - $step}] [expr {$height - $step}]] \
      [list [expr {($notch_right + $width) / 2}] [expr {$notch_top / 2}]] \
      [list [expr {$width / 2}] [expr {($notch_top + $height) / 2}]]]
    foreach sample $samples {
      lassign $sample x y
      set covered 0
      foreach box [dict get $boxes OVERLAP] {
        lassign $box left bottom right top
        if {$left < $x && $x < $right && $bottom < $y && $y < $top} {
          set covered 1
        }
      }
      if {!$covered} {
        fail "notch: OVERLAP leaves ([um $x], [um $y]) open, outside the notch $notch_text"
      }
    }
  }

  # LAYERS
  # Every routing layer from the first to the top of the grid is obstructed outside the notch,
  # and nothing above it is, so the chip keeps TopMetal2 on IHP.
  set grid_level [[$tech findLayer $grid_layer] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    set level_number [$layer getRoutingLevel]
    if {$name eq "OVERLAP"} {
      set level_number 0
    } elseif {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {$level_number > $grid_level} {
      if {[dict exists $boxes $name]} {
        fail "layers: the abstract obstructs $name, which is left to the chip"
      }
      continue
    }
    if {$level_number > 0 && ![dict exists $boxes $name]} {
      fail "layers: the abstract leaves $name free over the block"
      continue
    }
    foreach box [expr {[dict exists $boxes $name] ? [dict get $boxes $name] : {}}] {
      lassign $box left bottom right top
      if {$left < $notch_right && $bottom < $notch_top} {
        fail "notch: $name is obstructed inside $notch_text, from ([um $left], [um $bottom])"
        break
      }
    }
  }

  # PINS
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry xMin] < $notch_right && [$geometry yMin] < $notch_top} {
          fail "notch: pin [$mterm getName] lies inside $notch_text"
        }
      }
    }
  }

  # FEED POINTS
  # The supply pins must be the points that sign-off feeds the IR-drop analysis from.
  set file [open $::env(TISC_ROOT)/signoff/$level.sources.toml]
  set sources [read $file]
  close $file
  foreach net {VDD VSS} {
    if {![regexp [format {sources\.%s = \[\n((?:  \[[^\n]*\],\n)*)\]} $net] $sources -> rows]} {
      fail "supply: signoff/$level.sources.toml has no list of $net feed points"
      continue
    }
    set expected [lsort [lmap {match layer x y} [regexp -all -inline {\["(\S+)", ([0-9.]+), ([0-9.]+)\]} $rows] {
      format "%s %.3f %.3f" $layer $x $y
    }]]
    set found {}
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend found [format "%s %.3f %.3f" [[$geometry getTechLayer] getName] \
          [um [expr {([$geometry xMin] + [$geometry xMax]) / 2.0}]] \
          [um [expr {([$geometry yMin] + [$geometry yMax]) / 2.0}]]]
      }
    }
    set found [lsort $found]
    if {$found ne $expected} {
      fail "supply: $net has [llength $found] pins, and signoff/$level.sources.toml [llength $expected] feed points that differ from them"
    } else {
      puts "supply: $net [llength $found] pins at the feed points of signoff/$level.sources.toml"
    }
  }

  if {$failures == 0} {
    puts "PASS notch: $notch_text is open on OVERLAP and on every layer of the block, the outline is ${die_width} x ${die_height} um"
  }
} elseif {$side eq "flat"} {
  set corner $::env(CORNER)
  read_corner_libraries [list $corner]
  read_db $::env(HANDOFF_DB)

  # The SPEF is read after set_load, which it would otherwise leave out of the delays.
  boundary_constraints
  read_spef $views/${level}_$corner.spef
  set file [open $build/flat_$corner.txt w]
  dict for {key slack} [port_slacks] {
    puts $file "[join $key] $slack"
  }
  close $file
  puts "flat: [dict size [port_slacks]] port figures at $corner"
} elseif {$side eq "abstract"} {
  set corner $::env(CORNER)
  set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$views/${level}_$corner.lib"}]
  read_liberty $model
  build_top
  boundary_constraints

  # COMPARISON
  # Input checks and the launch to each output are compared within the tolerance. The model
  # keeps one clock-to-output delay, the late one, for hold too, so the hold side of the
  # outputs is reported and not judged. The output arcs move each port net's own capacitance
  # from its driver into the table over the load, which the curvature of the driver's delay
  # turns into up to 2.0 ps (ASAP7) and 6.5 ps (IHP) at the slow corner, so the tolerance is
  # 5 ps and 10 ps.
  set tolerance [dict get {asap7 5.0 sg13g2 0.010} $kit]
  set unit [sta::unit_scale_abbreviation time]s
  set file [open $build/flat_$corner.txt]
  set flat {}
  foreach line [split [string trim [read $file]] "\n"] {
    if {![regexp {^(\S+) (setup|hold) (\S+)$} $line -> port check slack]} {
      error "flat_$corner.txt: line not understood: $line"
    }
    dict set flat [list $port $check] $slack
  }
  close $file
  set directions {}
  set model_slacks [port_slacks]
  set compared 0
  set largest 0.0
  set largest_at ""
  set output_hold 0.0
  set largest_input 0.0
  dict for {key flat_slack} $flat {
    lassign $key port check
    if {![dict exists $model_slacks $key]} {
      fail "$corner: the model has no port $port"
      continue
    }
    set model_slack [dict get $model_slacks $key]
    set output [expr {[dict get $directions $port] eq "output"}]
    if {$flat_slack eq "none" && $model_slack eq "none"} {
      continue
    }
    if {$model_slack eq "none"} {
      fail "$corner: $port $check has no path through the model, flat slack $flat_slack $unit"
      continue
    }
    if {$flat_slack eq "none"} {
      fail "$corner: $port $check has a path through the model only, slack $model_slack $unit"
      continue
    }
    set difference [expr {$model_slack - $flat_slack}]
    if {$output && $check eq "hold"} {
      set output_hold [expr {max($output_hold, $difference)}]
      continue
    }
    incr compared
    if {!$output} {
      set largest_input [expr {max($largest_input, abs($difference))}]
    }
    if {abs($difference) > abs($largest)} {
      set largest $difference
      set largest_at "$port $check"
    }
    if {abs($difference) > $tolerance} {
      fail [format "%s: %s %s slack %.4f %s through the model, %.4f flat, off by more than %s" \
        $corner $port $check $model_slack $unit $flat_slack $tolerance]
    }
  }
  if {$compared == 0} {
    fail "$corner: no boundary path was compared"
  }
  puts [format "%s: %d boundary checks compared, largest difference %.4f %s (%s), tolerance %s %s" \
    $corner $compared $largest $unit $largest_at $tolerance $unit]
  puts [format "%s: largest difference at an input %.4f %s" $corner $largest_input $unit]
  puts [format "%s: the model's hold at the outputs is at most %.4f %s above the flat block's" \
    $corner $output_hold $unit]
  if {$failures == 0} {
    puts "PASS $corner: the model times every boundary path as the flat block does"
  }
} else {
  error "SIDE must be notch, flat or abstract, not $side"
}

if {$failures > 0} {
  puts "$failures failures"
  exit 1
}
