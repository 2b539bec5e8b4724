# Clock cells on legal sites beside their loads
# Legalization alone pushed tree buffers that stood over the SRAMs or in the
# full pin channel up to 40 um from their loads (run 010: the latest 37
# registers of clk). Here each clock buffer and clock gate gets the free site
# nearest the middle of its loads, and is held there while the other cells
# are legalized around it.

# Clock gates and buffers of both trees, from the ports down
proc clock_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set nets [list [[$block findBTerm clk] getNet] [[$block findBTerm aclk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![regexp {^(BUF|ICG)} $master]} {
        continue
      }
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {[info exists seen($inst)]} {
        continue
      }
      set seen($inst) 1
      lappend cells $inst
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $cells
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Middle of the loads, as the lower-left corner the cell would need
proc load_middle {inst} {
  set master [$inst getMaster]
  set output [$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
  set xs {}
  set ys {}
  if {[$output getNet] ne "NULL"} {
    foreach load [[$output getNet] getITerms] {
      if {[[$load getMTerm] getIoType] eq "INPUT"} {
        if {[[[$load getInst] getMaster] isBlock]} {
          set box [$load getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          lassign [cell_centre [$load getInst]] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
  }
  if {![llength $xs]} {
    return [$inst getLocation]
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$master getHeight] / 2}]
  return [list $x $y]
}

# Rows and the fixed cells in them
proc row_table {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set ::clock_rows [lsort -integer -index 0 $rows]
  array unset ::clock_taken
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::clock_taken([$box yMin]) [list [$box xMin] [$box xMax]]
    }
  }
}

# Nearest free site in a row to x for a cell of the given width, or none
# Held cells keep the legalizer's padding on both sides from each other and
# from the fixed cells, since it can't move either.
proc row_site {row x width} {
  lassign $row y low high pitch
  set padding [expr {$::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) * $pitch}]
  set taken [lsort -integer -index 0 [expr {[info exists ::clock_taken($y)] ? $::clock_taken($y) : {}}]]
  set best none
  set start [expr {$low + $padding}]
  foreach span [concat $taken [list [list [expr {$high + $padding}] $high]]] {
    lassign $span span_low span_high
    set span_low [expr {$span_low - 2 * $padding}]
    set span_high [expr {$span_high + 2 * $padding}]
    set end [expr {min($span_low, $high - $padding)}]
    if {$end - $start >= $width} {
      set offset [expr {max($start, min($x, $end - $width)) - $low}]
      set site [expr {$low + int(round(double($offset) / $pitch)) * $pitch}]
      if {$site < $start} {
        incr site $pitch
      }
      if {$site + $width > $end} {
        incr site -$pitch
      }
      if {$site >= $start && $site + $width <= $end} {
        if {$best eq "none" || abs($site - $x) < abs($best - $x)} {
          set best $site
        }
      }
    }
    set start [expr {max($start, $span_high)}]
  }
  return $best
}

# Lower-left corner and orientation of the free site nearest a point
proc nearest_site {inst x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set best none
  set best_distance 1e18
  foreach row $::clock_rows {
    set row_y [lindex $row 0]
    set dy [expr {abs($row_y - $y)}]
    if {$dy >= $best_distance} {
      continue
    }
    set site [row_site $row $x $width]
    if {$site eq "none"} {
      continue
    }
    set distance [expr {$dy + abs($site - $x)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $site $row_y [lindex $row 4]]
    }
  }
  return $best
}

# Where a clock cell should stand
# Clock gates and leaf buffers stand at the middle of their loads. A buffer
# above the leaves keeps the tree builder's place unless that lies more than
# 20 um from its loads. The SRAM branch, port and port delay buffers stay
# where their makers put them.
proc clock_target {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {clock_tap_buffer|_delay_buffer_|_port_buffer$} [$inst getName]]} {
    return [$inst getLocation]
  }
  set middle [load_middle $inst]
  if {[string match ICG* $master]} {
    return $middle
  }
  set leaf 1
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL"} {
    foreach load [$output getITerms] {
      if {[[$load getMTerm] getIoType] eq "INPUT" && [regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
  }
  lassign [$inst getLocation] x y
  lassign $middle middle_x middle_y
  set far [expr {abs($x - $middle_x) + abs($y - $middle_y) > 20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [expr {$leaf || $far ? $middle : [list $x $y]}]
}

# Clock cells to their sites, the rest legalized around them
# Cells placed by an earlier call keep their sites.
proc place_clock_cells {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  row_table
  set cells [clock_cells]
  set new {}
  foreach inst $cells {
    if {[info exists ::clock_cell_placed($inst)]} {
      set box [$inst getBBox]
      lappend ::clock_taken([$box yMin]) [list [$box xMin] [$box xMax]]
    } else {
      lappend new $inst
    }
  }
  set lines {}
  foreach inst $new {
    set target [clock_target $inst]
    lassign [$inst getLocation] old_x old_y
    set site [nearest_site $inst {*}$target]
    if {$site eq "none"} {
      utl::error FLW 520 "no free site for clock cell [$inst getName]"
    }
    lassign $site x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    lappend ::clock_taken($y) [list [$box xMin] [$box xMax]]
    set ::clock_cell_placed($inst) 1
    lappend lines [format "placed %-64s %-20s move %7.2f" [$inst getName] [[$inst getMaster] getName] \
      [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]]
  }
  set held {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$report ne ""} {
    set sink [open $report a]
    puts $sink [join $lines \n]
    close $sink
  }
  utl::info FLW 521 [format "%d clock cells placed by their loads, %d held" [llength $new] [llength $held]]
}

# A clock buffer that drives registers only
proc is_leaf {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getIoType] eq "INPUT" && ([regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]] ||
        [[[$load getInst] getMaster] isBlock])} {
      return 0
    }
  }
  return 1
}

