# Placement: global placement, pins, electrical repair and legalization

set stage_input $::env(RESULTS_DIR)/2_floorplan.odb
source flow/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)

# Every port that switches gets its own buffer next to the pin.
buffer_ports -buffer_cell [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]

# Global placement
# A first pass without pins lets the pins move to their cells, then the
# placement is redone with timing and routability.
set padding [list -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)]
global_placement -skip_io -density $::env(PLACE_DENSITY) {*}$padding
source flow/pins.tcl
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 2 -min_distance 0.5
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) {*}$padding
write_db $::env(RESULTS_DIR)/3_1_place_global.odb

# Lane regions off
# The regions have placed the lanes by now, so they are taken off, and
# legalization and later repair move cells only locally. (With placement
# padding, which run 011 had, the legalizer also crashed in its padding check
# on the cells of a region: signal 11 in PlacementDRC::checkPadding.)
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
report_floating_nets

# Legalization
# A second repair catches the nets that legalization lengthened, and the few
# buffers it adds are legalized in place.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers that repair inserted get their supply pins here.
global_connect
estimate_parasitics -placement

# Reports
report_design_area
set report $::env(REPORTS_DIR)/3_place.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

write_db $::env(RESULTS_DIR)/3_place.odb
