# Global routing, repair on its parasitics, antennas

set ::clock_tree_built 1
set stage_input $::env(RESULTS_DIR)/5_1_balance.odb
source flow/load.tcl
source flow/clock_cells.tcl

# Layers
# Signals and clocks stay on M2 to M7, and M8 and M9 carry only the grid.
# The keep-out's routing blockages on M1 to M7 come with the floorplan.
source $::env(FASTROUTE_TCL)
# Reserves per layer: the detailed router could not clear M2 and M3 when the
# global router filled them to a 15% reserve (run 005), so those keep more
# room and the upper layers, used below a quarter, take the long wires.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The routes are those of the clock balance, read with the database.
if {![grt::have_routes]} {
  utl::error FLW 540 "$stage_input holds no global routes"
}
estimate_parasitics -global_routing

# Electrical repair
# Slew and capacitance are repaired to 20% inside their limits, because run
# 007 left 87 pins over the 320 ps slew limit after extraction that global
# routing had passed.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
legalize_around_clock_cells
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_design.rpt
estimate_parasitics -global_routing

# Timing repair at both corners
# Run 007 lost 44 ps of setup from this estimate to extraction. Its worst
# path read 42 ps slower from clock pin to data pin, mostly on nets above
# 15 fF that the 10% on signal wires now covers in part, and 8 ps worse in
# clock skew. Setup is repaired to 30 ps beyond its limit. Hold lost 7 ps in
# the same step, and sign-off's extraction read hold as the flow's did, so
# hold keeps a 10 ps margin. With 20, repair found 4,058 endpoints here and
# had not finished after 20 minutes.
repair_timing -setup -setup_margin 30
# The platform bars every *xp* cell, the hold buffers too. Those in RVT are
# freed for hold repair, since HB4xp67 gives 2.6 times the delay of a BUFx2
# (34 ps at fast) for 1.4 times its area.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10

# A second electrical repair
# The incremental routes after the first repair left slew misses of up to
# 750 ps on a 2-lane trial, which one more round cleared.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
legalize_around_clock_cells
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_timing.rpt
check_placement -verbose

# Antennas
# The kit's LEFs hold no antenna rules, so this finds nothing on ASAP7
# unless the rules are added.
check_antennas -report_file $::env(REPORTS_DIR)/5_1_antennas.rpt

# Reports
estimate_parasitics -global_routing
report_design_area
set report $::env(REPORTS_DIR)/5_1_grt.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 >> $report

write_db $::env(RESULTS_DIR)/5_1_grt.odb
