source $::env(TISC_ROOT)/flow/scripts/common.tcl
set level tisc_$kit
set abstract [expr {[info exists ::env(ABSTRACT)] ? $::env(ABSTRACT) : "$::env(HANDOFF_DIR)/$level.lef"}]

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# TECHNOLOGY RULES
# Read from the kit's technology LEF itself rather than from the database. A kit that names no
# model uses OXIDE1.
set rule_layers {}
set models {}
set layer ""
foreach line [split [read_text $tech_lef] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*ANTENNAMODEL\s+(\S+)\s*;} $line -> model]} {
    dict set models $model 1
  } elseif {[regexp {^\s*ANTENNA\w*RATIO\s} $line] && $layer ni $rule_layers} {
    lappend rule_layers $layer
  }
}
set models [expr {[dict size $models] ? [dict keys $models] : "OXIDE1"}]
if {[llength $models] != 1} {
  puts "FAIL antenna: $tech_lef names the models $models, and the test knows one model only"
  exit 1
}
set model [lindex $models 0]

# ABSTRACT
# Every antenna statement of each pin, with the model named last ahead of it.
set abstract_text [read_text $abstract]
set statements [regexp -all -line {^\s*ANTENNA} $abstract_text]
set pins {}
set pin ""
foreach line [split $abstract_text "\n"] {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    dict set pins $pin {}
    set current ""
  } elseif {$pin ne "" && $line eq "  END $pin"} {
    set pin ""
  } elseif {$pin eq "" || ![regexp {^\s*ANTENNA} $line]} {
  } elseif {[regexp {^\s*ANTENNAMODEL\s+(\S+)\s*;\s*$} $line -> current]} {
  } elseif {[regexp {^\s*(ANTENNA\w+)\s+(\S+)(?:\s+LAYER\s+(\S+))?\s*;\s*$} $line -> keyword value layer]
            && [string is double -strict $value]} {
    dict lappend pins $pin [list $keyword $value $layer $current]
  } else {
    dict lappend pins $pin [list unread $line {} {}]
  }
}
if {[dict size $pins] == 0} {
  puts "FAIL antenna: $abstract has no pin"
  exit 1
}

if {$rule_layers eq ""} {
  if {$statements > 0} {
    puts "FAIL antenna: the technology has no antenna rules, yet $abstract gives antenna data in $statements lines"
    exit 1
  }
  puts "PASS antenna: $level has no antenna rules in [file tail $tech_lef] and no antenna statement in [file tail $abstract]"
  exit 0
}

# CELL AREAS
# Gate and diffusion areas of each cell pin, from the cell LEFs. Where a pin gives several, the
# largest is taken, as the antenna checker does.
set gate_areas {}
set diffusion_areas {}
proc keep_largest {name key area} {
  upvar $name areas
  if {![dict exists $areas $key] || [dict get $areas $key] < $area} {
    dict set areas $key $area
  }
}

foreach lef $cell_lefs {
  set macro ""
  set pin ""
  foreach line [split [read_text $lef] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
      set pin_model OXIDE1
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set pin_model OXIDE1
    } elseif {[regexp {^\s*ANTENNAMODEL\s+(\S+)} $line -> pin_model]} {
    } elseif {[regexp {^\s*ANTENNAGATEAREA\s+(\S+)} $line -> area] && $pin_model eq $model} {
      keep_largest gate_areas $macro/$pin $area
    } elseif {[regexp {^\s*ANTENNADIFFAREA\s+(\S+)} $line -> area]} {
      keep_largest diffusion_areas $macro/$pin $area
    }
  }
}
if {[dict size $gate_areas] == 0} {
  puts "FAIL antenna: the cell LEFs $cell_lefs give no $model gate area"
  exit 1
}

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# WIRE SHAPES
# Each segment is rebuilt from the wire's codes at the layer's or the rule's width, and carried
# past each end by half that width unless the point gives its own extension. Min-area patches are
# kept in the wire's data as four offsets from the last point, under odb's codes for RECT (14) and
# operand (11).
proc add_rect {layer rect} {
  upvar shapes shapes
  dict lappend shapes [$layer getName] $rect
}

