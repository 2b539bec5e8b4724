# Floorplan and scan targets on the floorplan and the placed design
# Reads build databases through the flow's settings (openroad, from the
# repository root). FLOORPLAN_DB and PLACED_DB name other databases.

set floorplan_file $::env(RESULTS_DIR)/2_floorplan.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
  set floorplan_file $::env(FLOORPLAN_DB)
}
set placed_file $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(PLACED_DB)]} {
  set placed_file $::env(PLACED_DB)
}

set failures 0
proc judge {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}}]
}

# Utilization and outline at the floorplan
set block [open_block $floorplan_file]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set taps 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[physical_only $master]} {
    set taps [expr {$taps + $area}]
  } else {
    set used [expr {$used + $area}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
set target $::env(CORE_UTILIZATION)
judge [expr {abs($utilization - $target) <= 1.5}] \
  [format "floorplan utilization %.1f%% of cells and macros (%.1f%% with taps), target %s%%" \
    $utilization [expr {100.0 * ($used + $taps) / $core_area}] $target]
set aspect [expr {double([$core dy]) / [$core dx]}]
judge [expr {abs($aspect - $::env(CORE_ASPECT_RATIO)) <= 0.01}] \
  [format "core %.2f x %.2f um, height to width %.3f" [microns [$core dx]] [microns [$core dy]] $aspect]
set outline [$block getDieArea]
set die_aspect [expr {double([$outline dy]) / [$outline dx]}]
judge [expr {abs($die_aspect - $::env(CORE_ASPECT_RATIO)) <= 0.001}] \
  [format "die %.2f x %.2f um, height to width %.4f" [microns [$outline dx]] [microns [$outline dy]] $die_aspect]

# The placed design from here on
set block [open_block $placed_file]
set dbu [$block getDbUnitsPerMicron]
set tech [[$block getDataBase] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Keep-out
set keepout $::env(KEEPOUT_SIZE)
set keepout_x [expr {[$die xMax] - round($keepout * $dbu)}]
set keepout_y [expr {[$die yMax] - round($keepout * $dbu)}]
proc in_keepout {box} {
  return [expr {[$box xMax] > $::keepout_x && [$box yMax] > $::keepout_y}]
}
proc covers_keepout {box} {
  return [expr {[$box xMin] <= $::keepout_x && [$box yMin] <= $::keepout_y
                && [$box xMax] >= [$::die xMax] && [$box yMax] >= [$::die yMax]}]
}

set intruders {}
foreach inst [$block getInsts] {
  if {[in_keepout [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
judge [expr {[llength $intruders] == 0}] "no cell in the ${keepout} x ${keepout} um keep-out ([llength $intruders] found[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}])"

set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers_keepout [$blockage getBBox]]} {
    set blocked 1
  }
}
judge $blocked "hard placement blockage over the keep-out"

foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [covers_keepout $box]} {
      set covered 1
    }
  }
  judge $covered "routing blockage on $layer over the keep-out"
}

set grid_wires {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [in_keepout $wire]
          && [[$wire getTechLayer] getRoutingLevel] <= [[$tech findLayer M7] getRoutingLevel]} {
        lappend grid_wires "[$net getName] on [[$wire getTechLayer] getName]"
      }
    }
  }
}
judge [expr {[llength $grid_wires] == 0}] "no supply wire below M8 in the keep-out ([llength $grid_wires] found)"

# Pin sides
set centre [expr {$die_width / 2.0}]
set cluster_west $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set cluster_west [expr {min($cluster_west, [microns [[$inst getBBox] xMin]])}]
  }
}
set sides {
  pix_in_*                  west  {}
  pix_out_*                 east  below_keepout
  s_axi_*                   south west_half
  frame_irq                 south west_half
  {clk aclk rst_n aresetn}  south centre
  scan_*                    north west_of_srams
}

proc pin_place {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge [expr {abs($x) < 0.5 ? "west" : abs($x - $::die_width) < 0.5 ? "east"
                  : abs($y) < 0.5 ? "south" : abs($y - $::die_height) < 0.5 ? "north" : "inside"}]
  return [list $edge $x $y [[$box getTechLayer] getName]]
}

