# Lane regions beside the SRAM cluster
# The lower half of the lane numbers goes west of the cluster, against the
# even power map, and the upper half east, against the odd one. With 8 lanes
# these are the even-word and odd-word lanes. With fewer, every lane reads
# both words and the split only balances the regions. A region starts at the
# north edge with the cluster's height and grows south when its lanes do not
# fit beside the cluster at the region utilization. Lanes are found by
# instance name.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set lanes [dict create]
foreach inst [$block getInsts] {
  if {![regexp $::env(LANE_INSTANCE) [$inst getName] -> prefix]} {
    continue
  }
  set lane [lindex [regexp -all -inline {\d+} $prefix] end]
  dict lappend lanes $lane $inst
}
set lane_count [dict size $lanes]

if {$lane_count < 2} {
  utl::warn FLW 301 "no solver lanes found by $::env(LANE_INSTANCE), so no lane regions"
} else {
  # Cluster extent, from the SRAMs
  set cluster_west 1e9
  set cluster_east 0
  set cluster_south 1e9
  set cluster_north 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set cluster_west [expr {min($cluster_west, [$box xMin])}]
      set cluster_east [expr {max($cluster_east, [$box xMax])}]
      set cluster_south [expr {min($cluster_south, [$box yMin])}]
      set cluster_north [expr {max($cluster_north, [$box yMax])}]
    }
  }
  set rows [expr {round($::env(MACRO_ROW_DEPTH) * $dbu)}]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set east_limit [expr {[$die xMax] - round(($::env(KEEPOUT_SIZE) + $::env(KEEPOUT_CLEARANCE)) * $dbu)}]
  set height [expr {$cluster_north - $cluster_south}]

  foreach side {even odd} {
    set members {}
    set area 0.0
    dict for {lane insts} $lanes {
      if {($lane < $lane_count / 2) != ($side eq "even")} {
        continue
      }
      foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        lappend members $inst
      }
    }
    set needed [expr {$area / $::env(LANE_REGION_UTILIZATION)}]
    set width [expr {round($needed / $height)}]
    if {$side eq "even"} {
      set x_high [expr {$cluster_west - $rows}]
      set x_low [expr {max([$core xMin], $x_high - $width)}]
    } else {
      set x_low [expr {$cluster_east + $rows}]
      set x_high [expr {min($east_limit, $x_low + $width)}]
    }
    set y_low [expr {max([$core yMin], $cluster_north - round($needed / ($x_high - $x_low)))}]
    set y_low [expr {min($y_low, $cluster_south)}]

    set region [odb::dbRegion_create $block lanes_$side]
    odb::dbBox_create $region $x_low $y_low $x_high $cluster_north
    set group [odb::dbGroup_create $region lanes_$side]
    foreach inst $members {
      $group addInst $inst
    }
    utl::info FLW 303 [format "%s lanes: %d cells, %.0f um2, region %.1f x %.1f um" $side [llength $members] \
      [expr {$area / $dbu / $dbu}] [expr {($x_high - $x_low) / double($dbu)}] [expr {($cluster_north - $y_low) / double($dbu)}]]
  }
}