# Each clock cell's distance to the middle of its loads, and each leaf's
# wire to its farthest register
proc clock_cell_distances {label report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set distances {}
  set reaches {}
  set sink [open $report a]
  foreach inst [clock_cells] {
    lassign [$inst getLocation] x y
    lassign [load_middle $inst] target_x target_y
    set distance [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}]
    lappend distances $distance
    set reach 0.0
    if {[is_leaf $inst]} {
      lassign [cell_centre $inst] centre_x centre_y
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$load getMTerm] getIoType] eq "INPUT"} {
          lassign [cell_centre [$load getInst]] load_x load_y
          set reach [expr {max($reach, (abs($load_x - $centre_x) + abs($load_y - $centre_y)) / double($dbu))}]
        }
      }
      lappend reaches $reach
    }
    puts $sink [format "%s %-64s %-20s to loads %7.2f reach %7.2f" $label [$inst getName] [[$inst getMaster] getName] \
      $distance $reach]
  }
  close $sink
  foreach {kind values} [list "clock cells to the middle of their loads" $distances "leaf buffers to their farthest register" $reaches] {
    set values [lsort -real $values]
    set count [llength $values]
    set far 0
    foreach value $values {
      if {$value > 20.0} {
        incr far
      }
    }
    utl::info FLW 522 [format "%s: %d %s, median %.1f um, 95%% %.1f um, most %.1f um, %d over 20 um" \
      $label $count $kind [lindex $values [expr {$count / 2}]] [lindex $values [expr {int(0.95 * ($count - 1))}]] \
      [lindex $values end] $far]
  }
}

