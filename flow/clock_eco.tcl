# Clock buffers far from their loads, on the routed database
#
# Sourced by flow/eco.tcl after global_route -start_incremental and before
# the timing repair. Legalization after the tree pushed some tree buffers
# out of the SRAM cluster, up to 40 um from the loads that the tree builder
# gave them. On run 009 that made clk's latest registers (502 ps at SS
# against a 95% arrival of 469 ps):
# - a buffer with one load 40 um away, placed at the far end of its input
#   wire (slew 107 ps at the load);
# - a buffer 40 um from some of its loads, which sit next to the buffer's own
#   driver, so that their wires run out and back.
# Two moves mend them, where there are registers behind them and every one is
# in the late tail (clocked after the 95% arrival at SS of the earlier
# clock's registers); SRAM clock pins and the tree's dummy loads don't count:
# A. A clock buffer with one load more than FAR um away, whose own driver is
#    also far, moves to the middle between its driver and its load.
# B. Loads of a clock buffer that are more than FAR um from it but within
#    NEAR um of the buffer's driver are driven by a new buffer of the same
#    cell, placed at their centroid and fed from the driver's net.
# Moved and new buffers are legalized with the repair's cells, and their nets
# are routed again. Sets clock_eco_moved (instances that moved).

set clock_eco_far 25.0
set clock_eco_near 12.0
set clock_eco_moved {}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_eco_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc clock_eco_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
# The driving instance of a net, or NULL for a port or an undriven net.
proc clock_eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc clock_eco_buffer_pins {inst} {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    return {}
  }
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$input eq "NULL" || $output eq "NULL"} {
    return {}
  }
  return [list $input $output]
}

# Earliest register clock arrival behind a pin, through the tree's buffers,
# inverters and clock gates
proc clock_eco_earliest {iterm} {
  set earliest 1e30
  set frontier [list $iterm]
  while {[llength $frontier]} {
    set next {}
    foreach pin $frontier {
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        set mterm [[$pin getMTerm] getName]
        foreach sta_pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
          if {[string match */$mterm [get_full_name $sta_pin]]} {
            set arrival [get_property $sta_pin arrival_max_rise]
            if {[string is double -strict $arrival] && $arrival < $earliest} {
              set earliest $arrival
            }
          }
        }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          foreach load [[$out getNet] getITerms] {
            if {[$load isInputSignal]} {
              lappend next $load
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $earliest
}
# The 95% arrival of each clock's registers
sta::worst_slack -max
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] == 1 && [string is double -strict $arrival]} {
    lappend clock_eco_arrivals([get_full_name [lindex $clocks 0]]) $arrival
  }
}
set clock_eco_tail 1e30
foreach clock [array names clock_eco_arrivals] {
  set sorted [lsort -real $clock_eco_arrivals($clock)]
  set quantile [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
  utl::info FLW 753 [format "%s: %d registers, 95%% of them clocked by %.1f ps, the latest at %.1f ps" \
    $clock [llength $sorted] $quantile [lindex $sorted end]]
  set clock_eco_tail [expr {min($clock_eco_tail, $quantile)}]
}

# Candidates are read first, and changed after, so that one move does not
# change what the next one sees.
set moves {}
set splits {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffer [clock_eco_driver $net]
  if {$buffer eq "NULL"} {
    continue
  }
  set pins [clock_eco_buffer_pins $buffer]
  if {![llength $pins]} {
    continue
  }
  set input_net [[lindex $pins 0] getNet]
  if {$input_net eq "NULL"} {
    continue
  }
  set driver [clock_eco_driver $input_net]
  if {$driver eq "NULL"} {
    continue
  }
  set here [clock_eco_center $buffer]
  set there [clock_eco_center $driver]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set load [clock_eco_center [[lindex $loads 0] getInst]]
    set middle [list [expr {([lindex $there 0] + [lindex $load 0]) / 2.0}] \
      [expr {([lindex $there 1] + [lindex $load 1]) / 2.0}]]
    if {[clock_eco_distance $here $load] > $clock_eco_far &&
        [clock_eco_distance $here $there] < [clock_eco_distance $middle $there] &&
        [clock_eco_distance $middle $load] < [clock_eco_distance $here $load] - 10.0 &&
        [clock_eco_earliest [lindex $loads 0]] > $clock_eco_tail &&
        [clock_eco_earliest [lindex $loads 0]] < 1e30} {
      lappend moves [list $buffer $middle]
    }
    continue
  }
  set far {}
  foreach iterm $loads {
    set load [clock_eco_center [$iterm getInst]]
    if {[clock_eco_distance $here $load] > $clock_eco_far &&
        [clock_eco_distance $there $load] < $clock_eco_near} {
      lappend far $iterm
    }
  }
  set earliest 1e30
  foreach iterm $far {
    set earliest [expr {min($earliest, [clock_eco_earliest $iterm])}]
  }
  if {[llength $far] && [llength $far] < [llength $loads] && $earliest > $clock_eco_tail && $earliest < 1e30} {
    lappend splits [list $buffer $input_net $far]
  }
}

foreach move $moves {
  lassign $move buffer middle
  lassign $middle x y
  set old_place [clock_eco_center $buffer]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend clock_eco_moved $buffer
  utl::info FLW 750 [format "clock buffer %s moved from (%.1f, %.1f) to (%.1f, %.1f), between its driver and its load" \
    [$buffer getName] {*}$old_place $x $y]
}

set count 0
foreach split $splits {
  lassign $split buffer input_net far
  incr count
  set name clkbuf_near_${count}_[$buffer getName]
  set new [odb::dbInst_create $block [$buffer getMaster] $name]
  set net [odb::dbNet_create $block clknet_near_${count}]
  $net setSigType CLOCK
  set rule [[[lindex [clock_eco_buffer_pins $buffer] 1] getNet] getNonDefaultRule]
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  lassign [clock_eco_buffer_pins $new] new_input new_output
  $new_input connect $input_net
  $new_output connect $net
  set sum_x 0.0
  set sum_y 0.0
  set names {}
  foreach iterm $far {
    lassign [clock_eco_center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend names [[$iterm getInst] getName]
    $iterm disconnect
    $iterm connect $net
  }
  set x [expr {$sum_x / [llength $far]}]
  set y [expr {$sum_y / [llength $far]}]
  $new setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $new setPlacementStatus PLACED
  utl::info FLW 751 [format "%d loads of %s more than %.0f um away (%s) driven by %s at (%.1f, %.1f) from its driver's net" \
    [llength $far] [$buffer getName] $clock_eco_far [join $names {, }] $name $x $y]
}
utl::info FLW 752 "[llength $moves] clock buffers moved, [llength $splits] far load groups given a buffer of their own"
