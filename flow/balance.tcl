# Clock balance on global routes

set ::clock_tree_built 1
set stage_input $::env(RESULTS_DIR)/4_cts.odb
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

global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# Register groups balanced again on global-route parasitics
# Run 011's tree, balanced on the placement estimate within 38 ps, spread
# over 142 ps once extracted. On its global-route database the parasitics
# of global routing gave 128 ps, and its slowest stages within 8 ps of
# extraction each, where the placement estimate read them up to 44 ps fast
# (runs/012_clock_balance_on_routes.rst, item 1). So the groups are balanced
# here once more, on these parasitics: late groups get larger clock gates
# and lose skew buffers, and early groups get more, as in the tree stage. New buffers are
# placed beside their gate or leaf, the rest legalized around the clock
# cells, and only the changed nets are routed again before each estimate.
source flow/clock_balance.tcl
source flow/clock_routes.tcl
set_propagated_clock [all_clocks]
foreach inst [clock_cells] {
  set ::clock_cell_placed($inst) 1
}
proc global_route_estimate {} {
  place_clock_cells ""
  # An estimate between two edits of the balance may overflow where a later
  # round clears it (run 014: one estimate in twelve), so congestion is allowed
  # here. The incremental route that ends the stage allows none.
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
}
set ::balance_estimate global_route_estimate
set vt [lindex [split [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0] _] end]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]
set balance_tolerance 10.0
set balance_quantile 0.95
# New skew buffers are numbered on from the tree stage's.
set ::skew_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_skew_([0-9]+)$} [$inst getName] -> number]} {
    set ::skew_buffers [expr {max($::skew_buffers, $number)}]
  }
}
set skew_before $::skew_buffers
set arrivals [register_spread]
set target [lindex $arrivals [expr {int($balance_quantile * ([llength $arrivals] - 1))}]]
utl::info FLW 530 [format "clk registers from %.1f to %.1f ps at slow on global routes, target %.1f ps" \
  [lindex $arrivals 0] [lindex $arrivals end] $target]
global_route -start_incremental
for {set round 0} {$round < 3} {incr round} {
  set upsized [upsize_late_gates [register_groups gate] $target $balance_tolerance]
  if {$upsized == 0} {
    break
  }
  global_route_estimate
  utl::info FLW 534 "round $round: $upsized late clock gates sized up"
}
set balance_step 20.0
for {set round 0} {$round < 2} {incr round} {
  foreach level {gate leaf} {
    set removed [trim_late_groups [register_groups $level] $target $balance_tolerance $balance_step]
    # New instances can take the handles of the destroyed ones, so the
    # placed clock cells are listed afresh before any is added.
    array unset ::clock_cell_placed
    foreach inst [clock_cells] {
      set ::clock_cell_placed($inst) 1
    }
    global_route_estimate
    set added [delay_early_groups [register_groups $level] $target $balance_step $delay_master]
    global_route_estimate
    utl::info FLW 531 "round $round: $removed skew buffers taken off late $level groups, $added added to early ones"
  }
}

# aclk with clk
# The crossing's budgets count from the two trees' mean arrivals, which the
# balance has moved apart. BUFx4 at aclk's root add about 22 ps each.
set root_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt]
set root_step 22.0
for {set round 0} {$round < 2} {incr round} {
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
  set count [expr {int(round($gap / $root_step))}]
  if {$count <= 0} {
    break
  }
  delay_clock_root aclk $root_master $count
  global_route_estimate
  set previous $gap
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
  set root_step [expr {($previous - $gap) / $count}]
  utl::info FLW 536 [format "round %d: aclk delayed by %d buffers, clk less aclk %.1f ps" $round $count $gap]
}

place_clock_cells ""
global_route -end_incremental
estimate_parasitics -global_routing
set arrivals [register_spread]
utl::info FLW 533 [format "%d skew buffers added, clk registers from %.1f to %.1f ps at slow on global routes" \
  [expr {$::skew_buffers - $skew_before}] [lindex $arrivals 0] [lindex $arrivals end]]
late_registers 40 $::env(REPORTS_DIR)/5_1_clock_late.txt

# The repair runs in a session of its own, on the routes saved here. After
# the balance's edits in this session, repair_design stopped with EST-0104
# (inconsistent parasitics state), even after a full new global route. A new
# global route in the next session would also undo the balance: on the same
# database it put clk's registers 69 ps apart where these routes had 26 ps.
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_1_balance.odb
