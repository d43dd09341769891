set corner $::env(CORNER)
set mode $::env(MODE)
set failures 0
set listed 20

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Worst slew of both edges at every vertex of the pin, late analysis.
proc pin_slew {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew $edge max])}]
    }
  }
  return $worst
}

proc pin_edges {pin direction} {
  set found {}
  foreach vertex [$pin vertices] {
    set edges [$vertex ${direction}_edge_iterator]
    while {[$edges has_next]} {
      lappend found [$edges next]
    }
    $edges finish
  }
  return $found
}

proc net_driver {pin} {
  if {![$pin is_driver]} {
    foreach edge [pin_edges $pin in] {
      if {[$edge role] eq "wire"} {
        set pin [$edge from_pin]
      }
    }
  }
  if {[$pin is_top_level_port]} {
    return "port [get_full_name $pin]"
  }
  set instance [$pin instance]
  return "[plain [get_full_name $instance]] ([get_property $instance ref_name])"
}

# CLOCK NETWORK
# From the clock's sources through nets and combinational arcs that the timer holds in its clock
# network. Register clock pins end the search, because clock-to-output arcs are not followed.
proc clock_network {clock} {
  set pins [$clock sources]
  set seen {}
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    if {[dict exists $seen $pin] || ![sta::is_clock $pin]} {
      continue
    }
    dict set seen $pin 1
    foreach edge [pin_edges $pin out] {
      if {[$edge role] in {wire combinational} && ![$edge is_disabled_constant] && ![$edge is_disabled_constraint]} {
        lappend pins [$edge to_pin]
      }
    }
  }
  return [dict keys $seen]
}

# port, buffer (buffers and inverters), gate (passes the clock and checks an enable against it),
# logic (passes the clock without a check, as a mux), register, or other (the clock ends on a data
# pin). The output of a gate or of logic is of the kind of the input that passes the clock.
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [[$pin instance] liberty_cell]
  if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
    return buffer
  }
  if {[$pin is_driver]} {
    foreach edge [pin_edges $pin in] {
      if {[$edge role] eq "combinational" && [sta::is_clock [$edge from_pin]]} {
        return [pin_kind [$edge from_pin]]
      }
    }
    return other
  }
  set roles [lmap edge [pin_edges $pin out] { $edge role }]
  if {"Reg Clk to Q" in $roles || "Latch En to Q" in $roles} {
    return register
  }
  if {"combinational" in $roles} {
    return [expr {"setup" in $roles ? "gate" : "logic"}]
  }
  return other
}

