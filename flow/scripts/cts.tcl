source $::env(TISC_ROOT)/flow/scripts/common.tcl
source $::env(TISC_ROOT)/flow/scripts/corners.tcl

open_database 3_4_detail.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
clock_wires

# REGIONS
# Each region of the floorplan gets its own tap. A sink belongs to the first region whose pattern
# matches its instance name.
set regions {
  selector   {^u_selector/ ^u_history/}
  estimator  {^u_backend/estimator/}
  correctors {^u_backend/}
  shuffle    {^u_shuffle/}
  lanes      {^g_lane}
  control    {.}
}

proc region_of {name} {
  foreach {region patterns} $::regions {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        return $region
      }
    }
  }
}

# PLACEMENT LIMITS
set core [$block getCoreArea]
set notch [notch_box]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set notch_x [expr {[$notch xMax] + 2 * $row_height}]
set notch_y [expr {[$notch yMax] + 2 * $row_height}]

# Keeps a point inside the core and out of the notch, moving it to the nearer wall.
proc legal_point {x y} {
  set x [expr {max([$::core xMin], min([$::core xMax], $x))}]
  set y [expr {max([$::core yMin], min([$::core yMax], $y))}]
  if {$x < $::notch_x && $y < $::notch_y} {
    if {$::notch_x - $x < $::notch_y - $y} {
      set x $::notch_x
    } else {
      set y $::notch_y
    }
  }
  return [list $x $y]
}

proc place_centred {inst x y} {
  lassign [legal_point $x $y] x y
  $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [expr {round($y - $::row_height / 2)}]
  return [list $x $y]
}

# TREE CELLS
# A node is an input pin with its location: {iterm x y}. New cells start at the smallest size, or
# at trunk_buffer on the trunk, and are sized once the whole tree is in place. A cell's output net
# takes the cell's name with _net: where a net and an instance share a name, OpenSTA reads that
# net's nodes in a SPEF as pins of the instance and drops them (STA-1652), which took 0.4 to
# 0.5 ns of wire off IHP's clock arrivals after extraction in run release-13.
set tree_cells {}

proc new_driver {name master nodes} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  lassign [centroid $nodes] x y
  lassign [place_centred $inst $x $y] x y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm $::tree_output] connect $net
  foreach node $nodes {
    set iterm [lindex $node 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::tree_cells $inst
  return [list [$inst findITerm $::tree_input] $x $y]
}

proc centroid {nodes} {
  set x 0.0
  set y 0.0
  foreach node $nodes {
    set x [expr {$x + [lindex $node 1]}]
    set y [expr {$y + [lindex $node 2]}]
  }
  return [list [expr {$x / [llength $nodes]}] [expr {$y / [llength $nodes]}]]
}

# A gate's name made fit for the names of its tree cells and nets. The escapes of the bus brackets
# go too, because a backslash before another character breaks the SPEF that the flow reads back.
proc plain_name {name} {
  string map {\\ {} / _ [ _ ] _ . _} $name
}

proc pin_node {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# CLUSTERS
# Splits the nodes into the fewest groups of at most size nodes, halving along the longer side
# of their spread, so that each group is compact and all groups are about equally full.
proc groups_of {nodes size} {
  set count [expr {([llength $nodes] + $size - 1) / $size}]
  return [bisect $nodes $count $size]
}

proc bisect {nodes count size} {
  if {$count <= 1} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_spread >= $y_spread ? 1 : 2}]
  set sorted [lsort -real -index $axis $nodes]
  set first_count [expr {$count / 2}]
  set first_size [expr {round(double([llength $nodes]) * $first_count / $count)}]
  set first_size [expr {min($first_size, $first_count * $size)}]
  set first_size [expr {max($first_size, [llength $nodes] - ($count - $first_count) * $size)}]
  return [concat [bisect [lrange $sorted 0 $first_size-1] $first_count $size] \
    [bisect [lrange $sorted $first_size end] [expr {$count - $first_count}] $size]]
}

