# Cells by region of scripts/marker_map.py: utilization and cells that abut a neighbour in their row
# Usage: DATABASE=FILE openroad -exit -no_init region_cells.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc region_of {x y} {
  foreach {low high} {71.71 105.17 120.20 153.66} {
    if {$x >= $low && $x <= $high && $y >= 41.23 && $y <= 125.28} {
      return over_sram
    }
    if {$y >= 41.23 && $y <= 125.28 && (($x >= $low - 10 && $x < $low) || ($x > $high && $x <= $high + 10))} {
      return strips
    }
  }
  if {$y >= 31.0 && $y < 41.23 && $x >= 61.71 && $x <= 163.66} {
    return channel
  }
  return rest
}
foreach name {channel strips over_sram rest} {
  set area($name) 0.0
  set cells($name) 0
  set abutting($name) 0
}
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set region [region_of $x $y]
  set area($region) [expr {$area($region) + [$box getDX] * [$box getDY] / double($dbu) / $dbu}]
  incr cells($region)
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $region]
}
dict for {y list} $rows {
  set sorted [lsort -integer -index 0 $list]
  for {set i 0} {$i < [llength $sorted]} {incr i} {
    lassign [lindex $sorted $i] low high region
    set touch 0
    if {$i > 0 && [lindex $sorted [expr {$i - 1}] 1] == $low} {
      set touch 1
    }
    if {$i < [llength $sorted] - 1 && [lindex $sorted [expr {$i + 1}] 0] == $high} {
      set touch 1
    }
    incr abutting($region) $touch
  }
}
set regions {channel {61.71 31.0 163.66 41.23} strips {61.71 41.23 71.71 125.28 105.17 41.23 120.20 125.28 153.66 41.23 163.66 125.28}}
foreach name {channel strips} {
  set region_area 0.0
  foreach {x0 y0 x1 y1} [dict get $regions $name] {
    set region_area [expr {$region_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  puts [format "region_cells: %-8s %6d cells, %7.1f um2 of cells in %7.1f um2 (%.1f%%), %6d cells abut a neighbour (%.1f%%)" \
    $name $cells($name) $area($name) $region_area [expr {100.0 * $area($name) / $region_area}] $abutting($name) \
    [expr {100.0 * $abutting($name) / max(1, $cells($name))}]]
}
puts [format "region_cells: rest     %6d cells, %7.1f um2 of cells, %6d cells abut a neighbour (%.1f%%)" \
  $cells(rest) $area(rest) $abutting(rest) [expr {100.0 * $abutting(rest) / max(1, $cells(rest))}]]
puts "region_cells: $::env(DATABASE)"