proc segment {layer half from to} {
  upvar shapes shapes
  lassign $from x1 y1 extension1
  lassign $to x2 y2 extension2
  if {$extension1 eq ""} {
    set extension1 $half
  }
  if {$extension2 eq ""} {
    set extension2 $half
  }
  if {$x1 == $x2 && $y1 == $y2} {
    return
  }
  if {$x1 == $x2} {
    if {$y1 > $y2} {
      lassign [list $y2 $extension2 $y1 $extension1] y1 extension1 y2 extension2
    }
    add_rect $layer [list [expr {$x1 - $half}] [expr {$y1 - $extension1}] [expr {$x1 + $half}] [expr {$y2 + $extension2}]]
  } elseif {$y1 == $y2} {
    if {$x1 > $x2} {
      lassign [list $x2 $extension2 $x1 $extension1] x1 extension1 x2 extension2
    }
    add_rect $layer [list [expr {$x1 - $extension1}] [expr {$y1 - $half}] [expr {$x2 + $extension2}] [expr {$y1 + $half}]]
  } else {
    error "a diagonal segment on [$layer getName]"
  }
}

proc half_width {layer rule} {
  if {$rule ne "NULL" && $rule ne ""} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      return [expr {[$layer_rule getWidth] / 2}]
    }
  }
  return [expr {[$layer getWidth] / 2}]
}

proc net_shapes {net} {
  set shapes {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        add_rect [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      set rule ""
      set half [half_width $layer $rule]
      set point {}
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set rule [[$decoder getRule] getNonDefaultRule]
      set half [half_width $layer $rule]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set next [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
      if {$point ne ""} {
        segment $layer $half $point $next
      }
      set point $next
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lassign $point x y
      foreach box [$via getBoxes] {
        add_rect [$box getTechLayer] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
      set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
      set half [half_width $layer $rule]
      set point [list $x $y]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      if {[lmap k {0 1 2 3} {expr {[$wire getOpcode [expr {$index + $k}]] & 0x1F}}] ne {14 11 11 11} || $point eq ""} {
        error "a patch that cannot be read"
      }
      lassign $point x y
      lassign [lmap k {0 1 2 3} {$wire getData [expr {$index + $k}]}] left bottom right top
      add_rect $layer [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
    } elseif {$opcode != $odb::dbWireDecoder_ITERM && $opcode != $odb::dbWireDecoder_BTERM} {
      error "code $opcode, which the test does not rebuild"
    }
  }
  return $shapes
}

proc union_area {rects} {
  set edges [lsort -integer -unique [concat [lmap rect $rects {lindex $rect 0}] [lmap rect $rects {lindex $rect 2}]]]
  set area 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} {
        lappend spans [list $y1 $y2]
      }
    }
    set covered 0
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$top eq "" || $low >= $top} {
        incr covered [expr {$high - $low}]
        set top $high
      } elseif {$high > $top} {
        incr covered [expr {$high - $top}]
        set top $high
      }
    }
    set area [expr {$area + wide($covered) * ($right - $left)}]
  }
  return $area
}

# The abstract gives areas to 1e-6 um2, so a printed value must lie within half of that.
proc matches {printed expected} {
  return [expr {abs($printed - $expected) <= 0.5e-6 + 1e-9}]
}

proc area_text {value} {
  return [string trimright [string trimright [format %.6f $value] 0] .]
}

proc statement {keyword layer} {
  return [expr {$layer eq "" ? $keyword : "$keyword on $layer"}]
}