# LEVELS
# Nodes wait in a dictionary by the number of stages that must lie below them: 0 for a register,
# the depth of its own subtree plus one for a clock gate. Each level drives the nodes due at it,
# so every register of a clock sees the same number of stages from the port. A gate's subtree
# has at least its leaf level, so that no gate drives registers itself.
proc build_levels {prefix waiting top_count min_level} {
  set level 0
  set nodes {}
  while {1} {
    if {[dict exists $waiting $level]} {
      lappend nodes {*}[dict get $waiting $level]
      dict unset waiting $level
    }
    if {[dict size $waiting] == 0 && [llength $nodes] <= $top_count && $level >= $min_level} {
      return [list $nodes $level]
    }
    if {[llength $nodes] == 0} {
      incr level
      continue
    }
    set size [expr {$level == 0 ? $::leaf_size : $::tree_fanout}]
    set drivers {}
    set index 0
    foreach group [groups_of $nodes $size] {
      lappend drivers [new_driver ${prefix}_l${level}_$index [lindex $::tree_buffers 0] $group]
      incr index
    }
    set nodes $drivers
    incr level
  }
}

# SINKS
set tree_input [lindex $tree_pins 0]
set tree_output [lindex $tree_pins 1]
set gate_masters [lmap gate $clock_gate_pins {lindex $gate 0}]
set gated_registers [dict create]
set gate_registers [dict create]
set free_registers [dict create]
set region_registers [dict create]
set tap_pins [dict create]
set tree_gates {}