if {[catch {

  # INPUTS
  set database $::env(FINAL_DB)
  set spef $::env(SPEF)
  set sdc $::env(SDC)
  foreach file [list $database $spef $sdc] {
    if {![file isfile $file] || ![file readable $file]} {
      error "cannot read $file"
    }
  }

  # LIBERTY
  # The corner's Liberty as the flow lists it. The ASAP7 sequential files are read from copies in
  # BUILD_DIR without the clock gate's condition, so that shift mode is clocked through the gates.
  source $::env(TISC_ROOT)/flow/scripts/common.tcl
  source $::env(TISC_ROOT)/flow/scripts/handoff_corners.tcl
  if {$corner ni $corner_names} {
    error "$::kit has no corner $corner, only $corner_names"
  }
  set role [lindex {slow typical fast} [lsearch $corner_names $corner]]
  read_corner_libraries [list $corner]

  # DATABASE
  read_db $database
  # The tree builder escapes the slashes of the names under a kept module
  # (clkbuf_0_u_control\/u_apb_registers\/register_clk), and the extraction names them with plain
  # slashes. The names are made plain in memory, or every such net would go unannotated.
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[regsub -all {\\/} $name / flat] && ![$object rename $flat]} {
      error "cannot rename $name to $flat, which is taken"
    }
  }

  # CLOCK-PATH LIMITS
  # write_sdc leaves the clocks' slew limits out, so they are taken from the SDC's calls as it is
  # read. A clock with separate rise and fall limits is held to the smaller one.
  set limits {}
  rename ::sta::set_slew_limit_clk ::sta::sdc_slew_limit_clk
  proc ::sta::set_slew_limit_clk {clock edges path side slew} {
    if {$path eq "clk" && $side eq "max"} {
      set name [get_name $clock]
      if {$edges eq "rise_fall"} {
        dict set ::limits $name [dict create rise $slew fall $slew]
      } else {
        dict set ::limits $name $edges $slew
      }
    }
    ::sta::sdc_slew_limit_clk $clock $edges $path $side $slew
  }

  # CONSTRAINTS
  foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
    set ::env($name) $value
  }
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  source $sdc
  # An ideal clock would give every pin of its tree the ideal transition.
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }

  # PARASITICS
  # The extraction divides with '|' and keeps '/' inside names, so its own divider is used.
  set channel [open $spef]
  set header [read $channel 4096]
  close $channel
  if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
    error "$spef has no DIVIDER line in its header"
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot read the report of report_parasitic_annotation"
  }
  set unannotated_pins {}
  foreach line [split $text \n] {
    if {[string match " *" $line]} {
      dict set unannotated_pins [plain [string trim $line]] 1
    }
  }
  puts "parasitics: $unannotated unannotated and $partial partially unannotated drivers in the design"

  # SLEWS
  sta::find_delays
  set typical_bar ""
  if {$role eq "typical"} {
    set typical_bar [expr {$::env(TYPICAL_BAR_PS) * 1e-12}]
  }
  set checked 0
  set worst {0.0 "" ""}
  set over_counts [dict create limit 0 bar 0]
  set register_pins [llength [all_registers -clock_pins]]
  if {[llength [all_clocks]] == 0} {
    fail "$corner $mode: the SDC defines no clock"
  }
  foreach clock [all_clocks] {
    set label [get_name $clock]
    set pins [clock_network $clock]
    if {[llength $pins] == 0} {
      fail "$corner $mode $label: no pin found in the clock network"
      continue
    }

    set counts [dict create port 0 buffer 0 gate 0 logic 0 register 0 other 0]
    set kind_worst {}
    set slews {}
    set missing {}
    foreach pin $pins {
      set name [plain [get_full_name $pin]]
      set kind [pin_kind $pin]
      set slew [pin_slew $pin]
      dict incr counts $kind
      if {![dict exists $kind_worst $kind] || $slew > [dict get $kind_worst $kind]} {
        dict set kind_worst $kind $slew
      }
      lappend slews [list $slew $name [net_driver $pin]]
      if {[$pin is_driver] && [dict exists $unannotated_pins $name] && "wire" in [lmap edge [pin_edges $pin out] { $edge role }]} {
        lappend missing $name
      }
    }
    foreach name [lrange [lsort $missing] 0 [expr {$listed - 1}]] {
      fail "$corner $mode $label: the net of $name has no parasitics in $spef"
    }
    if {[llength $missing] > $listed} {
      fail "$corner $mode $label: [llength $missing] clock nets without parasitics, the first $listed listed"
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    incr checked [llength $pins]
    if {[lindex $slews 0 0] > [lindex $worst 0]} {
      set worst [lindex $slews 0]
    }
    puts "clock $label: [llength $pins] pins ([join [lmap {kind count} $counts { list $kind $count }] {, }]),\
      [dict get $counts register] of the design's $register_pins register clock pins"
    puts "clock $label: worst [ps [lindex $slews 0 0]] ps at [lindex $slews 0 1]\
      ([join [lmap {kind slew} $kind_worst { list $kind [ps $slew] }] {, }] ps)"

    set bars {}
    if {[dict exists $limits $label]} {
      set limit [tcl::mathfunc::min {*}[dict values [dict get $limits $label]]]
      lappend bars limit "the SDC limit of [ps $limit] ps" $limit
    } else {
      fail "$corner $mode $label: the SDC sets no clock-path slew limit (set_max_transition -clock_path)"
    }
    if {$typical_bar ne ""} {
      lappend bars bar "the typical bar of [ps $typical_bar] ps" $typical_bar
    }
    foreach {bar what value} $bars {
      set over {}
      foreach entry $slews {
        if {[lindex $entry 0] <= $value} {
          break
        }
        lappend over $entry
      }
      foreach entry [lrange $over 0 [expr {$listed - 1}]] {
        lassign $entry slew name driver
        fail "$corner $mode $label: [ps $slew] ps at $name, net driven by $driver, over $what"
      }
      if {[llength $over] > $listed} {
        fail "$corner $mode $label: [llength $over] pins over $what, the worst $listed listed"
      }
      dict incr over_counts $bar [llength $over]
    }
  }

  # SUMMARY
  if {$checked == 0} {
    error "no pin checked"
  }
  set summary "RESULT $corner $mode: $checked pins, worst [ps [lindex $worst 0]] ps at [lindex $worst 1]"
  if {[dict size $limits] == 0} {
    append summary ", no SDC limit"
  } else {
    set stated [lmap {label edges} $limits { format "%s %s ps" $label [ps [tcl::mathfunc::min {*}[dict values $edges]]] }]
    append summary ", SDC limit [join $stated {, }], [dict get $over_counts limit] over"
  }
  if {$typical_bar ne ""} {
    append summary ", typical bar [ps $typical_bar] ps, [dict get $over_counts bar] over"
  }
  puts $summary

} message]} {
  fail "$corner $mode: $message"
}
exit [expr {$failures > 0}]