# Leaves with far registers
# The configuration registers sit by the units they steer, and the tree
# builder's leaves over them reached 70 um. Registers more than the limit
# from their leaf go, by groups within the limit of each other, to copies of
# the leaf buffer on its input net.
proc split_far_leaves {limit} {
  set block [ord::get_db_block]
  set reach [expr {round($limit * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach inst [clock_cells] {
    if {![is_leaf $inst]} {
      continue
    }
    lassign [cell_centre $inst] x y
    set far {}
    set near 0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[[$load getMTerm] getIoType] eq "INPUT"} {
        lassign [cell_centre [$load getInst]] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $reach} {
          lappend far [list $load $load_x $load_y]
        } else {
          incr near
        }
      }
    }
    if {[llength $far]} {
      unset -nocomplain ::clock_cell_placed($inst)
    }
    while {[llength $far]} {
      lassign [lindex $far 0] - seed_x seed_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry load load_x load_y
        if {abs($load_x - $seed_x) + abs($load_y - $seed_y) <= $reach} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      if {$near == 0} {
        set near [llength $group]
        continue
      }
      set name [$inst getName]_split_[incr ::split_leaves]
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      [$copy findITerm Y] connect $net
      foreach entry $group {
        set load [lindex $entry 0]
        $load disconnect
        $load connect $net
      }
      $copy setLocation $seed_x $seed_y
      $copy setPlacementStatus PLACED
      incr count
    }
  }
  return $count
}

# Plain legalization of the same placement, for the report, then undone
proc plain_legalization {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set saved {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend saved $inst [$inst getOrient] {*}[$inst getLocation]
    }
  }
  set before [dict create]
  foreach inst [clock_cells] {
    dict set before $inst [$inst getLocation]
  }
  detailed_placement
  set sink [open $report a]
  dict for {inst location} $before {
    lassign $location old_x old_y
    lassign [$inst getLocation] x y
    puts $sink [format "plain %-64s %-20s move %7.2f" [$inst getName] [[$inst getMaster] getName] \
      [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]]
  }
  close $sink
  clock_cell_distances plain $report
  foreach {inst orient x y} $saved {
    $inst setOrient $orient
    $inst setLocation $x $y
  }
}

