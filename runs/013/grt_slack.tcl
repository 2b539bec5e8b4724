# Worst setup and hold of a global-routed database at one corner, func mode
# Usage: DATABASE=FILE CORNER=slow|fast openroad -exit -no_init grt_slack.tcl
# Signal wires take the flow's 1.10 scale on M2 to M7 (flow/load.tcl).
set corner $::env(CORNER)
set platform_dir /opt/orfs/flow/platforms/asap7
set library_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
set process [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${version}.lib*]
    if {[llength $files] != 1} {
      puts "grt_slack: FAIL, no library $group $vt $process"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $library_dir/$macro.lib
}
read_db $::env(DATABASE)
source $platform_dir/setRC.tcl
set rc_file [open $platform_dir/setRC.tcl]
set scaled 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance [expr {$resistance * 1.10}] -capacitance [expr {$capacitance * 1.10}]
    incr scaled
  }
}
close $rc_file
if {$scaled != 6 || ![grt::have_routes]} {
  puts "grt_slack: FAIL, scaled $scaled layers or no routes"
  exit 1
}
estimate_parasitics -global_routing
# The port budgets count from the mean clock arrival, so the SDC comes after the parasitics.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/pilchard_dpl.sdc
set_propagated_clock [all_clocks]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
puts [format "grt_slack: %s %s setup %.1f ps (TNS %.1f) hold %.1f ps (TNS %.1f)" \
  $::env(DATABASE) $corner $setup $setup_tns $hold $hold_tns]
