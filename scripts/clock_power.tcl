# Clock tree size, switched capacitance and power at TT (openroad)
# Usage: DATABASE=FILE [SPEF=FILE] openroad -exit -no_init scripts/clock_power.tcl
# Activity is the tools' default: every clock net, gated ones too, toggles
# each cycle, so the power is that of an ungated tree.

if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
  puts "clock_power: FAIL, DATABASE is not set or not readable"
  exit 1
}
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set library_dir $platform_dir/lib/NLDM
if {[file exists $platform_dir/liberty_suppressions.tcl]} {
  source $platform_dir/liberty_suppressions.tcl
}
foreach vt {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_${version}.lib*]
    if {[llength $files] != 1} {
      puts "clock_power: FAIL, no library $group $vt TT"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $library_dir/$macro.lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc [file join [file dirname [info script]] .. constraints pilchard_dpl.sdc]
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Clock nets and cells, from the ports through buffers and gates
set nets [list [[$block findBTerm clk] getNet] [[$block findBTerm aclk] getNet]]
set clock_nets {}
array set masters {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![regexp {^(BUF|ICG)} $master]} {
      continue
    }
    incr masters($master)
    set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
    if {$output ne "NULL"} {
      lappend nets $output
    }
  }
}

set scene [sta::cmd_scene]
set capacitance 0.0
foreach net $clock_nets {
  set capacitance [expr {$capacitance + [[get_nets [$net getName]] capacitance $scene max]}]
}
set buffers 0
set gates 0
foreach master [lsort [array names masters]] {
  if {[string match ICG* $master]} {
    incr gates $masters($master)
  } else {
    incr buffers $masters($master)
  }
  puts [format "clock_power: %-22s %5d" $master $masters($master)]
}

sta::redirect_string_begin
report_power -digits 4
set power [sta::redirect_string_end]
puts $power
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
  puts "clock_power: FAIL, no Clock row in the power report"
  exit 1
}
puts [format "clock_power: %d clock nets, %d buffers, %d clock gates, switched capacitance %.1f fF, clock power %.3f mW at TT" \
  [llength $clock_nets] $buffers $gates [expr {$capacitance * 1e15}] [expr {$total * 1e3}]]
