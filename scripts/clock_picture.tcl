# clk arrivals and clock tree cells for scripts/clock_picture.py (openroad, slow corner)
# Usage: DATABASE=FILE SPEF=FILE OUT=FILE openroad -exit -no_init scripts/clock_picture.tcl

proc fail {message} {
  puts "clock_picture: FAIL, $message"
  exit 1
}

foreach name {DATABASE SPEF OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {DATABASE SPEF} {
  if {![file isfile $::env($name)] || ![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}

# SS libraries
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
foreach vt {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${version}.lib*]
    if {[llength $files] != 1} {
      fail "no library $group $vt SS"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $library_dir/$macro.lib
}

if {[catch {read_db $::env(DATABASE)} message]} {
  fail "read_db $::env(DATABASE): $message"
}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Clocks and parasitics
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc [file join [file dirname [info script]] .. constraints pilchard_dpl.sdc]
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "read_spef $::env(SPEF): $message"
}

proc centre {box} {
  format "%.2f %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc corners {box} {
  format "%.2f %.2f %.2f %.2f" [expr {[$box xMin] / $::units}] [expr {[$box yMin] / $::units}] \
    [expr {[$box xMax] / $::units}] [expr {[$box yMax] / $::units}]
}

if {[catch {open $::env(OUT) w} out]} {
  fail "cannot write $::env(OUT)"
}
puts $out "# clock_picture: $::env(DATABASE), $::env(SPEF), SS corner, um and ps"
puts $out "die [corners [$block getDieArea]]"

# SRAM macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out "sram [$inst getName] [corners [$inst getBBox]]"
  }
}

# Register clock pins
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set registers 0
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no arrival at [get_full_name $pin]"
  }
  set arrival [expr {$arrival * $to_ps}]
  lappend arrivals $arrival
  puts $out [format "register %s %.2f" [centre [$inst getBBox]] $arrival]
  incr registers
}
if {$registers == 0} {
  fail "clk reaches no register"
}

# Clock tree from the clk port
# Only buffers and clock gates are followed. Any other cell on a clk tree net
# other than a register or an SRAM is counted, because the tree behind it
# would be missing from the picture.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no clk port net"
}
set queue [list [list [$port getNet] clk]]
set loads [dict create clk {}]
set tree {}
set others 0
while {[llength $queue]} {
  lassign [lindex $queue 0] net driver
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set input [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|ICG)} $master] && $input in {A CLK}} {
      set name [$inst getName]
      dict lappend loads $driver [centre [$inst getBBox]]
      dict set loads $name {}
      lappend tree $inst
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $name]
      }
    } elseif {![[$inst getMaster] isBlock] && ![$iterm isClocked] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      incr others
    }
  }
}

puts $out "port clk [centre [$port getBBox]] [join [dict get $loads clk]]"
set gates 0
foreach inst $tree {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    incr gates
  }
  puts $out "cell [$inst getName] $master [centre [$inst getBBox]] [join [dict get $loads [$inst getName]]]"
}
close $out

set minimum [tcl::mathfunc::min {*}$arrivals]
set maximum [tcl::mathfunc::max {*}$arrivals]
puts [format "clock_picture: %d clk registers, arrival %.1f to %.1f ps, spread %.1f ps" \
  $registers $minimum $maximum [expr {$maximum - $minimum}]]
puts "clock_picture: [llength $tree] clock tree cells, $gates of them clock gates, $others other loads on the tree"
puts "clock_picture: written to $::env(OUT)"
