# Fill, detailed routing, and timing on extracted parasitics

set ::clock_tree_built 1
set stage_input $::env(RESULTS_DIR)/5_1_grt.odb
source flow/load.tcl

# Fill and decap
# Every row is filled, mostly with decap cells, ahead of the router, because
# decap cells hold M1 that wires added later would run into. The filler
# placer wants fillers of every Vt implant in the rows (DPL-0050 with RVT
# alone), so it gets all three.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Grid vias past a stripe's end
# An M7 stripe that ends at the keep-out inside an M8 strap leaves pdngen's
# via array hanging over the stripe's end (the deck's V7.AUX.1). Grid vias
# from V5 up whose cuts are not inside both of their metals are removed.
proc inside {box boxes} {
  foreach other $boxes {
    if {[$box xMin] >= [$other xMin] && [$box xMax] <= [$other xMax] &&
        [$box yMin] >= [$other yMin] && [$box yMax] <= [$other yMax]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  array unset wires
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend wires([[$box getTechLayer] getName]) $box
      }
    }
  }
  set hanging {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      lassign [$box getViaXY] via_x via_y
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] ne "CUT" || [[$layer getLowerLayer] getRoutingLevel] < 5} {
          continue
        }
        set cut [odb::Rect]
        $cut init [expr {[$shape xMin] + $via_x}] [expr {[$shape yMin] + $via_y}] \
          [expr {[$shape xMax] + $via_x}] [expr {[$shape yMax] + $via_y}]
        foreach metal [list [$layer getLowerLayer] [$layer getUpperLayer]] {
          set metal_name [$metal getName]
          if {[info exists wires($metal_name)] && ![inside $cut $wires($metal_name)]} {
            lappend hanging $box
          }
        }
      }
    }
  }
  foreach box [lsort -unique $hanging] {
    lassign [$box getViaXY] via_x via_y
    utl::info FLW 710 [format "removed grid via on %s at (%.3f, %.3f)" $name \
      [expr {double($via_x) / $dbu}] [expr {double($via_y) / $dbu}]]
    odb::dbSBox_destroy $box
  }
}

# Detailed routing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# A marker report after every iteration shows where the router is stuck
# while it still runs.
detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -drc_report_iter_step 1 \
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

report_design_area
set report $::env(REPORTS_DIR)/5_2_route.rpt
set count 0
if {[file exists $::env(REPORTS_DIR)/5_2_route_drc.rpt]} {
  set markers [open $::env(REPORTS_DIR)/5_2_route_drc.rpt]
  set count [regexp -all {violation type} [read $markers]]
  close $markers
}
set summary [open $report w]
puts $summary "router violations: $count"
close $summary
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
