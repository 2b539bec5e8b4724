# Clock trees: scan chains, clk and aclk trees, SRAM clocks, timing repair

set stage_input $::env(RESULTS_DIR)/3_place.odb
source flow/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# Scan chains
source flow/scan_stitch.tcl
global_connect
estimate_parasitics -placement
repair_design

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocked the SRAMs
# well ahead of their registers, so their pins are hung on the register tree
# once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# Trees
# Clock buffers take the Vt of the flops. The tree builder puts the clock
# gates on a tree of their own and delays it to match the registers' tree.
set vt [lindex [split [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0] _] end]
clock_tree_synthesis \
  -buf_list [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12_ASAP7_75t_$vt] \
  -root_buf BUFx12_ASAP7_75t_$vt \
  -sink_clustering_enable \
  -repair_clock_nets

# SRAM clock pins on the register tree
# Each SRAM joins the leaf net with a scan flop nearest its clock pin, among
# the buffered nets of its own clock that reach flops directly, not through
# a clock gate. The distance is taken to the flop and not to the leaf's
# driver, because the pin's wire branches off near that flop.
set sinks_of [dict create]
foreach {pin root} $sram_clocks {
  if {![dict exists $sinks_of $root]} {
    set sinks {}
    set nets [list $root]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend nets $output
          }
        } elseif {[string match SDFH* $master] && $net ne $root} {
          lappend sinks $net {*}[$inst getLocation]
        }
      }
    }
    dict set sinks_of $root $sinks
  }

  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e12
  foreach {net x y} [dict get $sinks_of $root] {
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 501 "no register leaf of [$root getName] for [[$pin getInst] getName]"
  }
  $pin connect $nearest
  utl::info FLW 502 [format "%s clocked from %s, %.1f um from its nearest flop" [[$pin getInst] getName] \
    [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# aclk balanced to clk
# Paths between the two clocks are single-cycle paths at the clk period, so
# the mean arrival at the registers must match. The tree that comes out
# earlier at the slow corner gets buffers between its port and its root,
# until the gap is less than half a buffer's delay.
proc add_clock_delay {clock master index} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  set loads [$port_net getITerms]
  set buffer [odb::dbInst_create $block $master ${clock}_delay_buffer_$index]
  set net [odb::dbNet_create $block ${clock}_delay_$index]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
}

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt]
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
set early [expr {$gap > 0 ? "aclk" : "clk"}]
utl::info FLW 503 [format "mean arrival of clk less aclk at slow: %.1f ps" $gap]

# The first round adds one buffer to measure its delay, and each later round
# the buffers for three quarters of the gap, because timing the whole design
# takes far longer than the edit and later buffers came out slower.
set step 20.0
set added 0
while {abs($gap) > $step / 2 && $added < 40} {
  set count [expr {$added ? max(1, int(0.75 * abs($gap) / $step)) : 1}]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    add_clock_delay $early $delay_master [incr added]
  }
  estimate_parasitics -placement
  set previous $gap
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
  set step [expr {abs($previous - $gap) / $count}]
  utl::info FLW 504 [format "%s delayed by %d buffers, gap %.1f ps" $early $added $gap]
  if {$gap * $previous < 0} {
    break
  }
}

# Constraints on the built trees
# The port budgets count from the registers' mean clock arrival, which only
# now exists, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

source flow/regions.tcl
detailed_placement
estimate_parasitics -placement

# Timing repair at both corners
# Scan enable is free in the flow's constraints, so shift paths get their
# hold buffers here too. Hold is repaired to 10 ps beyond its limit, because
# the routed layout and sign-off's corners, read one at a time, have read a
# few ps worse.
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10

source flow/regions.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
set report $::env(REPORTS_DIR)/4_cts.rpt
report_clock_latency -clocks clk -digits 1 > $report
report_clock_latency -clocks aclk -digits 1 >> $report
report_clock_skew -digits 1 >> $report
set summary [open $report a]
foreach corner {slow fast} {
  puts $summary [format "mean arrival at %s: clk %.1f ps, aclk %.1f ps" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival aclk $corner]]
}
close $summary
report_design_area >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 >> $report

write_db $::env(RESULTS_DIR)/4_cts.odb
