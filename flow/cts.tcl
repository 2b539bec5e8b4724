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
repair_design -slew_margin 20 -cap_margin 20

# Clock gates at their registers
# The placer puts a clock gate by its enable logic, up to 40 um from the
# registers it gates, and the gated tree then needs a level more than its
# neighbours (run 007: the accumulator's registers 50 ps behind the mean).
# Each gate goes to the free site nearest the middle of its registers.
source flow/clock_cells.tcl
source flow/clock_routes.tcl
set clock_report $::env(REPORTS_DIR)/4_cts_clock_cells.txt
file delete -force $clock_report
utl::info FLW 524 "[split_wide_gates 120 $clock_report] clock gates added by region"
place_clock_cells $clock_report

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on the tree of the clock gates, so
# their pins are taken off here and hung on the ungated tree further down.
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
# Its dummy loads (840 inverters on this placement) only slow light leaves
# down, which the register groups' buffers below do for less switched
# capacitance, so it adds none.
set vt [lindex [split [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0] _] end]
clock_tree_synthesis \
  -buf_list [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12_ASAP7_75t_$vt] \
  -root_buf BUFx12_ASAP7_75t_$vt \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# Port buffers
# The constraints drive every input, clk and aclk too, through the same small
# cell. Each clock port therefore drives one BUFx12 at its pin, so that this
# cell delays both clocks alike and the balance below holds for edges aligned
# at the pins. With the port on the tree's root instead, it delayed the far
# larger clk root about 25 ps more than aclk's at SS.
set core_bottom [[$block getCoreArea] yMin]
foreach clock {clk aclk} {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set loads [$port_net getITerms]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt] ${clock}_port_buffer]
  set net [odb::dbNet_create $block ${clock}_root]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] $core_bottom
  $buffer setPlacementStatus PLACED
}

# Clock buffers beside their loads
# The tree builder moves the clock gates to its own places, off the sites,
# so they are placed again with the buffers. The report holds, for the same
# tree, each buffer's move and its distance to its loads under plain
# legalization, and then with the clock cells placed first.
array unset ::clock_cell_placed
plain_legalization $clock_report
place_clock_cells $clock_report
set ::split_leaves 0
utl::info FLW 523 "[split_far_leaves 20] leaf buffers added for far registers"
place_clock_cells $clock_report
clock_cell_distances tree $clock_report

# Register groups balanced
# The tree builder balances the gated trees against the ungated one only
# coarsely: on this placement the lanes' registers came 60 ps before the
# ungated ones, and the registers of clk spread over 113 ps. Each register
# clock pin of clk is grouped first by the clock gate above it and then by
# the buffer or gate that drives its net. A group whose mean arrival at the
# slow corner lies more than the tolerance before the target gets buffers
# ahead of that gate's or buffer's clock input. The target is a high
# quantile of the registers' arrivals, because a group can only be delayed.
source flow/clock_balance.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::balance_estimate {estimate_parasitics -placement}
set balance_tolerance 6.0
set balance_quantile 0.95
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]

set ::skew_buffers 0
set arrivals [register_spread]
set target [lindex $arrivals [expr {int($balance_quantile * ([llength $arrivals] - 1))}]]
utl::info FLW 507 [format "clk registers from %.1f to %.1f ps at slow, target %.1f ps" \
  [lindex $arrivals 0] [lindex $arrivals end] $target]
balance_groups [register_groups gate] $target $balance_tolerance $delay_master
set split [split_mixed_leaves [[ord::get_db] findMaster BUFx8_ASAP7_75t_$vt]]
utl::info FLW 510 "$split leaf buffers split off tree buffers"
utl::info FLW 523 "[split_far_leaves 20] leaf buffers added for far registers"
estimate_parasitics -placement
balance_groups [register_groups leaf] $target $balance_tolerance $delay_master
set hoisted [hoist_late_leaves [register_groups leaf] $target [expr {3 * $balance_tolerance}]]
utl::info FLW 511 "$hoisted late leaf buffers hung one level up"
estimate_parasitics -placement
balance_groups [register_groups leaf] $target $balance_tolerance $delay_master
set arrivals [register_spread]
utl::info FLW 509 [format "%d skew buffers, clk registers from %.1f to %.1f ps at slow" \
  $::skew_buffers [lindex $arrivals 0] [lindex $arrivals end]]

