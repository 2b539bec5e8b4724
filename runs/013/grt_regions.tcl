# Global route of a placed database with the flow's reserves, then route demand
# on M2 and M3 by region (the regions of scripts/marker_map.py)
# Usage: DATABASE=FILE openroad -exit -no_init grt_regions.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
global_route -congestion_iterations 50 -verbose
set columns {{71.71 105.17} {120.20 153.66}}
set column_y {41.23 125.28}
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin]/double($dbu)}] [expr {[$core yMin]/double($dbu)}] [expr {[$core xMax]/double($dbu)}] [expr {[$core yMax]/double($dbu)}]]
set regions [dict create]
dict set regions channel [list {61.71 31.0 163.66 41.23}]
dict set regions strips [list {61.71 41.23 71.71 125.28} {105.17 41.23 120.20 125.28} {153.66 41.23 163.66 125.28}]
dict set regions over_sram [list {71.71 41.23 105.17 125.28} {120.20 41.23 153.66 125.28}]
dict set regions core [list $core_box]
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$w > 0 && $h > 0 ? $w * $h : 0.0}]
}
foreach layer {M2 M3} {
  set pitch($layer) [expr {[[$tech findLayer $layer] getPitch] / double($dbu)}]
  set dir($layer) [[$tech findLayer $layer] getDirection]
  dict for {name rects} $regions {
    set demand($layer,$name) 0.0
  }
}
set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni {M2 M3}} {
      continue
    }
    incr guides
    set box [$guide getBox]
    set rect [list [expr {[$box xMin]/double($dbu)}] [expr {[$box yMin]/double($dbu)}] [expr {[$box xMax]/double($dbu)}] [expr {[$box yMax]/double($dbu)}]]
    # one track along the guide: the overlap area over the guide's width across the preferred direction
    set across [expr {$dir($layer) eq "HORIZONTAL" ? [lindex $rect 3] - [lindex $rect 1] : [lindex $rect 2] - [lindex $rect 0]}]
    dict for {name rects} $regions {
      foreach region $rects {
        set area [overlap $rect $region]
        if {$area > 0} {
          set demand($layer,$name) [expr {$demand($layer,$name) + $area / $across}]
        }
      }
    }
  }
}
puts "grt_regions: $::env(DATABASE), $guides guides on M2 and M3"
dict for {name rects} $regions {
  set area 0.0
  foreach region $rects {
    lassign $region x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  foreach layer {M2 M3} {
    set tracks [expr {$area / $pitch($layer)}]
    puts [format "grt_regions: %-10s %s %9.0f um of guide in %9.0f um of track (%5.1f%%), area %.0f um2" \
      $name $layer $demand($layer,$name) $tracks [expr {100.0 * $demand($layer,$name) / $tracks}] $area]
  }
}
