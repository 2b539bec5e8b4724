# Detailed routing of the repair stage, and timing after it
#
# Reads the placed repair of flow/eco.tcl. The nets that it listed have lost
# their wires; every other net keeps its routing, and the router rips up only
# where it must. On a routed block the router can stop with DRT-1231 (a pin
# without access point) on a net that the repair never touched: the recipe
# then adds that pin to 5_3_eco_pins.txt and runs this script again, and the
# nets of the listed pins lose their wires too.

set ::clock_tree_built 1
set stage_input $::env(RESULTS_DIR)/5_3_eco_placed.odb
source flow/load.tcl

set block [ord::get_db_block]

proc read_lines {file} {
  if {![file exists $file]} {
    return {}
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return [lsearch -all -inline -not $lines {}]
}

set nets {}
foreach name [read_lines $::env(RESULTS_DIR)/5_3_eco_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 740 "listed net $name is not in the database"
  }
  lappend nets $net
}
set extra 0
foreach name [read_lines $::env(RESULTS_DIR)/5_3_eco_pins.txt] {
  # The router prints the database's name, brackets escaped as they are
  # stored, so the name is tried as printed and then without the escapes.
  set pin NULL
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set split [string last / $candidate]
    set inst [$block findInst [string range $candidate 0 [expr {$split - 1}]]]
    if {$inst ne "NULL"} {
      set pin [$inst findITerm [string range $candidate [expr {$split + 1}] end]]
      break
    }
  }
  if {$pin eq "NULL"} {
    utl::error FLW 741 "listed pin $name is not in the database"
  }
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    utl::error FLW 742 "listed pin $name has no signal net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend nets $net
  incr extra
}
set nets [lsort -unique $nets]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 743 "net [$net getName] still has its wire"
  }
}
utl::info FLW 744 "[llength $nets] nets without wires, $extra of them for pins without access point"

# Non-default rules off
# On run 009's database, with the clock nets' double-spacing rule left on,
# the router's first iterations marked about 1,300 M1 and M2 spacings between
# existing clock wires at clock-gate pins and the rails, all over the die,
# where the first routing had left none. The rule serves while a net is
# routed; the wires keep their drawn widths and spacings when it is taken off,
# and the few clock nets that the repair reroutes get the default rule.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 749 "non-default rule taken off $ndr_nets nets"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt
file delete -force $drc
detailed_route \
  -output_drc $drc \
  -drc_report_iter_step 1 \
  -verbose 1

# Every listed net is routed and the router's last report has no marker.
foreach net $nets {
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    utl::error FLW 745 "net [$net getName] has no wire after routing"
  }
}
if {![file exists $drc]} {
  utl::error FLW 746 "the router wrote no marker report"
}
set handle [open $drc]
set markers [regexp -all {violation type} [read $handle]]
close $handle
utl::info FLW 747 "$markers router markers after the repair"
check_antennas -report_file $::env(REPORTS_DIR)/5_3_antennas.rpt

write_db $::env(RESULTS_DIR)/5_3_eco.odb

# Timing after the repair
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_3_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_3_eco.spef
set report $::env(REPORTS_DIR)/5_3_eco.rpt
set summary [open $report a]
puts $summary "router markers after the repair: $markers"
close $summary
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
if {$markers} {
  utl::error FLW 748 "$markers router markers after the repair"
}