# SRAM clock pins on the register tree
# Each SRAM's clock pin loads 25 fF, as much as 50 flops, and the nearest
# ungated flops lie up to 60 um away, so the pin gets a branch of its own
# rather than a place on a leaf net. The branch leaves the ungated tree of
# the SRAM's clock where the tree runs about 130 ps ahead of the registers'
# mean arrival at the slow corner, at the tree buffer nearest the pin, and
# runs through two buffers, one at the tap and one at the pin. The SRAM is
# then clocked ahead of its registers, which takes the 50 ps of hold on its
# inputs off the hold buffers and gives the read path the same.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$vt]
set sram_target [expr {[mean_clock_arrival clk slow] - 130.0}]
set taps_of [dict create]
foreach {pin root} $sram_clocks {
  if {![dict exists $taps_of $root]} {
    set taps {}
    set nets [list $root]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
          if {[llength [$net getBTerms]]} {
            continue
          }
          set arrival [sta::pin_property [get_pins [$inst getName]/A] arrival_max_rise]
          lappend taps $net $arrival {*}[$inst getLocation]
        }
      }
    }
    dict set taps_of $root $taps
  }

  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e12
  foreach {net arrival x y} [dict get $taps_of $root] {
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {abs($arrival - $sram_target) < 25.0 && $distance < $best} {
      set best $distance
      set nearest $net
      set tap [list $x $y]
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 501 "no tap on the tree of [$root getName] for [[$pin getInst] getName]"
  }
  set wrapper [file dirname [[$pin getInst] getName]]
  set branch [odb::dbNet_create $block $wrapper/clock_branch]
  set clock_net [odb::dbNet_create $block $wrapper/clock]
  $branch setSigType CLOCK
  $clock_net setSigType CLOCK
  set driver [odb::dbInst_create $block $clock_master $wrapper/clock_tap_buffer]
  [$driver findITerm A] connect $nearest
  [$driver findITerm Y] connect $branch
  $driver setLocation {*}$tap
  $driver setPlacementStatus PLACED
  set receiver [odb::dbInst_create $block $clock_master $wrapper/clock_pin_buffer]
  [$receiver findITerm A] connect $branch
  [$receiver findITerm Y] connect $clock_net
  $receiver setLocation $pin_x $pin_y
  $receiver setPlacementStatus PLACED
  $pin connect $clock_net
  utl::info FLW 502 [format "%s clocked from %s, %.1f um from the pin" \
    [[$pin getInst] getName] [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

estimate_parasitics -placement

# aclk balanced to clk
# Paths between the two clocks are single-cycle paths at the clk period, so
# the mean arrival at the registers must match. The tree that comes out
# earlier at the slow corner gets buffers between its port and its root,
# until the gap is less than half a buffer's delay.
proc add_clock_delay {clock master index} {
  set block [ord::get_db_block]
  set port_net [clock_root_net $clock]
  set loads [clock_root_loads $clock]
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
place_clock_cells $clock_report
estimate_parasitics -placement

# A last balance on the legal places
balance_groups [register_groups gate] $target $balance_tolerance $delay_master
balance_groups [register_groups leaf] $target $balance_tolerance $delay_master
place_clock_cells $clock_report
estimate_parasitics -placement
set arrivals [register_spread]
utl::info FLW 513 [format "%d skew buffers, clk registers from %.1f to %.1f ps at slow after legalization" \
  $::skew_buffers [lindex $arrivals 0] [lindex $arrivals end]]
late_registers 40 $clock_report
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Timing repair at both corners
# Scan enable is free in the flow's constraints, so shift paths get their
# hold buffers here too. The margins are those of global routing less half,
# since the tree's parasitics are rougher still.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 15
# The platform bars every *xp* cell, the hold buffers too. Those in RVT are
# freed for hold repair, since HB4xp67 gives 2.6 times the delay of a BUFx2
# (34 ps at fast) for 1.4 times its area.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10

legalize_around_clock_cells
clock_cell_distances final $clock_report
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
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 >> $report

write_db $::env(RESULTS_DIR)/4_cts.odb
