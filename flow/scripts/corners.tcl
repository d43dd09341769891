# SLOW AND FAST CORNERS
# From the clock tree on, setup and hold are repaired at both corners in one session. The
# corners must exist before any Liberty is read, so this takes the place of the slow-only reading.
proc read_libraries {} {
  if {$::library_messages ne ""} {
    source $::library_messages
  }
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# CLOCK GATES IN SHIFT MODE
# ASAP7's ICG passes its clock only when ENA + !ENA * SE, and OpenSTA reads that condition as
# false once SE is held at 1, so every register behind a gate is left unclocked in shift mode.
# The gates are read from a run-time copy of the library without the condition, as sign-off
# reads them.
proc gate_copy {lib} {
  if {![string match *asap7sc7p5t_SEQ_* $lib]} {
    return $lib
  }
  set file [open $lib]
  set text [read $file]
  close $file
  set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {} text]
  if {$count == 0} {
    error "$lib has no clock gate condition to remove"
  }
  file mkdir $::build/liberty
  set copy $::build/liberty/[file tail $lib]
  set file [open $copy.[pid] w]
  puts -nonewline $file $text
  close $file
  file rename -force $copy.[pid] $copy
  return $copy
}

# The port budgets count from the mean clock arrival, so the SDC is read again once the clocks are
# propagated and the tree has parasitics (none are estimated for an ideal clock's nets). Its input
# delays then take a reference pin, which can't be replaced later in the session.
proc read_constraints_with_tree {} {
  set ::clock_tree_built 1
  read_constraints
  clock_wires
}

# The tree is estimated on its own layers (ASAP7 M5 has 19 ohm/um against the platform's 51 for
# clock wires). Every reading of the platform's RC puts its value back, so this follows each one.
proc clock_wires {} {
  set_routing_layers -signal $::signal_layers -clock $::tree_layers
  set_wire_rc -clock -layers $::tree_rc_layers
}

# SLACK LINES
proc slack_lines {} {
  set unit [sta::unit_scale_abbreviation time]s
  set lines {}
  foreach {check corner} {setup slow hold fast hold slow} {
    set scene [sta::find_scene $corner]
    set min_max [expr {$check eq "setup" ? "max" : "min"}]
    lappend lines [format "%-5s WNS %9.3f %s, TNS %10.3f %s (%s corner)" $check \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] $unit \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]] $unit $corner]
  }
  return $lines
}

proc write_summary {name lines} {
  set channel [open $::reports/$name w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}

# CLOCK ARRIVALS
# Every register on a port path must lie within the limit of its clock's mean arrival at each corner.
# The SDC's own procedure measures the arrivals, midway between early and late as the budgets count them.
proc clock_lines {limit} {
  set unit [sta::unit_scale_abbreviation time]s
  set unbudgeted {clk apb_clk rst_n apb_rst_n scan_en test_mode}
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $unbudgeted} {
      lappend inputs [sta::find_pin [get_full_name $port]]
    }
  }
  set outputs [lmap port [all_outputs] {sta::find_pin [get_full_name $port]}]
  set port_registers {}
  foreach pin [concat [sta::find_fanout_pins $inputs 1 1 0 0 0 0] [sta::find_fanin_pins $outputs 1 1 0 0 0 0]] {
    if {![$pin is_top_level_port]} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }

  set lines {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      set on_port [dict exists $port_registers [get_full_name [$pin instance]]]
      dict for {corner time} $corners {
        dict lappend times $corner [list [sta::time_sta_ui $time] $on_port]
      }
    }
    dict for {corner entries} $times {
      set values [lmap entry $entries {lindex $entry 0}]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set spread 0.0
      set count 0
      foreach entry $entries {
        lassign $entry time on_port
        if {$on_port} {
          incr count
          set spread [expr {max($spread, abs($time - $mean))}]
        }
      }
      if {$spread > $limit} {
        lappend ::spread_misses "$clock $corner"
      }
      lappend lines [format "%-8s %-5s %6d registers, insertion %8.3f to %8.3f, mean %8.3f %s; %5d on port paths within %7.3f of the mean (limit %s)" \
        $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $unit \
        $count $spread $limit]
    }
  }
  return $lines
}

# ARRIVALS BY REGION
# The mean arrival of the free and the gated registers of each region, at each corner. The
# caller names each region's registers by a procedure on the instance name, and gives the
# registers behind a clock gate as a dictionary.
proc region_lines {region_proc gated} {
  set unit [sta::unit_scale_abbreviation time]s
  set sums [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      set kind [expr {[dict exists $gated $name] ? "gated" : "free"}]
      set region [$region_proc $name]
      dict for {corner time} $corners {
        dict lappend sums [list $clock $corner $region] $kind [sta::time_sta_ui $time]
      }
    }
  }
  set lines {}
  foreach key [lsort [dict keys $sums]] {
    lassign $key clock corner region
    set line [format "%-8s %-5s %-10s" $clock $corner $region]
    foreach kind {free gated} {
      set values {}
      foreach {entry_kind time} [dict get $sums $key] {
        if {$entry_kind eq $kind} {
          lappend values $time
        }
      }
      if {[llength $values] == 0} {
        append line [format " %5s %5d %8s" $kind 0 -]
      } else {
        append line [format " %5s %5d %8.3f" $kind [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
      }
    }
    lappend lines "$line $unit"
  }
  return $lines
}

# CELLS
# Utilization counts every cell but fill, decap and taps, over the core less the notch.
proc cell_lines {} {
  set block [ord::get_db_block]
  set cells 0
  set fast 0
  set area 0.0
  set fast_suffix [lindex $::vt_swap 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isEndCap]} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {$fast_suffix ne "" && [string match *$fast_suffix [$master getName]]} {
      incr fast
    }
  }
  set core [$block getCoreArea]
  set notch [notch_box]
  set overlap [expr {max(0, min([$core xMax], [$notch xMax]) - [$core xMin]) * max(0, min([$core yMax], [$notch yMax]) - [$core yMin])}]
  set free_area [expr {([$core dx] * double([$core dy]) - $overlap) / pow([$block getDbUnitsPerMicron], 2)}]
  set lines [list [format "cells %d, area %.1f um2, utilization %.3f of the core less the notch" $cells $area [expr {$area / $free_area}]]]
  if {$fast_suffix ne ""} {
    lappend lines [format "fastest Vt share %.3f of cells (limit %.2f)" [expr {double($fast) / $cells}] $::vt_share_max]
  }
  return $lines
}

# EXTRACTION
# The platform's RC file sets the cut resistances far below the kit's (IHP: 2 ohm against
# 20), and sign-off extracts with the kit's values and scales capacitance at the slow and
# fast corners. The flow's extraction does the same, so that its slack follows sign-off's.
proc extract_corners {name} {
  set file [open $::tech_lef]
  set layer ""
  set cut 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^END\s} $line]} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
  }
  close $file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::build/$name.spef

  set file [open $::build/$name.spef]
  set spef [read $file]
  close $file
  dict for {corner scale} $::extraction_scale {
    if {![regsub -line {^\*C_UNIT 1 } $spef "*C_UNIT $scale " scaled]} {
      error "$name.spef has no line '*C_UNIT 1 PF' to scale"
    }
    set file [open $::build/${name}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $::build/${name}_$corner.spef
  }
}
