source $::env(TISC_ROOT)/flow/scripts/common.tcl
source $::env(TISC_ROOT)/flow/scripts/corners.tcl

open_database 4_2_timing.odb
set block [ord::get_db_block]
clock_wires
set_propagated_clock [all_clocks]

# TREE RULE
# Nets that drive only tree buffers are the trunk and branches. The router keeps them on the
# tree layers, and leaves stay on the signal layers with the default rule.
create_ndr -name clock_tree {*}$tree_rule
set tree_ndr [$block findNonDefaultRule clock_tree]
set tree_nets 0
foreach net [sta::find_all_clk_nets] {
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[[$iterm getInst] getMaster] getName] in $tree_buffers} {
        incr buffers
      }
    }
  }
  if {$loads > 0 && $buffers == $loads} {
    $net setNonDefaultRule $tree_ndr
    incr tree_nets
  }
}
puts "clock tree rule on $tree_nets nets"

# GLOBAL ROUTE
foreach adjustment $layer_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}
# The router's messages bypass with_output_to_variable, so its log is kept by tee.
proc route_overflow {log} {
  if {![regexp {Final congestion report:\n(.*\nTotal[^\n]*)} $log -> congestion]} {
    error "the global router printed no congestion report"
  }
  regexp {Total\s.*\s(\d+)\s*$} $congestion -> overflow
  return [list $congestion $overflow]
}
tee -variable route_log {
  global_route -allow_congestion -verbose -congestion_report_file $reports/congestion_route.rpt
}
lassign [route_overflow $route_log] congestion overflow
estimate_parasitics -global_routing
read_constraints_with_tree
set lines [list $congestion "overflow $overflow" "at global route" {*}[slack_lines]]

# REPAIR ON ROUTE PARASITICS
# Setup is repaired by sizing alone. New buffers can start the chains that the timing stage
# removes, and on paths that can't be met the buffering moves cycled for over 20 minutes.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
tee -variable route_log {
  global_route -end_incremental -allow_congestion -verbose -congestion_report_file $reports/congestion_repair.rpt
}
lassign [route_overflow $route_log] congestion overflow
# The incremental router runs none of the extra rounds that clear overflow, and a few
# overflowed edges after repair made antenna repair drop the routes (EST-0005). A full
# route clears them.
if {$overflow > 0} {
  tee -variable route_log {
    global_route -allow_congestion -verbose -congestion_report_file $reports/congestion_repair.rpt
  }
  lassign [route_overflow $route_log] congestion overflow
}
estimate_parasitics -global_routing
lappend lines "overflow after repair $overflow" "after repair" {*}[slack_lines]

# ANTENNAS
if {$diode_cell ne ""} {
  repair_antennas $diode_cell -iterations 5 -ratio_margin 30
  check_placement -verbose
}
set antenna_nets [check_antennas -report_file $reports/antennas_route.txt]
estimate_parasitics -global_routing

# REPORT
lappend lines "after antenna repair, $antenna_nets nets over the ratio" {*}[slack_lines] {*}[cell_lines]
write_summary route.txt $lines
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  -digits 3 > $reports/worst_paths_route.txt
if {$overflow > 0} {
  error "global routing left $overflow overflow"
}

save_database 5_1_route.odb
