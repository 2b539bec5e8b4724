# Clock tree size, switched capacitance and power at TT (openroad)
# Usage: DATABASE=FILE [SPEF=FILE] [ACTIVITY=FILE [ACTIVITY_SCOPE=PATH]]
#   openroad -exit -no_init runs/013/clock_power_grt.tcl (from the project root; PARASITICS=global_routing for global-route parasitics)
# Without ACTIVITY every clock net, gated ones too, toggles each cycle, so the
# power is that of an ungated tree. ACTIVITY takes the workload activity that
# sign-off writes for the same database (activity/activity.tcl in its folder),
# or a VCD or SAIF of the testbench.

if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
  puts "clock_power: FAIL, DATABASE is not set or not readable"
  exit 1
}
set activity_file ""
if {[info exists ::env(ACTIVITY)]} {
  set activity_file $::env(ACTIVITY)
}
if {$activity_file ne "" && ![file readable $activity_file]} {
  puts "clock_power: FAIL, ACTIVITY $activity_file is not readable"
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
read_sdc constraints/pilchard_dpl.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global_routing"} {
  source $platform_dir/setRC.tcl
  if {![grt::have_routes]} {
    puts "clock_power: FAIL, no global routes"
    exit 1
  }
  estimate_parasitics -global_routing
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Workload activity
if {$activity_file ne ""} {
  set scope pilchard_dpl_tb/dut
  if {[info exists ::env(ACTIVITY_SCOPE)]} {
    set scope $::env(ACTIVITY_SCOPE)
  }
  switch -glob -- $activity_file {
    *.vcd {
      read_vcd -scope $scope $activity_file
    }
    *.saif {
      read_saif -scope $scope $activity_file
    }
    default {
      # Sign-off's file sets ::so::activity(NAME) to {density duty}, with NAME the
      # full pin name less escapes and with / as a dot. Its data lines are parsed
      # rather than sourced, and the code that follows them is left alone.
      set channel [open $activity_file]
      while {[gets $channel line] >= 0} {
        if {![string match {set "::so::activity(*} $line]} {
          continue
        }
        if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]
            || ![string is double $density] || ![string is double $duty]} {
          puts "clock_power: FAIL, unparsed activity line: $line"
          exit 1
        }
        set activity([subst -nocommands -novariables $name]) [list $density $duty]
      }
      close $channel
      foreach pin [get_pins -hierarchical *] {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists activity($name)]} {
          sta::set_power_pin_activity $pin {*}$activity($name)
        }
      }
      foreach port [get_ports *] {
        set name [string map {\\ {} / .} [get_full_name $port]]
        if {[info exists activity($name)]} {
          sta::set_power_input_port_activity $port {*}$activity($name)
        }
      }
      array unset activity
    }
  }

  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set annotated 0
  set unannotated -1
  foreach {-> origin count} [regexp -all -inline -line {^(\S+)\s+(\d+)$} $annotation] {
    if {$origin eq "unannotated"} {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
  if {$unannotated < 0} {
    puts "clock_power: FAIL, no annotation counts from report_activity_annotation"
    exit 1
  }
  set coverage [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  set header [format "workload activity from %s, %d of %d pins annotated (%.1f%%)" \
    $activity_file $annotated [expr {$annotated + $unannotated}] $coverage]
  # Sign-off's file covers every pin and a rebuilt clock tree leaves about 2% bare, so below 90% it is another netlist.
  if {$coverage < 90.0} {
    puts "clock_power: FAIL, $header, below 90%"
    exit 1
  }
  set activity_name workload
} else {
  set header "default activity, every clock net toggles each cycle"
  set activity_name default
}
puts "clock_power: $header"

# Clock nets and cells, from the ports through buffers and gates
set nets [list [[$block findBTerm clk] getNet] [[$block findBTerm aclk] getNet]]
set clock_nets {}
array set masters {}
set buffers 0
set balance_buffers 0
set delay_buffers 0
set gates 0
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
    if {[string match ICG* $master]} {
      incr gates
      set output GCLK
    } else {
      incr buffers
      set name [$inst getName]
      if {[regexp {_skew_[0-9]+$} $name]} {
        incr balance_buffers
      }
      if {[regexp {_delay_buffer_|delaybuf_} $name]} {
        incr delay_buffers
      }
      set output Y
    }
    set output_net [[$inst findITerm $output] getNet]
    if {$output_net ne "NULL"} {
      lappend nets $output_net
    }
  }
}

# repair_timing -hold names the buffers it inserts hold<N>
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
  }
}

set scene [sta::cmd_scene]
set capacitance 0.0
foreach net $clock_nets {
  set capacitance [expr {$capacitance + [[get_nets [$net getName]] capacitance $scene max]}]
}

foreach master [lsort [array names masters]] {
  puts [format "clock_power: %-22s %5d" $master $masters($master)]
}
puts [format "clock_power: %-46s %9s" "clk and aclk trees" count]
puts [format "clock_power: %-46s %9d" "clock buffers" $buffers]
puts [format "clock_power: %-46s %9d" "  balance buffers (*_skew_N)" $balance_buffers]
puts [format "clock_power: %-46s %9d" "  delay buffers (*_delay_buffer_*, delaybuf_*)" $delay_buffers]
puts [format "clock_power: %-46s %9d" "clock gates (ICG)" $gates]
puts [format "clock_power: %-46s %9d" "clock nets" [llength $clock_nets]]
puts [format "clock_power: %-46s %9.1f" "switched capacitance (fF)" [expr {$capacitance * 1e15}]]
puts [format "clock_power: %-46s %9d" "hold buffers, whole block (holdN)" $hold_buffers]

sta::redirect_string_begin
report_power -digits 4
set power [sta::redirect_string_end]
puts "clock_power: power at TT with $header"
puts $power
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
  puts "clock_power: FAIL, no Clock row in the power report"
  exit 1
}
puts [format "clock_power: %d clock nets, %d buffers, %d clock gates, switched capacitance %.1f fF, clock power %.3f mW at TT, %s activity" \
  [llength $clock_nets] $buffers $gates [expr {$capacitance * 1e15}] [expr {$total * 1e3}] $activity_name]