# COMPARISON
set failed 0
set compared 0
set counts [dict create gate 0 diffusion 0 metal 0 cut 0]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  incr compared
  if {![dict exists $pins $name]} {
    puts "FAIL antenna: $name is missing from $abstract"
    incr failed
    continue
  }
  set net [$bterm getNet]
  set problems {}

  # Database figures
  set expected [dict create]
  set gate 0.0
  set diffusion 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set key [$master getName]/[[$iterm getMTerm] getName]
    set direction [[$iterm getMTerm] getIoType]
    if {$direction eq "INPUT" && [$master getType] ne "CORE_ANTENNACELL" && ![dict exists $gate_areas $key]} {
      lappend problems "reaches $key, which has no gate area in the cell LEFs"
    }
    if {$direction eq "OUTPUT" && ![dict exists $diffusion_areas $key]} {
      lappend problems "is driven by $key, which has no diffusion area in the cell LEFs"
    }
    if {[dict exists $gate_areas $key]} {
      set gate [expr {$gate + [dict get $gate_areas $key]}]
    }
    if {[dict exists $diffusion_areas $key]} {
      set diffusion [expr {$diffusion + [dict get $diffusion_areas $key]}]
    }
  }
  if {$gate > 0} {
    dict set expected ANTENNAGATEAREA {} $gate
  }
  if {$diffusion > 0} {
    dict set expected ANTENNADIFFAREA {} $diffusion
  }
  if {[catch {net_shapes $net} shapes]} {
    lappend problems "has a wire that cannot be rebuilt ($shapes)"
    set shapes {}
  }
  dict for {layer_name rects} $shapes {
    set type [[[ord::get_db_tech] findLayer $layer_name] getType]
    set keyword [dict get {ROUTING ANTENNAPARTIALMETALAREA CUT ANTENNAPARTIALCUTAREA} $type]
    dict set expected $keyword $layer_name [expr {[union_area $rects] / double($micron) ** 2}]
  }

  # Abstract figures
  set written [dict create]
  foreach entry [dict get $pins $name] {
    lassign $entry keyword value layer under
    if {$keyword eq "unread"} {
      lappend problems "has a line that cannot be read ([string trim $value])"
    } elseif {[dict exists $written $keyword $layer]} {
      lappend problems "gives [statement $keyword $layer] twice"
    } elseif {$keyword eq "ANTENNAGATEAREA" && $under ne $model} {
      lappend problems "gives ANTENNAGATEAREA under [expr {$under eq "" ? "no ANTENNAMODEL" : $under}], not $model"
    } else {
      dict set written $keyword $layer $value
    }
  }

  dict for {keyword by_layer} $expected {
    dict for {layer area} $by_layer {
      if {![dict exists $written $keyword $layer]} {
        lappend problems "has no [statement $keyword $layer] (database [area_text $area] um2)"
      } elseif {![matches [dict get $written $keyword $layer] $area]} {
        lappend problems "gives [statement $keyword $layer] [dict get $written $keyword $layer] (database [area_text $area] um2)"
      }
    }
  }
  dict for {keyword by_layer} $written {
    dict for {layer area} $by_layer {
      if {![dict exists $expected $keyword $layer]} {
        lappend problems "gives [statement $keyword $layer] $area (database none)"
      }
    }
  }

  if {$problems ne ""} {
    puts "FAIL antenna: $name [join $problems {, }]"
    incr failed
    continue
  }
  foreach {kind keyword} {gate ANTENNAGATEAREA diffusion ANTENNADIFFAREA metal ANTENNAPARTIALMETALAREA cut ANTENNAPARTIALCUTAREA} {
    if {[dict exists $written $keyword]} {
      dict incr counts $kind [dict size [dict get $written $keyword]]
    }
  }
}

set extra [lmap name [dict keys $pins] {
  expr {[$block findBTerm $name] eq "NULL" ? $name : [continue]}
}]
if {$extra ne ""} {
  puts "FAIL antenna: $abstract has pins that the database lacks, as [lrange $extra 0 2]"
  incr failed
}
if {$failed > 0} {
  exit 1
}
puts "PASS antenna: $compared signal pins of $level match the database, $model gate area on [dict get $counts gate],\
  diffusion area on [dict get $counts diffusion], metal area on [dict get $counts metal] and cut area on\
  [dict get $counts cut] pin layers"
