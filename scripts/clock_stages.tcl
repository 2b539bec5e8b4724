# Clock tree stages timed on one kind of parasitics (openroad, in the flow's
# environment, as an ORFS run script)
# Usage: STAGES_DB=FILE STAGES_PARASITICS=placement|global_routing|spef
#        [STAGES_SPEF=FILE] STAGES_OUT=FILE, run through the flow's Makefile
# Writes one line per clock tree net of clk and aclk: the net, its driver and
# the driver's master, the number of loads, the arrival at the driver's input
# and the latest and mean arrival at its loads at the slow corner, half the
# perimeter of the box round its pins, and the net's length on each layer
# and its via count, from the detailed route if there is one, else from the
# global route's guides. Then one line per register or SRAM clock pin with
# its arrival. scripts/clock_stages.py compares two or three such files.

foreach name {STAGES_DB STAGES_PARASITICS STAGES_OUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 901 "$name is not set"
  }
}
set kind $::env(STAGES_PARASITICS)
if {$kind ni {placement global_routing spef}} {
  utl::error FLW 902 "unknown parasitics $kind"
}

set ::clock_tree_built 1
set stage_input $::env(STAGES_DB)
source flow/load.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

switch $kind {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    if {![grt::have_routes]} {
      utl::error FLW 903 "$stage_input holds no global routes"
    }
    estimate_parasitics -global_routing
  }
  spef {
    if {![info exists ::env(STAGES_SPEF)] || ![file readable $::env(STAGES_SPEF)]} {
      utl::error FLW 904 "no readable STAGES_SPEF"
    }
    read_spef $::env(STAGES_SPEF)
  }
}

set to_ps [expr {[sta::unit_scale time] / 1e-12}]

proc arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $value]} {
    utl::error FLW 905 "no arrival at $name"
  }
  return [expr {$value * $::to_ps}]
}

# Layer lengths of a net's routes, from the detailed route if there is one,
# else from the global route's guides.
proc layer_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      set starts [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
      if {$op in $starts} {
        set previous ""
      } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
        dict incr lengths via
      } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne ""} {
          set layer [[$decoder getLayer] getName]
          set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / double($units)}]
          dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
        }
        set previous $point
      }
    }
    return $lengths
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set length [expr {max([$box dx], [$box dy]) / double($units)}]
    dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
  }
  return $lengths
}

# Half the perimeter of the box round a net's pins, in um
proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set out [open $::env(STAGES_OUT) w]
puts $out "# clock_stages: $stage_input, parasitics $kind, slow corner, ps and um"
set seen [dict create]
set nets {}
foreach clock {clk aclk} {
  set port_net [[$block findBTerm $clock] getNet]
  lappend nets [list $port_net $clock ""]
}
set registers 0
while {[llength $nets]} {
  lassign [lindex $nets 0] net clock driver
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  if {$driver eq ""} {
    set driver_name $clock
    set master port
    set start 0.0
  } else {
    set driver_name [$driver getName]
    set master [[$driver getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set start [arrival $driver_name/$input]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set load_master [[$inst getMaster] getName]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    if {[regexp {^(BUF|ICG|INV|HB|CKINV)} $load_master] && [[$iterm getMTerm] getName] in {A CLK}} {
      set output [$inst findITerm [expr {[string match ICG* $load_master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend nets [list [$output getNet] $clock $inst]
      }
      lappend loads [arrival $pin_name]
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm isClocked] || [[$inst getMaster] isBlock]} {
      set value [arrival $pin_name]
      lappend loads $value
      set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
      puts $out [format "%s %s %s %s %.2f" $kind $clock $pin_name [$net getName] $value]
      incr registers
    } else {
      lappend loads [arrival $pin_name]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set latest [tcl::mathfunc::max {*}$loads]
  set mean [expr {[tcl::mathop::+ {*}$loads] / double([llength $loads])}]
  set layers [layer_lengths $net]
  puts $out [format "net %s %s %s %s %d %.2f %.2f %.2f %.1f %s" $clock [$net getName] $driver_name $master \
    [llength $loads] $start $latest $mean [half_perimeter $net] [join [dict keys $layers] ,]:[join [lmap v [dict values $layers] {format %.1f $v}] ,]]
}
close $out
utl::info FLW 906 "[dict size $seen] clock nets and $registers register clock pins written to $::env(STAGES_OUT)"
