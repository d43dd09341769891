source $::env(TISC_ROOT)/flow/scripts/common.tcl
source $::env(TISC_ROOT)/flow/scripts/corners.tcl

open_database 3_4_detail.odb
set block [ord::get_db_block]
clock_wires

# CLOCK TREE
# The tree gets no rule of its own here, because repair_timing can stop on one (ODB-0445).
# The route stage gives trunk and branches their double width and spacing.
set cells_before [llength [$block getInsts]]
repair_clock_inverters
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance -repair_clock_nets -apply_ndr none
set tree_cells [expr {[llength [$block getInsts]] - $cells_before}]

# GATE DELAYS
if {$gate_delay ne ""} {
  lassign $gate_delay delay_cell clock_pin_name gate_patterns
  set delayed 0
  foreach gate [get_cells -hierarchical $gate_patterns] {
    set clock_pin [get_pins [get_full_name $gate]/$clock_pin_name]
    set net [get_nets -of_objects $clock_pin]
    insert_buffer -buffer_cell $delay_cell -net [get_full_name $net] -load_pins $clock_pin \
      -buffer_name [string map {/ _ [ _ ] _ . _} [get_full_name $gate]]_delay
    incr delayed
  }
  if {$delayed != [llength [get_cells -hierarchical $gate_patterns]] || $delayed == 0} {
    error "gate delays: $delayed buffers for [llength [get_cells -hierarchical $gate_patterns]] gates"
  }
  puts "gate delays: $delayed buffers of $delay_cell"
}

# LEGALIZATION
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
read_constraints_with_tree
set lines [list "clock tree cells added: $tree_cells"]
lappend lines {*}[clock_lines $port_register_spread]
lappend lines {*}[slack_lines]
write_summary clock_tree.txt $lines
report_clock_skew -setup -digits 3 > $reports/clock_skew.txt
report_clock_skew -hold -digits 3 >> $reports/clock_skew.txt
report_cts -out_file $reports/cts.txt

save_database 4_1_cts.odb