proc is_gate {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  foreach pattern $::gate_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc gate_output {inst} {
  foreach gate $::clock_gate_pins {
    lassign $gate master clock_pin gated_pin
    if {[string match $master [[$inst getMaster] getName]]} {
      return [$inst findITerm $gated_pin]
    }
  }
}

set lines {}
foreach clock_port $tree_clocks {
  set root_net [[$block findBTerm $clock_port] getNet]
  set sinks [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set by_region [dict create]

  # GATE SUBTREES
  # A gate's registers hang below it in one subtree, which the gate drives through at most
  # gate_fanout nodes. The gate moves to the middle of those nodes.
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set region [region_of [$inst getName]]
    if {![is_gate $iterm]} {
      dict lappend by_region $region 0 [pin_node $iterm]
      dict lappend free_registers "$clock_port $region" $iterm
      dict lappend region_registers "$clock_port $region" $iterm
      continue
    }
    lappend tree_gates $inst
    set gated_net [[gate_output $inst] getNet]
    set registers {}
    foreach load [$gated_net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[is_gate $load]} {
        error "[[$inst getName]] drives another clock gate, [[$load getInst] getName]"
      }
      lappend registers [pin_node $load]
      dict set gated_registers [[$load getInst] getName] [$inst getName]
      dict lappend gate_registers $iterm $load
      dict lappend region_registers "$clock_port $region" $load
    }
    set prefix clock_[plain_name [$inst getName]]
    lassign [build_levels $prefix [dict create 0 $registers] $gate_fanout 1] top depth
    foreach node $top {
      set load [lindex $node 0]
      $load disconnect
      $load connect $gated_net
    }
    place_centred $inst {*}[centroid $top]
    dict lappend by_region $region [expr {$depth + 1}] [pin_node $iterm]
  }

  # REGION TREES
  set taps {}
  set depth 0
  dict for {region waiting} $by_region {
    set grouped [dict create]
    foreach {height node} $waiting {
      dict lappend grouped $height $node
    }
    lassign [build_levels clock_${clock_port}_$region $grouped 1 0] top region_depth
    dict set taps $region [list [lindex $top 0] $region_depth]
    set depth [expr {max($depth, $region_depth)}]
  }

  # TRUNK
  # Every tap is padded up to the deepest region's level, then reached from the trunk's centre by
  # the same number of repeaters, so that every register of the clock has the same number of
  # stages from the port.
  set centre [centroid [lmap {region tap} $taps {lindex $tap 0}]]
  lassign [legal_point {*}$centre] centre_x centre_y
  set branches {}
  dict for {region tap} $taps {
    lassign $tap node region_depth
    for {set level $region_depth} {$level < $depth} {incr level} {
      set node [new_driver clock_${clock_port}_${region}_pad$level [lindex $tree_buffers 0] [list $node]]
    }
    dict set tap_pins "$clock_port $region" [lindex $node 0]
    lassign $node - x y
    set length [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    dict set branches $region [list $node [expr {max(0, int(ceil($length / ($trunk_step * $dbu))) - 1)}]]
  }
  set repeaters [tcl::mathfunc::max {*}[lmap {region branch} $branches {lindex $branch 1}]]
  set centre_loads {}
  dict for {region branch} $branches {
    lassign $branch node
    lassign $node - x y
    for {set index $repeaters} {$index > 0} {incr index -1} {
      set fraction [expr {double($index) / ($repeaters + 1)}]
      set point [list {} [expr {$centre_x + ($x - $centre_x) * $fraction}] [expr {$centre_y + ($y - $centre_y) * $fraction}]]
      set node [new_driver clock_${clock_port}_branch_${region}_$index $trunk_buffer [list $node]]
      lset node 1 [lindex $point 1]
      lset node 2 [lindex $point 2]
      place_centred [[lindex $node 0] getInst] [lindex $point 1] [lindex $point 2]
    }
    lappend centre_loads $node
  }
  set node [new_driver clock_${clock_port}_centre $trunk_buffer $centre_loads]

  # The spine runs from a root buffer at the port to the centre, its repeaters spread evenly on the
  # way. The root keeps the port's own net short, because the port's driver is weak.
  set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  set length [expr {abs($pin_x - $centre_x) + abs($pin_y - $centre_y)}]
  set spine [expr {max(0, int(ceil($length / ($trunk_step * $dbu))) - 1)}]
  for {set index 1} {$index <= $spine} {incr index} {
    set fraction [expr {double($index) / ($spine + 1)}]
    set node [new_driver clock_${clock_port}_spine_$index $trunk_buffer [list $node]]
    place_centred [[lindex $node 0] getInst] [expr {$centre_x + ($pin_x - $centre_x) * $fraction}] \
      [expr {$centre_y + ($pin_y - $centre_y) * $fraction}]
  }
  set node [new_driver clock_${clock_port}_root $trunk_buffer [list $node]]
  place_centred [[lindex $node 0] getInst] $pin_x $pin_y
  [lindex $node 0] connect $root_net

  set stages [expr {$depth + $repeaters + 2 + $spine}]
  lappend lines [format "%-8s %5d sinks, %d regions, %d stages from the port: %d in the deepest region, %d on each branch, centre, %d on the spine, root" \
    $clock_port [llength $sinks] [dict size $taps] $stages $depth $repeaters $spine]
  dict for {region tap} $taps {
    lappend lines [format "%-8s   region %-10s depth %d" $clock_port $region [lindex $tap 1]]
  }
}
global_connect

# SIZING
# Each tree cell and clock gate takes the smallest size whose slew at the slow corner stays under
# the target at every load pin. Gates are sized too, because ASAP7's ICGx1 reached 130 ps on a
# gate subtree's two top buffers, and its registers arrived late enough that the gates were hung
# high in the tree. Every cell over the target moves up one size in each round, and the wires are
# estimated again between rounds, because a new cell leaves its nets without wire parasitics.
# The clock nets get wire parasitics only once the SDC has been read with the tree built.
read_constraints_with_tree

proc output_iterm {inst} {
  if {$inst in $::tree_gates} {
    return [gate_output $inst]
  }
  return [$inst findITerm $::tree_output]
}

proc load_iterms {inst} {
  lmap iterm [[[output_iterm $inst] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [load_iterms $inst] {
    set pin [sta::find_pin [$iterm getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Leaf drivers, whose loads are registers, take the leaf target. Every other tree cell, and every
# gate, drives tree cells or gates and takes the faster upper target, which shortens the insertion
# delay at little cost, since those cells are few.
proc slew_target {inst} {
  foreach iterm [load_iterms $inst] {
    if {[[$iterm getInst] getName] in $::tree_cell_names || [is_gate $iterm]} {
      return [lindex $::tree_slew_target 1]
    }
  }
  return [lindex $::tree_slew_target 0]
}

proc cells_over_target {} {
  estimate_parasitics -placement
  set ::tree_cell_names [lmap inst $::tree_cells {$inst getName}]
  set over {}
  foreach inst [concat $::tree_cells $::tree_gates] {
    if {[worst_load_slew $inst] > [slew_target $inst]} {
      lappend over $inst
    }
  }
  return $over
}

proc size_tree {} {
  for {set round 1} {$round <= 2 * [llength $::tree_buffers]} {incr round} {
    set resized 0
    foreach inst [cells_over_target] {
      set sizes [expr {$inst in $::tree_gates ? $::gate_sizes : $::tree_buffers}]
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$index < 0} {
        error "[$inst getName] is a [[$inst getMaster] getName], which is not among the sizes $sizes"
      }
      if {$index < [llength $sizes] - 1} {
        replace_cell [$inst getName] [lindex $sizes $index+1]
        incr resized
      }
    }
    puts "sizing round $round: $resized cells one size up"
    if {$resized == 0} {
      return
    }
  }
}
size_tree

# GATES BY ARRIVAL
# A gate's registers must arrive with the free registers of its region at the slow corner, or by
# the gate's own skew after them. A gate whose registers are late by more than half the stage that
# drives it takes its clock one stage higher, and one whose registers are early by as much gets a
# buffer ahead of its clock pin. The tree is sized again after each round.
proc arrival {iterm} {
  get_property [sta::find_pin [$iterm getName]] arrival_max_rise
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc gate_region {clock_pin} {
  foreach key [dict keys $::free_registers] {
    lassign $key clock_port region
    if {$region eq [region_of [[$clock_pin getInst] getName]] && [string match clock_${clock_port}_* [gate_root_net $clock_pin]]} {
      return $key
    }
  }
}

# The name of the first tree net above a clock pin that belongs to a region tree or the trunk.
proc gate_root_net {clock_pin} {
  set net [$clock_pin getNet]
  while {![regexp {^clock_(clk|apb_clk)_} [$net getName]]} {
    set net [[[[$net getFirstOutput] getInst] findITerm $::tree_input] getNet]
  }
  return [$net getName]
}

# The skew that a gate's registers are meant to have after their region's free registers
proc skew_of {gate_name} {
  foreach {pattern skew} $::gate_skew {
    if {[string match $pattern $gate_name]} {
      return $skew
    }
  }
  return 0.0
}

proc gates_by_arrival {pass} {
  global gate_registers free_registers tree_cells tree_input tree_buffers moves
  set changed 0
  for {set round 1} {$round <= 3} {incr round} {
    set moved 0
    dict for {clock_pin registers} $gate_registers {
      set key [gate_region $clock_pin]
      set free [expr {[dict exists $free_registers $key] ? [dict get $free_registers $key] : {}}]
      if {[llength $free] == 0} {
        continue
      }
      set gate_name [[$clock_pin getInst] getName]
      set late [expr {[mean_arrival $registers] - [mean_arrival $free] - [skew_of $gate_name]}]
      set driver [[$clock_pin getNet] getFirstOutput]
      set driver_inst [$driver getInst]
      set stage [expr {[arrival $driver] - [arrival [$driver_inst findITerm $tree_input]]}]
      set upper [[$driver_inst findITerm $tree_input] getNet]
      if {$late > $stage / 2 && $driver_inst in $tree_cells && [$upper getFirstOutput] ne "NULL"} {
        $clock_pin disconnect
        $clock_pin connect $upper
        lappend moves [format "pass %d round %d: %s up from %s, registers %.3f late" $pass $round $gate_name [$driver_inst getName] $late]
        if {[llength [lmap iterm [[$driver getNet] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] == 0} {
          set empty [$driver getNet]
          set tree_cells [lsearch -all -inline -not -exact $tree_cells $driver_inst]
          odb::dbInst_destroy $driver_inst
          odb::dbNet_destroy $empty
        }
        incr moved
      } elseif {-$late > $stage / 2} {
        set net [$clock_pin getNet]
        set node [new_driver clock_[plain_name $gate_name]_delay${pass}_$round [lindex $tree_buffers 0] \
          [list [pin_node $clock_pin]]]
        [lindex $node 0] connect $net
        lappend moves [format "pass %d round %d: %s one stage down, registers %.3f early" $pass $round $gate_name [expr {-$late}]]
        incr moved
      }
    }
    if {$moved == 0} {
      break
    }
    incr changed $moved
    size_tree
  }
  return $changed
}

# REGIONS BY ARRIVAL
# Every region of a clock should arrive with the latest one, or by its own skew after it. A region
# whose free registers are early by more than pad_fraction of a pad's delay gets one more pad ahead
# of its tap in each round. Gates then follow their region's free registers again, until neither
# step changes the tree. A kit without pad_fraction pads at half a pad.
if {![info exists pad_fraction]} {
  set pad_fraction 0.5
}

proc regions_by_arrival {pass} {
  global region_registers free_registers tap_pins tree_cells tree_buffers pads
  set changed 0
  for {set round 1} {$round <= 4} {incr round} {
    set means [dict map {key registers} $region_registers {
      set free [expr {[dict exists $free_registers $key] ? [dict get $free_registers $key] : $registers}]
      set region [lindex $key 1]
      expr {[mean_arrival $free] - ([dict exists $::region_skew $region] ? [dict get $::region_skew $region] : 0.0)}
    }]
    set padded 0
    dict for {key mean} $means {
      lassign $key clock_port region
      set latest [tcl::mathfunc::max {*}[dict values [dict filter $means key "$clock_port *"]]]
      set tap [dict get $tap_pins $key]
      set net [$tap getNet]
      set node [new_driver clock_${clock_port}_${region}_balance${pass}_$round [lindex $tree_buffers 0] [list [pin_node $tap]]]
      [lindex $node 0] connect $net
      set delay [expr {[arrival $tap] - [arrival [lindex $node 0]]}]
      if {$latest - $mean > $delay * $::pad_fraction} {
        dict set tap_pins $key [lindex $node 0]
        lappend pads [format "pass %d round %d: %s %s %.3f early, pad of %.3f" $pass $round $clock_port $region [expr {$latest - $mean}] $delay]
        incr padded
      } else {
        set inst [[lindex $node 0] getInst]
        set new_net [$tap getNet]
        $tap disconnect
        $tap connect $net
        set tree_cells [lsearch -all -inline -not -exact $tree_cells $inst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $new_net
      }
    }
    if {$padded == 0} {
      break
    }
    incr changed $padded
    size_tree
  }
  return $changed
}

set moves {}
set pads {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set changed [gates_by_arrival $pass]
  incr changed [regions_by_arrival $pass]
  if {$changed == 0} {
    break
  }
}

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
read_constraints_with_tree

proc master_lines {title insts} {
  set counts [dict create]
  foreach inst $insts {
    dict incr counts [[$inst getMaster] getName]
  }
  set lines [list "$title: [llength $insts]"]
  dict for {master count} $counts {
    lappend lines [format "  %-28s %5d" $master $count]
  }
  return $lines
}

proc count_over_target {insts} {
  set count 0
  foreach inst $insts {
    if {[worst_load_slew $inst] > [slew_target $inst]} {
      incr count
    }
  }
  return $count
}

lappend lines {*}[master_lines "clock tree cells added" $tree_cells]
lappend lines {*}[master_lines "clock gates" $tree_gates]
set tree_cell_names [lmap inst $tree_cells {$inst getName}]
lappend lines "tree cells over their slew target (leaf, upper: $tree_slew_target): [count_over_target $tree_cells]"
lappend lines "clock gates over the upper target: [count_over_target $tree_gates]"
lappend lines "region pads by arrival: [llength $pads]"
foreach pad $pads {
  lappend lines "  $pad"
}
lappend lines "clock gates moved by arrival: [llength $moves]"
foreach move $moves {
  lappend lines "  $move"
}
lappend lines {*}[clock_lines $port_register_spread]
lappend lines "mean arrival of the free and the gated registers by region"
lappend lines {*}[region_lines region_of $gated_registers]
lappend lines {*}[slack_lines]
write_summary clock_tree.txt $lines
report_clock_skew -setup -digits 3 > $reports/clock_skew.txt
report_clock_skew -hold -digits 3 >> $reports/clock_skew.txt

# A port register outside the spread stops the flow here. The database is kept under another
# name for study.
if {[info exists spread_misses]} {
  save_database 4_1_cts_spread.odb
  error "port registers outside the spread of $port_register_spread: [join $spread_misses {, }]"
}
save_database 4_1_cts.odb
