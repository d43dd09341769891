source $::env(TISC_ROOT)/flow/scripts/common.tcl
source $::env(TISC_ROOT)/flow/scripts/corners.tcl
source $::env(TISC_ROOT)/flow/scripts/handoff_corners.tcl
set level tisc_$kit

read_corner_libraries $corner_names
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# ABSTRACT
# The notch's own obstructions cover every layer, TopMetal2 and Pad too, so they are dropped from
# this session's copy ahead of the abstract. The LEF script draws the notch afterwards.
set notch [notch_box]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] <= [$notch xMax] && [$box yMax] <= [$notch yMax]} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef -bloat_occupied_layers $build/${level}_raw.lef

# NETLISTS
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isEndCap]
      || [string match -nocase *decap* [$master getName]]} {
    dict set physical_only [$master getName] 1
  }
}
puts "physical-only masters: [lsort [dict keys $physical_only]]"
write_verilog -include_pwr_gnd $build/${level}_physical.v
write_verilog -remove_cells [dict keys $physical_only] $build/${level}.v

# PARASITICS
set extraction_scale $corner_scales
extract_corners $level
file delete $build/$level.spef

# CLOCK ARRIVALS
# The func SDC picks the register nearest each clock's mean arrival at every corner. The hand-off
# SDC names that register, and the report gives the mean arrival at each corner.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TISC_ROOT)/constraints/${level}_func.sdc
set unit [sta::unit_scale_abbreviation time]s
set references {}
set lines {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  lappend references "reference $clock $label"
  lassign [::clock_arrival::measure $clock] name pins means
  set rising [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
  foreach corner $corner_names {
    set mean [sta::time_sta_ui [dict get $means $corner]]
    set reference [sta::time_sta_ui [dict get $rising $clock $corner]]
    lappend lines [format "%-8s %-16s mean arrival %8.3f %s over %d registers, reference %s at %8.3f %s" \
      $clock $corner $mean $unit [dict size $pins] $label $reference $unit]
  }
}
if {[llength $references] != 2} {
  error "expected a reference register for clk and apb_clk, found: $references"
}
set channel [open $build/${level}_references.txt w]
puts $channel [join $references "\n"]
close $channel
write_summary arrivals.txt $lines
