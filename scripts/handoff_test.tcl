source $::env(TISC_ROOT)/flow/scripts/common.tcl
source $::env(TISC_ROOT)/flow/scripts/handoff_corners.tcl
source $::env(TISC_ROOT)/flow/scripts/handoff_boundary.tcl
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

# TEST POINTS
# The first and last point of every range, the typical point that the hand-off SDC states, and
# one point halfway between two table points. Data slew and load move together.
set clock_slews $::env(MODEL_CLOCK_SLEWS)
set data_slews $::env(MODEL_DATA_SLEWS)
set loads $::env(MODEL_LOADS)
set middle [expr {[llength $data_slews] / 2}]
proc halfway {points index} {
  return [expr {([lindex $points [expr {$index - 1}]] + [lindex $points $index]) / 2.0}]
}
set test_points [list \
  [list first [lindex $clock_slews 0] [lindex $data_slews 0] [lindex $loads 0]] \
  [list typical {*}$::env(MODEL_TYPICAL)] \
  [list halfway [halfway $clock_slews 1] [halfway $data_slews $middle] [halfway $loads $middle]] \
  [list last [lindex $clock_slews end] [lindex $data_slews end] [lindex $loads end]]]

# Slacks of every pass at every test point, keyed {POINT PASS PORT CHECK EDGE}.
proc test_slacks {mode pairs} {
  set slacks {}
  foreach pass [mode_passes $mode $pairs] {
    apply_pass $mode $pass
    foreach point $::test_points {
      lassign $point name clock_slew data_slew load
      set_point $mode $clock_slew $data_slew $load
      dict for {key slack} [pass_slacks $mode $pass] {
        dict set slacks [list $name {*}$key] $slack
      }
    }
    restore_pass $mode $pass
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
  set mode $::env(MODE)
  read_corner_libraries [list $corner]
  read_db $::env(HANDOFF_DB)
  boundary_constraints $mode [mode_periods $views/${level}_$mode.sdc]
  read_spef $views/${level}_$corner.spef
  set slacks [test_slacks $mode [through_pairs $mode]]
  set file [open $build/flat_${corner}_$mode.txt w]
  dict for {key slack} $slacks {
    puts $file [list $key $slack]
  }
  close $file
  puts "flat: [dict size $slacks] boundary figures at $corner in $mode mode"
} elseif {$side eq "abstract"} {
  set corner $::env(CORNER)
  set mode $::env(MODE)
  set late [expr {[info exists ::env(MODEL_LATE)] ? $::env(MODEL_LATE) : "$views/${level}_${corner}_${mode}_late.lib"}]
  set early [expr {[info exists ::env(MODEL_EARLY)] ? $::env(MODEL_EARLY) : "$views/${level}_${corner}_${mode}_early.lib"}]
  set label "$corner $mode"

  # STATED BOUND AND PIN RULES
  set bounds {}
  foreach {side_name file_name} [list late $late early $early] {
    set file [open $file_name]
    set text [read $file]
    close $file
    if {![regexp {pessimism at table points and midpoints at most ([0-9]+\.[0-9]+)} $text -> bound]} {
      error "$file_name states no pessimism bound"
    }
    lappend bounds $bound
    set pins [regexp -all -inline {pin\("[^"]+"\) \{\n      direction : input;} $text]
    set rules [regexp -all -inline [format {max_transition : %s;} [lindex $data_slews end]] $text]
    if {[llength $rules] != [llength $pins] - 2} {
      fail "$label: $side_name library has [llength $rules] max_transition rules of [lindex $data_slews end] on [expr {[llength $pins] - 2}] data inputs"
    }
    set outputs [regexp -all -inline {pin\("[^"]+"\) \{\n      direction : output;} $text]
    set limits [regexp -all -inline {max_capacitance : [0-9.]+;} $text]
    if {[llength $limits] != [llength $outputs]} {
      fail "$label: $side_name library has [llength $limits] max_capacitance rules on [llength $outputs] outputs"
    }
  }
  set bound [tcl::mathfunc::max {*}$bounds]

  read_liberty -max $late
  read_liberty -min $early
  build_top
  boundary_constraints $mode [mode_periods $views/${level}_$mode.sdc]

  # COMPARISON
  # Optimism is the model's slack above the flat block's, pessimism the amount below it.
  set unit [sta::unit_scale_abbreviation time]s
  set file [open $build/flat_${corner}_$mode.txt]
  set flat {}
  foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] != 2 || [llength [lindex $line 0]] != 5} {
      error "flat_${corner}_$mode.txt: line not understood: $line"
    }
    dict set flat {*}$line
  }
  close $file
  # The model is timed through the flat block's port-to-port pairs, so that a missing arc shows.
  set pairs {}
  dict for {key slack} $flat {
    lassign [lindex $key 1] kind input output
    if {$kind eq "pair"} {
      lappend pairs [list $input $output]
    }
  }
  set model_slacks [test_slacks $mode [lsort -unique $pairs]]
  set compared 0
  set optimism 0.0
  set optimism_at ""
  set pessimism 0.0
  set pessimism_at ""
  dict for {key flat_slack} $flat {
    set where [join [lrange $key 1 end]]
    set port [lindex $key end-2]
    set check [lindex $key end-1]
    if {![dict exists $model_slacks $key]} {
      fail "$label: the model has no figure for $where"
      continue
    }
    set model_slack [dict get $model_slacks $key]
    if {$flat_slack eq "none" && $model_slack eq "none"} {
      continue
    }
    if {$model_slack eq "none"} {
      fail "$label: $port $check has no path through the model ($where), flat slack $flat_slack $unit"
      continue
    }
    if {$flat_slack eq "none"} {
      fail "$label: $port $check has a path through the model only ($where), slack $model_slack $unit"
      continue
    }
    incr compared
    set difference [expr {$model_slack - $flat_slack}]
    if {$difference > $optimism} {
      set optimism $difference
      set optimism_at "$where at point [lindex $key 0]"
    }
    if {-$difference > $pessimism} {
      set pessimism [expr {-$difference}]
      set pessimism_at "$where at point [lindex $key 0]"
    }
    if {$difference > 0} {
      fail [format "%s: %s %s slack %.5f %s through the model, %.5f flat, optimistic by %.5f (%s at point %s)" \
        $label $port $check $model_slack $unit $flat_slack $difference $where [lindex $key 0]]
    } elseif {-$difference > $bound} {
      fail [format "%s: %s %s slack %.5f %s through the model, %.5f flat, pessimistic by %.5f, above the bound %s (%s at point %s)" \
        $label $port $check $model_slack $unit $flat_slack [expr {-$difference}] $bound $where [lindex $key 0]]
    }
  }
  foreach key [dict keys $model_slacks] {
    if {![dict exists $flat $key] && [dict get $model_slacks $key] ne "none"} {
      fail "$label: the model has a figure that the flat block lacks: [join $key]"
    }
  }
  if {$compared == 0} {
    fail "$label: no boundary path was compared"
  }
  puts [format "%s: %d boundary checks at %d points, largest optimism %.5f %s%s, largest pessimism %.5f %s%s, bound %s %s" \
    $label $compared [llength $test_points] $optimism $unit [expr {$optimism_at eq "" ? "" : " ($optimism_at)"}] \
    $pessimism $unit [expr {$pessimism_at eq "" ? "" : " ($pessimism_at)"}] $bound $unit]
  if {$failures == 0} {
    puts "PASS $label: the models are nowhere optimistic and within their bound at every boundary check"
  }
} else {
  error "SIDE must be notch, flat or abstract, not $side"
}

if {$failures > 0} {
  puts "$failures failures"
  exit 1
}
