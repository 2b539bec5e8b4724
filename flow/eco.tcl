# Timing repair on the routed database, with its extracted parasitics

set ::clock_tree_built 1
set stage_input $::env(RESULTS_DIR)/5_2_route.odb
source flow/load.tcl
read_spef -corner slow $::env(RESULTS_DIR)/5_2_route.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_2_route.spef

set report $::env(REPORTS_DIR)/5_3_eco.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report

proc common_items {first second} {
  foreach item $first {
    set seen($item) 1
  }
  set common {}
  foreach item $second {
    if {[info exists seen($item)]} {
      lappend common $item
    }
  }
  return $common
}

# Cells and connections before the repair
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}
proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set connected([$net getName]) [pins_of $net]
  }
}

# Repair
# The count of fillers that come back unchanged is reported, because a
# changed filler next to a routed pin can break spacing.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
}
global_route -start_incremental

# Leaf groups of clk off the target after routing
# The tree was balanced on global-route parasitics, which read group means
# up to 10 ps apart from extraction (run 011). One pass on the extracted
# parasitics gives a leaf group more than 25 ps early a BUFx2 for every
# 20 ps, and takes skew buffers off a leaf group more than 15 ps late. On
# run 012's routed database a 10 ps tolerance would have added 1,139
# buffers for a tree already 56 ps wide. The
# repair below then times the changed tree.
source flow/clock_balance.tcl
source flow/clock_routes.tcl
set_propagated_clock [all_clocks]
set ::skew_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {_skew_([0-9]+)$} [$inst getName] -> number]} {
    set ::skew_buffers [expr {max($::skew_buffers, $number)}]
  }
}
set skew_before $::skew_buffers
set arrivals [register_spread]
set clock_target [lindex $arrivals [expr {int(0.95 * ([llength $arrivals] - 1))}]]
set vt [lindex [split [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0] _] end]
set groups [register_groups leaf]
set removed [trim_late_groups $groups $clock_target 15.0 20.0]
set early [dict create]
dict for {name mean} [group_means $groups] {
  if {$mean < $clock_target - 25.0} {
    dict set early $name [dict get $groups $name]
  }
}
set added [delay_early_groups $early $clock_target 20.0 [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]]
utl::info FLW 730 [format "clk registers from %.1f to %.1f ps at slow, target %.1f ps, %d skew buffers taken off, %d added" \
  [lindex $arrivals 0] [lindex $arrivals end] $clock_target $removed $added]

