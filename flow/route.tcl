# Fill, detailed routing, and timing on extracted parasitics

set ::clock_tree_built 1
set stage_input $::env(RESULTS_DIR)/5_1_grt.odb
source flow/load.tcl

# Fill and decap
# Every row is filled, mostly with decap cells, ahead of the router, because
# decap cells hold M1 that wires added later would run into. RVT keeps their
# leakage down.
filler_placement [lsearch -all -inline $::env(FILL_CELLS) *_R]
global_connect
check_placement -verbose

# Detailed routing
detailed_route \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.rpt

# Extraction drops the router's patches from the database, so it is written
# first.
write_db $::env(RESULTS_DIR)/5_2_route.odb

# Timing on extracted parasitics
# The kit has one set of extraction rules, which both corners read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_2_route.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_2_route.spef

set report $::env(REPORTS_DIR)/5_2_route.rpt
report_design_area > $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 >> $report
