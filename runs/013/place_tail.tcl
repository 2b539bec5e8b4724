# Tail of flow/place.tcl from the lane regions on, started from a global placement
set stage_input $::env(TAIL_INPUT)
source flow/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)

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

# Free sites beside the cells at the SRAM columns
# Without padding, run 012's router left 1,758 markers at its first iteration
# in the channel south of the columns against run 011's 795 with one free
# site on each side of every cell, and 559 against 420 in the strips beside
# the columns. Padding everywhere had cost placement setup and M2 and M3
# room, so only the cells whose middle lies in those strips or in that
# channel, MACRO_ROW_DEPTH deep, get CELL_PAD_IN_SITES_MACRO_STRIPS sites on
# each side.
set dbu [$block getDbUnitsPerMicron]
set depth [expr {round($::env(MACRO_ROW_DEPTH) * $dbu)}]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set merged {}
foreach column [lsort -integer -index 0 $columns] {
  lassign $column low high bottom top
  if {[llength $merged] && $low <= [lindex $merged end 1]} {
    lassign [lindex $merged end] last_low last_high last_bottom last_top
    lset merged end [list $last_low [expr {max($last_high, $high)}] [expr {min($last_bottom, $bottom)}] \
      [expr {max($last_top, $top)}]]
  } else {
    lappend merged $column
  }
}
set column_bottom [tcl::mathfunc::min {*}[lmap column $merged {lindex $column 2}]]
set column_top [tcl::mathfunc::max {*}[lmap column $merged {lindex $column 3}]]
set channel_low [expr {[lindex $merged 0 0] - $depth}]
set channel_high [expr {[lindex $merged end 1] + $depth}]
set padded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set near 0
  if {$y >= $column_bottom - $depth && $y < $column_bottom && $x >= $channel_low && $x <= $channel_high} {
    set near 1
  }
  foreach column $merged {
    lassign $column low high
    if {$y >= $column_bottom && $y <= $column_top && (($x >= $low - $depth && $x < $low) || ($x > $high && $x <= $high + $depth))} {
      set near 1
    }
  }
  if {$near} {
    lappend padded $inst
  }
}
# Cells are padded by handle, since set_placement_padding -instances takes
# names, and get_cells missed 2,357 of 11,470 names with escaped brackets.
foreach inst $padded {
  dpl::set_padding_inst $inst $::env(CELL_PAD_IN_SITES_MACRO_STRIPS) $::env(CELL_PAD_IN_SITES_MACRO_STRIPS)
}
utl::info FLW 304 "[llength $padded] cells beside the SRAM columns padded by $::env(CELL_PAD_IN_SITES_MACRO_STRIPS) sites"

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
