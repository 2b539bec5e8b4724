# Worst setup and hold of one database in one mode at one corner (openroad)
# Usage: DATABASE=FILE SPEF=FILE MODE=func|shift CORNER=slow|fast
#        openroad -exit -no_init scripts/mode_slack.tcl
# One corner a session, as in sign-off.

foreach name {DATABASE SPEF MODE CORNER} {
  if {![info exists ::env($name)]} {
    puts "mode_slack: FAIL, $name is not set"
    exit 1
  }
}
foreach name {DATABASE SPEF} {
  if {![file readable $::env($name)]} {
    puts "mode_slack: FAIL, cannot read $::env($name)"
    exit 1
  }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  puts "mode_slack: FAIL, unknown corner $corner"
  exit 1
}
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set library_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
set process [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${version}.lib*]
    if {[llength $files] != 1} {
      puts "mode_slack: FAIL, no library $group $vt $process"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $library_dir/$macro.lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc [file join [file dirname [info script]] .. constraints pilchard_dpl.sdc]
set_propagated_clock [all_clocks]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
foreach value [list $setup $hold $setup_tns $hold_tns] {
  if {![string is double -strict $value]} {
    puts "mode_slack: FAIL, no slack computed"
    exit 1
  }
}
puts [format "mode_slack: %s %s %s setup %.1f ps (TNS %.1f) hold %.1f ps (TNS %.1f)" \
  [file tail $::env(DATABASE)] $::env(MODE) $corner $setup $setup_tns $hold $hold_tns]
