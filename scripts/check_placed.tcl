# Flow guard on the placed design: constraints, macros and supplies
# Run through the flow's settings (make check-placed). PLACED_DB names another database.

set placed_file $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(PLACED_DB)]} {
  set placed_file $::env(PLACED_DB)
}
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir

set failures 0
proc judge {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

# Libraries and database, constraints read below once for each mode
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $placed_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints that match nothing, and unconstrained endpoints
# A warning about an object that was not found, or an error, fails the mode.
# The shift mode is left to sign-off's early run, which judges it with the
# chains unstitched.
foreach mode {func flow} {
  if {$mode eq "flow"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
  } else {
    set ::env(SIGNOFF_MODE) $mode
  }
  set log $report_dir/check_placed_sdc_$mode.log
  set errors 0
  utl::redirectFileBegin $log
  if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    puts "read_sdc: $message"
    incr errors
  }
  utl::redirectFileEnd
  set text [read [open $log]]
  set misses [regexp -all -line {not found|matches nothing|no objects|cannot find} $text]
  judge [expr {$errors == 0 && $misses == 0}] "sdc $mode: every name matches ($misses misses, $errors errors, $log)"

  # Unconstrained endpoints in this mode
  set check_log $report_dir/check_placed_setup_$mode.log
  utl::redirectFileBegin $check_log
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  utl::redirectFileEnd
  # Scan inputs are stitched after placement, so an SI pin on no net is left out.
  set lines 0
  foreach line [split [read [open $check_log]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are *" $line]} {
      continue
    }
    if {[string match */SI $line]} {
      set iterm [$block findITerm $line]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\[ \\[ \] \\]} $line]]
      }
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        continue
      }
    }
    incr lines
  }
  judge [expr {$lines == 0}] "constrained $mode: no unconstrained endpoint but unstitched scan inputs ($lines, $check_log)"
}

# Macros: placed, fixed, inside the core, on the manufacturing grid, no overlap
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge [expr {[llength $macros] == 6}] "macros: six SRAMs in the design ([llength $macros])"
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  lassign [$inst getLocation] x y
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && $inside && $on_grid}] \
    "macro $name placed and fixed inside the core on the grid"
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin]
                     || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
    judge $apart "macros [$first getName] and [$second getName] do not overlap"
  }
}

# Supplies: every supply pin on its net, and each net one connected grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
    }
  }
}
judge [expr {$open_pins == 0}] "supply: every power and ground pin is on a supply net ($open_pins open)"
foreach net_name {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net_name} message]}]
  judge $ok "supply: $net_name passes check_power_grid"
}

puts "check_placed: $failures failures"
if {$failures > 0} {
  exit 1
}
