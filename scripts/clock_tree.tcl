# Insertion delay, skew and balance of the clk and aclk trees (openroad)
# Usage: DATABASE=FILE MAX_SKEW_PS=N MAX_BALANCE_PS=N SRAM_LEAD_PS="MIN MAX" [MAX_LATENCY_PS=N]
#        [SPEF=FILE | PARASITICS=global_routing] [CORNER=slow|fast]
#        openroad -exit -no_init scripts/clock_tree.tcl

foreach name {DATABASE MAX_SKEW_PS MAX_BALANCE_PS SRAM_LEAD_PS} {
  if {![info exists ::env($name)]} {
    puts "clock_tree: FAIL, $name is not set"
    exit 1
  }
}
set database $::env(DATABASE)
if {![file readable $database]} {
  puts "clock_tree: FAIL, cannot read $database"
  exit 1
}

# One corner a session
# With both corners loaded, a pin's arrival is the worst over the corners, so
# each corner runs in an openroad of its own.
if {![info exists ::env(CORNER)]} {
  set failed 0
  foreach corner {slow fast} {
    set ::env(CORNER) $corner
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
      set failed 1
    }
  }
  if {$failed} {
    puts "clock_tree: FAIL"
    exit 1
  }
  puts "clock_tree: all passed"
  exit 0
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  puts "clock_tree: FAIL, unknown corner $corner"
  exit 1
}

# Libraries of the corner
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
set process [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${version}.lib*]
    if {[llength $files] != 1} {
      puts "clock_tree: FAIL, no library $group $vt $process"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $library_dir/$macro.lib
}

read_db $database
set block [ord::get_db_block]

# Clocks and parasitics
# The functional constraints give the clocks, the derates and the driving
# cell of the clock ports.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc [file join [file dirname [info script]] .. constraints pilchard_dpl.sdc]
set_propagated_clock [all_clocks]
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ni {placement global_routing}} {
  puts "clock_tree: FAIL, unknown PARASITICS $::env(PARASITICS)"
  exit 1
}
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global_routing"} {
  source $platform_dir/setRC.tcl
  if {![grt::have_routes]} {
    puts "clock_tree: FAIL, $database holds no global routes"
    exit 1
  }
  estimate_parasitics -global_routing
} else {
  # Clock nets take M5's figures, as in the flow.
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Sinks, their arrivals and the SRAM leads, as the flow's stages read them
source [file join [file dirname [info script]] clock_sinks.tcl]
set macro_pins [sram_clock_pins]
set sinks [clock_sink_arrivals]
set unclocked [dict get $sinks unclocked]
foreach name {clk aclk} {
  set arrivals($name) [expr {[dict exists $sinks registers $name] ? [dict get $sinks registers $name] : {}}]
}

# Report
set failures 0
proc judge {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

puts "clock_tree: $database, $corner corner, [expr {[info exists ::env(SPEF)] ? "parasitics from $::env(SPEF)" : [info exists ::env(PARASITICS)] ? "parasitics of global routing" : "parasitics estimated from placement"}]"
puts "Latest rising arrival at each register clock pin, in ps"
puts [format "%-6s %7s %8s %8s %8s %8s" Clock Sinks Minimum Mean Maximum Skew]
foreach name {clk aclk} {
  set values $arrivals($name)
  if {[llength $values] == 0} {
    judge 0 "$name reaches no register"
    continue
  }
  set minimum($name) [tcl::mathfunc::min {*}$values]
  set maximum($name) [tcl::mathfunc::max {*}$values]
  set mean($name) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew($name) [expr {$maximum($name) - $minimum($name)}]
  puts [format "%-6s %7d %8.1f %8.1f %8.1f %8.1f" $name [llength $values] \
    $minimum($name) $mean($name) $maximum($name) $skew($name)]
}

judge [expr {[llength $macro_pins] == 6}] "[llength $macro_pins] SRAM clock pins, 6 expected"
judge [expr {[llength $unclocked] == 0}] "every sink has exactly one clock ([llength $unclocked] without[expr {[llength $unclocked] ? ", first [lrange $unclocked 0 2]" : ""}])"

# SRAM lead: the registers' mean arrival of the SRAM's clock less the pin's
lassign $::env(SRAM_LEAD_PS) lead_min lead_max
foreach entry [sram_clock_leads $sinks] {
  lassign $entry pin name lead
  if {$lead eq ""} {
    judge 0 "$pin: $name reaches no register to compare with"
    continue
  }
  judge [expr {$lead >= $lead_min && $lead <= $lead_max}] \
    [format "%s clocked %.1f ps ahead of the %s registers' mean, %s to %s" $pin $lead $name $lead_min $lead_max]
}

set max_skew $::env(MAX_SKEW_PS)
foreach name {clk aclk} {
  if {[info exists skew($name)]} {
    judge [expr {$skew($name) <= $max_skew}] [format "%s skew %.1f ps over its registers, at most %s" $name $skew($name) $max_skew]
  }
}
if {[info exists mean(clk)] && [info exists mean(aclk)]} {
  set balance [expr {$mean(aclk) - $mean(clk)}]
  judge [expr {abs($balance) <= $::env(MAX_BALANCE_PS)}] \
    [format "aclk mean insertion delay %+.1f ps from clk's, at most %s apart" $balance $::env(MAX_BALANCE_PS)]
}

# Balance from the pins
# The constraints put the same cell on each clock port, so the balance above
# holds for edges aligned at the pins only where that cell delays both ports
# alike. Each port's delay to its loads is taken off its mean.
foreach name {clk aclk} {
  set delays {}
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[catch {get_property [get_pins [list $pin_name]] arrival_max_rise} delay] || $delay eq ""} {
      judge 0 "$name port load $pin_name has no arrival"
      continue
    }
    lappend delays $delay
  }
  if {[llength $delays] == 0} {
    judge 0 "$name port drives nothing that is timed"
    continue
  }
  set drive($name) [tcl::mathfunc::max {*}$delays]
  puts [format "%s port to its %d load(s): %.1f ps" $name [llength $delays] $drive($name)]
}
if {[info exists mean(clk)] && [info exists mean(aclk)] && [info exists drive(clk)] && [info exists drive(aclk)]} {
  set balance [expr {($mean(aclk) - $drive(aclk)) - ($mean(clk) - $drive(clk))}]
  judge [expr {abs($balance) <= $::env(MAX_BALANCE_PS)}] \
    [format "aclk mean %+.1f ps from clk's with edges aligned at the pins, at most %s apart" $balance $::env(MAX_BALANCE_PS)]
}

if {[info exists ::env(MAX_LATENCY_PS)]} {
  foreach name {clk aclk} {
    if {[info exists maximum($name)]} {
      judge [expr {$maximum($name) <= $::env(MAX_LATENCY_PS)}] \
        [format "%s insertion delay at most %.1f ps, limit %s" $name $maximum($name) $::env(MAX_LATENCY_PS)]
    }
  }
}

if {$failures} {
  puts "clock_tree: $corner corner, $failures failed"
  exit 1
}
puts "clock_tree: $corner corner, all passed"
