# Scan chains, stitched by location on the placed design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set buffer_master [[ord::get_db] findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]

# Clock port of a net, through buffers and clock gates
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set through ""
    if {[string match ICG* $master]} {
      set through CLK
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set through A
    }
    if {$through ne ""} {
      set input [[$inst findITerm $through] getNet]
      if {$input ne "NULL"} {
        set root [clock_root $input]
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

# Flops by clock
# Only SDFH flops have a scan input. The reset synchronizers' flops have an
# asynchronous reset and no scan twin, so they stay out of every chain, and
# no chain can end on a synchronizer's first stage.
set domains [dict create clk {} aclk {}]
set left_out {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      lappend left_out "[$inst getName] ($master)"
    }
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
  if {![dict exists $domains $root]} {
    utl::error FLW 401 "scan flop [$inst getName] is clocked from '$root', not from clk or aclk"
  }
  set box [$inst getBBox]
  dict lappend domains $root [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
foreach flop $left_out {
  utl::info FLW 402 "not in a chain: $flop"
}

# Order within a rectangle of flops
# Bands across the rectangle are walked in turn, alternately west and east.
# A band height of sqrt(3 * area / count) keeps the chain's wire shortest
# for evenly spread flops.
proc serpentine {flops downward} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, 1)}]
  set height [expr {max($y_high - $y_low, 1)}]
  set band [expr {max(sqrt(3.0 * $width * $height / [llength $flops]), 270)}]
  set bands [dict create]
  foreach flop $flops {
    set y [lindex $flop 1]
    set distance [expr {$downward ? $y_high - $y : $y - $y_low}]
    dict lappend bands [expr {int($distance / $band)}] $flop
  }
  set ordered {}
  set eastward 1
  foreach index [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 0 [dict get $bands $index]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

# Down one half of a group of flops and up the other, starting on the west
# half when the chain's input pin lies west of its output pin
proc u_order {flops west_first} {
  set sorted [lsort -integer -index 0 $flops]
  set half [expr {[llength $sorted] / 2}]
  set west [lrange $sorted 0 [expr {$half - 1}]]
  set east [lrange $sorted $half end]
  if {$west_first} {
    return [concat [serpentine $west 1] [lreverse [serpentine $east 1]]]
  }
  return [concat [serpentine $east 1] [lreverse [serpentine $west 1]]]
}

proc pin_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Chains
# Chain 0 holds the aclk flops and chains 1 to 7 the clk flops, so no chain
# crosses clocks and none needs a lockup latch. The clk flops are cut into
# seven stripes of equal count from west to east, and each chain runs down
# one half of its stripe and back up the other, so that both ends lie near
# the scan pins on the north edge. Stripes go to chains in the west-to-east
# order of their pins, so that no two chains cross on their way there.
set chains [dict create]
set aclk_flops [dict get $domains aclk]
dict set chains 0 [u_order $aclk_flops [expr {[pin_x scan_in\[0\]] < [pin_x scan_out\[0\]]}]]

set clk_flops [lsort -integer -index 0 [dict get $domains clk]]
set stripe_count [expr {$chain_count - 1}]
set by_pins {}
for {set chain 1} {$chain < $chain_count} {incr chain} {
  lappend by_pins [list $chain [expr {([pin_x scan_in\[$chain\]] + [pin_x scan_out\[$chain\]]) / 2}]]
}
set by_pins [lsort -integer -index 1 $by_pins]
set total [llength $clk_flops]
for {set stripe 0} {$stripe < $stripe_count} {incr stripe} {
  set first [expr {$stripe * $total / $stripe_count}]
  set last [expr {($stripe + 1) * $total / $stripe_count - 1}]
  set chain [lindex $by_pins $stripe 0]
  set west_first [expr {[pin_x scan_in\[$chain\]] < [pin_x scan_out\[$chain\]]}]
  dict set chains $chain [u_order [lrange $clk_flops $first $last] $west_first]
}

# Stitching
# scan_in[i] reaches the first flop through a buffer at the pin. The last
# flop's QN takes over the buffer that held scan_out[i] at its tie cell.
# SDFH has only QN, so every stage inverts: scan_out[i] is scan_in[i]
# delayed by the chain length, and inverted when the length is odd.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain order instance, names as in the final netlist"
puts $report "# scan_out = scan_in delayed by the chain length, inverted when the length is odd"
set core [$block getCoreArea]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set input_buffer [odb::dbInst_create $block $buffer_master scan_input_buffer_$chain]
  set previous [odb::dbNet_create $block scan_input_$chain]
  [$input_buffer findITerm A] connect $port_net
  [$input_buffer findITerm Y] connect $previous
  set box [[lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $input_buffer setLocation $x $y
  $input_buffer setPlacementStatus PLACED

  set flops [dict get $chains $chain]
  set order 0
  foreach flop $flops {
    set inst [lindex $flop 2]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      utl::error FLW 403 "[$inst getName]/SI is already connected"
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${chain}_$order]
      [$inst findITerm QN] connect $previous
    }
    puts $report "$chain $order [string map {\\ {}} [$inst getName]]"
    incr order
  }

  set output_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver [$output_net getFirstOutput]
  set output_buffer [$driver getInst]
  if {![regexp {^BUF} [[$output_buffer getMaster] getName]]} {
    utl::error FLW 404 "scan_out\[$chain\] is driven by [$output_buffer getName], not by a buffer"
  }
  set tie_net [[$output_buffer findITerm A] getNet]
  [$output_buffer findITerm A] connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  utl::info FLW 405 "scan chain $chain: [llength $flops] flops"
}
close $report

# Scan enable
set unconnected 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] eq "NULL"} {
    incr unconnected
  }
}
if {$unconnected} {
  utl::error FLW 406 "$unconnected scan flops have no scan enable"
}