foreach {patterns edge span} $sides {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    lassign [pin_place $bterm] found x y layer
    set ok [expr {$found eq $edge}]
    switch $span {
      below_keepout { set ok [expr {$ok && $y < $die_height - $keepout}] }
      west_half { set ok [expr {$ok && $x < $centre}] }
      centre { set ok [expr {$ok && abs($x - $centre) <= 10.0}] }
      west_of_srams { set ok [expr {$ok && $x < $cluster_west}] }
    }
    if {!$ok} {
      lappend wrong "$name ($found, [format %.1f $x], [format %.1f $y])"
    }
  }
  judge [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins of $patterns on the $edge edge[expr {$span ne "" ? " ($span)" : ""}][expr {[llength $wrong] ? ": [lrange $wrong 0 2]" : ""}]"
}

# SRAM cluster
set expected {
  u_power_even   R0  1  84
  u_atten_x_even MY  2  84
  u_atten_y_even MY  2  42
  u_atten_x_odd  R0  3  84
  u_atten_y_odd  R0  3  42
  u_power_odd    MY  4  84
}
set columns {}
foreach {name orient column top_offset} $expected {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *$name/* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    judge 0 "one SRAM in $name ([llength $found] found)"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  judge [expr {[$inst getOrient] eq $orient}] "$name orientation [$inst getOrient], expected $orient"
  set north_gap [microns [expr {[$core yMax] - [$box yMax]}]]
  set ok [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && $north_gap >= -0.001}]
  if {$top_offset == 84} {
    set ok [expr {$ok && $north_gap < 0.5}]
  }
  judge $ok "$name fixed, [format %.2f $north_gap] um below the north core edge"
  dict lappend columns $column [microns [$box xMin]] [microns [$box xMax]]
}
if {[dict size $columns] == 4} {
  set west {}
  set east {}
  foreach column {1 2 3 4} {
    set edges [dict get $columns $column]
    lappend west [tcl::mathfunc::min {*}$edges]
    lappend east [tcl::mathfunc::max {*}$edges]
  }
  set back_to_back [expr {[lindex $west 1] - [lindex $east 0] < 0.5 && [lindex $west 3] - [lindex $east 2] < 0.5}]
  judge $back_to_back "power maps back to back with their attenuation columns"
  set channel [expr {[lindex $west 2] - [lindex $east 1]}]
  judge [expr {abs($channel - $::env(SRAM_CHANNEL)) <= 1.0}] [format "pin channel %.2f um" $channel]
  set clear [expr {$die_width - $keepout - ([lindex $east 3] + $::env(MACRO_ROW_DEPTH))}]
  judge [expr {$clear >= $::env(KEEPOUT_CLEARANCE) - 0.01}] [format "cluster rows %.1f um clear of the keep-out" $clear]
}

# Layers
judge [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && $::env(MIN_ROUTING_LAYER) in {M1 M2}}] \
  "signal routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set top_level [[$tech findLayer M7] getRoutingLevel]
set high_signals {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
        lappend high_signals [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_signals [$net getName]
      }
    }
  }
}
judge [expr {[llength $high_signals] == 0}] "no signal pin or wire above M7 ([llength [lsort -unique $high_signals]] found)"

set supply_levels {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  judge [expr {[dict exists $layers M8] && [dict exists $layers M9] && [dict keys $pin_layers] eq "M9"}] \
    "$name straps on [lsort [dict keys $layers]], pins on [dict keys $pin_layers]"
}

# Scan
set scan_flops 0
set plain_flops {}
set unlinked {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    # The enable may be buffered; follow buffers back to the port.
    set net [[$inst findITerm SE] getNet]
    for {set depth 0} {$net ne "NULL" && $net ne $scan_enable && $depth < 12} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net NULL
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne $scan_enable} {
      lappend unlinked [$inst getName]
    }
  } elseif {[regexp {^DFFH} $master]} {
    lappend plain_flops [$inst getName]
  }
}
judge [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
  "$scan_flops scan flops, [llength $plain_flops] plain DFFH flops left"
judge [expr {[llength $unlinked] == 0}] "scan enable reaches every scan flop ([llength $unlinked] without)"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
