# Final database, netlist, DEF for the GDS, parasitics and final reports

set ::clock_tree_built 1
set stage_input $::env(RESULTS_DIR)/5_4_recover.odb
source flow/load.tcl

set block [ord::get_db_block]

# Fill
# The rows were filled ahead of detailed routing. Any site left empty here
# would leave an n-well without its tap, so the placement check must be clean.
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_final.odb

# Netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/6_final.v

# DEF for the GDS
# The keep-out's routing blockages would come out of the stream as metal, so
# the DEF is written without them. The database keeps them.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(RESULTS_DIR)/6_final.def

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

# Timing
report_design_area
set report $::env(REPORTS_DIR)/6_final.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 1 >> $report
}
report_clock_latency -clocks clk -digits 1 >> $report
report_clock_latency -clocks aclk -digits 1 >> $report
set summary [open $report a]
foreach corner {slow fast} {
  puts $summary [format "mean arrival at %s: clk %.1f ps, aclk %.1f ps" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival aclk $corner]]
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 >> $report
report_cell_usage -file $::env(REPORTS_DIR)/6_cell_usage.rpt

# Static IR drop
# The platform gives M8 and M9 no resistance, which stops the analysis, so
# they take the extraction rules' values. The straps are fed over their
# whole length here, which reads lower than sign-off's feed points.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach {net voltage} [list VDD $::env(WC_VOLTAGE) VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -corner slow -error_file $::env(REPORTS_DIR)/6_ir_$net.rpt
}
