source $::env(TISC_ROOT)/flow/scripts/common.tcl
source $::env(TISC_ROOT)/flow/scripts/corners.tcl

open_database 5_3_eco.odb
set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect

# FINAL DATABASE AND DEF
# Both are written before extraction, which drops the router's patches, and take their
# names once the report is written.
write_db $build/6_final.odb.tmp
write_def $build/6_final.def.tmp

# EXTRACTION
# Each corner reads the parasitics on its own, since one reading leaves the fast corner without them.
set_propagated_clock [all_clocks]
extract_corners 6_final
read_constraints_with_tree

# REPORT
set lines [slack_lines]
lappend lines {*}[clock_lines $port_register_spread]
lappend lines {*}[cell_lines]
lappend lines "antenna nets over the ratio [check_antennas -report_file $reports/antennas_final.txt]"
write_summary final.txt $lines
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $reports/worst_paths_final.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 3 > $reports/worst_hold_final.txt
report_clock_skew -setup -digits 3 > $reports/clock_skew_final.txt
report_clock_skew -hold -digits 3 >> $reports/clock_skew_final.txt
report_cell_usage -file $reports/cell_usage_final.txt

file rename -force $build/6_final.def.tmp $build/6_final.def
file rename -force $build/6_final.odb.tmp $build/6_final.odb