# Legalization with every clock cell held where it stands
proc legalize_around_clock_cells {} {
  set held {}
  foreach inst [clock_cells] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# The latest registers of clk and the clock cells above each
proc late_registers {count report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![string match ICG* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
      lappend pins [list [get_property $pin arrival_max_rise] $pin]
    }
  }
  set sink [open $report a]
  foreach entry [lrange [lsort -real -decreasing -index 0 $pins] 0 [expr {$count - 1}]] {
    lassign $entry arrival pin
    set iterm [sta::sta_to_db_pin $pin]
    lassign [cell_centre [$iterm getInst]] x y
    puts $sink [format "late %-60s %7.1f ps at (%.1f, %.1f)" [get_full_name $pin] $arrival [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      lassign [cell_centre $driver] driver_x driver_y
      set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
      set input_arrival [expr {$input eq "NULL" ? "-" : [format %.1f [get_property [get_pins [$driver getName]/[[$input getMTerm] getName]] arrival_max_rise]]}]
      puts $sink [format "     %-60s %-20s in %6s ps at (%.1f, %.1f), %.1f um on, %d loads" [$driver getName] \
        [[$driver getMaster] getName] $input_arrival [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}] \
        [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}] [expr {[$net getITermCount] - 1}]]
      set x $driver_x
      set y $driver_y
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  close $sink
}

# Wide clock gates split by region
# Run 011's accumulator gate clocked 628 registers in strips on both sides of
# the SRAM columns. Its tree's upper nets crossed the pin channel and the
# columns, 100 to 200 um of routed wire each, and after routing the gate's
# registers came up to 138 ps apart, where the placement estimate had 23 ps.
# A gate of at least split_minimum_registers registers that cover more than
# the limit (half the perimeter of their box) is copied, each copy with the same clock, enable and test
# enable, and the registers are shared among the copies by k-means on their
# places, with the fewest copies that bring each group within the limit.
# Each copy then gets a small tree of its own, and the gate's function is
# that of the original for every register.
proc kmeans_groups {points k} {
  # Seeds: the point farthest from the mean, then each next the point
  # farthest from the seeds so far.
  set n [llength $points]
  set mx 0.0
  set my 0.0
  foreach p $points {
    set mx [expr {$mx + [lindex $p 0]}]
    set my [expr {$my + [lindex $p 1]}]
  }
  set mx [expr {$mx / $n}]
  set my [expr {$my / $n}]
  set seeds {}
  set best -1
  foreach p $points {
    set d [expr {abs([lindex $p 0] - $mx) + abs([lindex $p 1] - $my)}]
    if {$d > $best} {
      set best $d
      set seed $p
    }
  }
  lappend seeds $seed
  while {[llength $seeds] < $k} {
    set best -1
    foreach p $points {
      set nearest 1e18
      foreach s $seeds {
        set nearest [expr {min($nearest, abs([lindex $p 0] - [lindex $s 0]) + abs([lindex $p 1] - [lindex $s 1]))}]
      }
      if {$nearest > $best} {
        set best $nearest
        set seed $p
      }
    }
    lappend seeds $seed
  }
  set centres [lmap s $seeds {lrange $s 0 1}]
  for {set round 0} {$round < 20} {incr round} {
    set labels {}
    foreach p $points {
      set nearest 1e18
      set label 0
      set index 0
      foreach c $centres {
        set d [expr {abs([lindex $p 0] - [lindex $c 0]) + abs([lindex $p 1] - [lindex $c 1])}]
        if {$d < $nearest} {
          set nearest $d
          set label $index
        }
        incr index
      }
      lappend labels $label
    }
    set moved 0
    for {set c 0} {$c < $k} {incr c} {
      set xs {}
      set ys {}
      foreach p $points l $labels {
        if {$l == $c} {
          lappend xs [lindex $p 0]
          lappend ys [lindex $p 1]
        }
      }
      if {[llength $xs]} {
        set centre [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
          [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
        if {$centre ne [lindex $centres $c]} {
          set moved 1
        }
        lset centres $c $centre
      }
    }
    if {!$moved} {
      break
    }
  }
  return $labels
}

proc group_extent {points labels k} {
  set widest 0.0
  for {set c 0} {$c < $k} {incr c} {
    set xs {}
    set ys {}
    foreach p $points l $labels {
      if {$l == $c} {
        lappend xs [lindex $p 0]
        lappend ys [lindex $p 1]
      }
    }
    if {[llength $xs]} {
      set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set widest [expr {max($widest, $extent)}]
    }
  }
  return $widest
}

set ::split_minimum_registers 64
proc split_wide_gates {limit_um report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  set copies 0
  foreach inst [clock_cells] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    set loads {}
    set points {}
    foreach iterm [$gclk getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|ICG)} [[$load getMaster] getName]] || [[$load getMaster] isBlock]} {
        set loads {}
        break
      }
      lassign [cell_centre $load] x y
      lappend loads $iterm
      lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {[llength $loads] < $::split_minimum_registers} {
      continue
    }
    set k 1
    set labels [lrepeat [llength $points] 0]
    set extent [group_extent $points $labels 1]
    set before $extent
    while {$extent > $limit_um && $k < 8} {
      incr k
      set labels [kmeans_groups $points $k]
      set extent [group_extent $points $labels $k]
    }
    if {$k == 1} {
      continue
    }
    set nets [list $gclk]
    for {set c 1} {$c < $k} {incr c} {
      set copy [odb::dbInst_create $block $master [$inst getName]_region_$c]
      set net [odb::dbNet_create $block [$gclk getName]_region_$c]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      $copy setLocation {*}[$inst getLocation]
      $copy setPlacementStatus PLACED
      lappend nets $net
      incr copies
    }
    foreach iterm $loads label $labels {
      if {$label != 0} {
        $iterm disconnect
        $iterm connect [lindex $nets $label]
      }
    }
    lappend lines [format "split %-56s %4d registers, %6.1f um wide, %d gates, each within %6.1f um" \
      [$inst getName] [llength $loads] $before $k $extent]
  }
  if {$report ne ""} {
    set sink [open $report a]
    puts $sink [join $lines \n]
    close $sink
  }
  return $copies
}
