# Vt census and leakage at TT
# Usage: DATABASE=FILE [VT_REPORT_ONLY=1] openroad -exit -no_init scripts/vt_census.tcl
# VT_REPORT_ONLY reports the targets without failing on them (the census
# before leakage recovery); a census that can't be made still fails.

if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set database $::env(RESULTS_DIR)/6_final.odb
} else {
  puts "vt_census: FAIL, set DATABASE or RESULTS_DIR"
  exit 1
}
if {![file readable $database]} {
  puts "vt_census: FAIL, cannot read $database"
  exit 1
}

# Typical libraries of every Vt and the SRAMs
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set library_dir $platform_dir/lib/NLDM
if {[file exists $platform_dir/liberty_suppressions.tcl]} {
  source $platform_dir/liberty_suppressions.tcl
}
define_corners tt
foreach vt {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_${version}.lib*]
    if {[llength $files] != 1} {
      puts "vt_census: FAIL, no library $group $vt TT"
      exit 1
    }
    read_liberty -corner tt [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty -corner tt $library_dir/$macro.lib
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::find_scene tt]
puts "vt_census: $database"

# Census
# Every cell with a logic function counts, ICGs, clock buffers, hold buffers
# and ties included. Macros have no Vt, and taps, fill, decaps and endcaps are
# physical only, so they are listed apart and left out of the shares.
set flavours {SL SLVT L LVT R RVT}
foreach group {SLVT LVT RVT macro physical} {
  set cells($group) 0
  set area($group) 0.0
  set modelled($group) 0
  set leakage($group) 0.0
}
set unknown {}
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set group macro
  } elseif {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    set group physical
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    set group [dict get $flavours $suffix]
  } else {
    lappend unknown $name
    continue
  }
  incr cells($group)
  set area($group) [expr {$area($group) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]

  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
    if {$group ne "physical"} {
      lappend missing $name
    }
    continue
  }
  incr modelled($group)
  set leakage($group) [expr {$leakage($group) + [lindex [sta::instance_power $sta_inst $scene] 2]}]
}

if {[llength $unknown] || [llength $missing]} {
  puts "vt_census: FAIL, [llength $unknown] cells of no known Vt ([lrange [lsort -unique $unknown] 0 4]),\
        [llength $missing] cells without a typical model ([lrange [lsort -unique $missing] 0 4])"
  exit 1
}

set counted [expr {$cells(SLVT) + $cells(LVT) + $cells(RVT)}]
if {$counted == 0} {
  puts "vt_census: FAIL, no standard cell in the database"
  exit 1
}

# Report
set total_leakage 0.0
set counted_area [expr {$area(SLVT) + $area(LVT) + $area(RVT)}]
puts [format "%-22s %8s %8s %12s %8s %14s" Group Cells Share "Area (um2)" Share "Leakage (uW)"]
foreach group {SLVT LVT RVT macro physical} {
  set share ""
  set area_share ""
  if {$group in {SLVT LVT RVT}} {
    set share [format "%.1f%%" [expr {100.0 * $cells($group) / $counted}]]
    set area_share [format "%.1f%%" [expr {100.0 * $area($group) / $counted_area}]]
  }
  set label [dict get {SLVT SLVT LVT LVT RVT RVT macro "SRAM macros" physical "taps, fill and decaps"} $group]
  set microwatts "no model"
  if {$modelled($group)} {
    set microwatts [format %.2f [expr {1e6 * $leakage($group)}]]
  }
  puts [format "%-22s %8d %8s %12.1f %8s %14s" $label $cells($group) $share $area($group) $area_share $microwatts]
  set total_leakage [expr {$total_leakage + $leakage($group)}]
}
puts [format "%-22s %8d %8s %12.1f %8s %14.2f" "Total" [expr {$counted + $cells(macro) + $cells(physical)}] "" \
  [expr {$counted_area + $area(macro) + $area(physical)}] "" [expr {1e6 * $total_leakage}]]
puts [format "Logic leakage (standard cells with a function): %.2f uW; SRAM leakage (estimate): %.2f uW" \
  [expr {1e6 * ($leakage(SLVT) + $leakage(LVT) + $leakage(RVT))}] [expr {1e6 * $leakage(macro)}]]
puts "Shares count the $counted standard cells with a logic function. The SRAM leakage comes from their typical-only models and is an estimate."

# Targets
set slvt_share [expr {100.0 * $cells(SLVT) / $counted}]
set rvt_share [expr {100.0 * $cells(RVT) / $counted}]
set failures 0
if {$slvt_share > 32.0} {
  puts [format "FAIL SLVT share %.1f%%, at most 32%% allowed" $slvt_share]
  incr failures
} else {
  puts [format "PASS SLVT share %.1f%%, at most 32%%" $slvt_share]
}
if {$rvt_share < 35.0} {
  puts [format "FAIL RVT share %.1f%%, at least 35%% required" $rvt_share]
  incr failures
} else {
  puts [format "PASS RVT share %.1f%%, at least 35%%" $rvt_share]
}
if {$failures && [info exists ::env(VT_REPORT_ONLY)]} {
  puts "vt_census: $failures targets unmet, reported only (VT_REPORT_ONLY)"
  exit 0
}
if {$failures} {
  puts "vt_census: $failures failed"
  exit 1
}
puts "vt_census: all passed"