# aclk with clk
# The mean arrivals of the two trees are brought within half a BUFx4 (about
# 22 ps at SS) by buffers added at aclk's root or taken from it.
proc remove_root_buffers {clock count} {
  set block [ord::get_db_block]
  set port_net [clock_root_net $clock]
  for {set removed 0} {$removed < $count} {incr removed} {
    set buffer ""
    set root_loads [clock_root_loads $clock]
    foreach iterm $root_loads {
      if {[string match ${clock}_delay_buffer_* [[$iterm getInst] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || [llength $root_loads] != 1} {
      break
    }
    set net [[$buffer findITerm Y] getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$buffer findITerm Y]]
    odb::dbInst_destroy $buffer
    foreach load $loads {
      $load disconnect
      $load connect $port_net
    }
    odb::dbNet_destroy $net
  }
  return $removed
}
source scripts/clock_sinks.tcl
set means [register_mean_arrivals]
set gap [expr {[dict get $means clk] - [dict get $means aclk]}]
set count [expr {int(round($gap / 22.0))}]
if {$count > 0} {
  delay_clock_root aclk [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt] $count
} elseif {$count < 0} {
  set count -[remove_root_buffers aclk [expr {-$count}]]
}
utl::info FLW 731 [format "clk less aclk %.1f ps at slow, %+d buffers at aclk's root" $gap $count]

# SRAM clock leads
# The balance delays the registers and not the SRAM branches, so an SRAM
# clock pin can come more than the 130 ps allowed ahead of the registers'
# mean. Leads are read as the clock-tree check reads them
# (scripts/clock_sinks.tcl: late arrivals on both sides). Run 012's repair
# read the registers' mean as sign-off's midpoint of early and late
# arrival, and logged every lead 38.5 ps (within 0.1 ps) under what the
# check read on the final database, where one pin was 130.8 ps ahead. Of
# that, the leakage recovery's clock-leaf swaps made 7 ps and the
# definition about 5% of the insertion delay; the rest is this stage's
# own changes after the reading and their extraction. A lead over 105 ps
# here is brought back towards 90 ps by BUFx4 (about 22 ps each at SS)
# ahead of the branch's pin buffer.
set lead_over 105.0
set lead_target 90.0
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt]
foreach entry [sram_clock_leads] {
  lassign $entry pin name lead
  if {$name ne "clk"} {
    continue
  }
  set inst_name [file dirname $pin]
  set count 0
  if {$lead > $lead_over} {
    set count [expr {max(1, int(round(($lead - $lead_target) / 22.0)))}]
    set pin_buffer [$block findInst [file dirname $inst_name]/clock_pin_buffer]
    delay_clock_input $pin_buffer $count $buffer_master
  }
  utl::info FLW 732 [format "%s clocked %.1f ps ahead of the registers' mean at slow, %d buffers added" \
    $inst_name $lead $count]
}
foreach entry [sram_clock_leads] {
  lassign $entry pin name lead
  utl::info FLW 733 [format "%s clocked %.1f ps ahead of the %s registers' mean at slow after the buffers" $pin $lead $name]
}

# Run 007's sign-off read the same setup and hold as this extraction, so
# setup is repaired to the limit itself and a met block is left alone.
repair_design
repair_timing -setup -setup_margin 0
# The hold buffers of the global-route stage, freed again.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
# Hold keeps 5 ps at both corners: in a top's flat timing, hold inside a block read 4 to
# 6 ps worse than the block alone. On run 009's routed database that margin
# takes 12 endpoints at FF, against 3 at the limit.
repair_timing -hold -hold_margin 5

# Only new and resized cells move
# Fill comes out only within 5 um and one row of them, and every other cell
# keeps its neighbours. This does not prevent DRT-1231. Runs 009 and 010
# took out all fill and the router stopped on scan flop pins that the repair
# never touched. Run 011 kept every neighbour of those pins as routed and
# still stopped twice on scan-enable pins, so the cause lies in the router's
# pin access on a routed database, and the retries in the Makefile remain.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {!([info exists before($name)] && $before($name) eq [[$inst getMaster] getName])} {
    lappend changed $inst
  }
}
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {5 * $dbu}]
set reach_y [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set windows {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend windows [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
    [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x_low y_low x_high y_high
    if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
utl::info FLW 722 "$removed fillers taken out around [llength $changed] new and resized cells"
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of the nets whose pins changed
# A net goes back to the router when a pin joined or left it, or when one of
# its cells is new or resized.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![info exists connected($name)] || $connected($name) ne [pins_of $net]} {
    lappend nets $net
  }
}
# The nets of the router's last markers are routed again as well.
set markers [open $::env(REPORTS_DIR)/5_2_route_drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $markers]] {
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend nets $net
  }
}
close $markers
set nets [lsort -unique $nets]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 720 "[llength $changed] cells added or resized, [llength $nets] nets to route again"
global_route -end_incremental

filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
set refill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend refill "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
}
set same [llength [common_items $fill $refill]]
utl::info FLW 721 "$same of [llength $refill] fillers are as they were before the repair ([llength $fill])"
global_connect
check_placement -verbose

# The placed repair and the nets to route again are saved for
# flow/eco_route.tcl, which routes them in a session of its own.
write_db $::env(RESULTS_DIR)/5_3_eco_placed.odb
set names [open $::env(RESULTS_DIR)/5_3_eco_nets.txt w]
foreach net $nets {
  puts $names [$net getName]
}
close $names
