# Floorplan: outline, SRAM cluster, keep-out, pins, lane regions, taps and grid

set stage_input $::env(RESULTS_DIR)/1_synth.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Ties and scan flops
repair_tie_fanout [get_lib_pins */[join $::env(TIELO_CELL_AND_PORT) /]]
repair_tie_fanout [get_lib_pins */[join $::env(TIEHI_CELL_AND_PORT) /]]

source flow/scan_swap.tcl

# Outline
# The core is sized for the starting utilization of cells and macros, twice
# as wide as tall. Its height is a multiple of 2.16 um, the common pitch of
# rows (0.27) and M4 tracks (0.048), so that SRAMs flush with the north edge
# have their pins on track. The die is twice as wide as tall too, so the
# east and west margins are twice the north and south ones.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set grid 2.16
set core_height [expr {round(sqrt($core_target * $::env(CORE_ASPECT_RATIO)) / $grid) * $grid}]
set core_width [expr {$core_height / $::env(CORE_ASPECT_RATIO)}]
set margin $::env(CORE_MARGIN)
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$die_height / $::env(CORE_ASPECT_RATIO)}]
set side_margin [expr {($die_width - $core_width) / 2}]
utl::info FLW 201 [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $margin [expr {$side_margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SRAM cluster
# Four columns against the north edge. From west to east: the even power map
# with its pins west, the even attenuation banks with their pins east, the
# pin channel, the odd attenuation banks with their pins west and the odd
# power map with its pins east. fakeram pins lie on the macro's left edge,
# so MY turns them east. Each power map stands back to back with its
# attenuation column, and every pin edge keeps a band of register rows.
proc sram {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 202 "expected one SRAM named $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set power_even [sram *u_power_even*]
set power_odd [sram *u_power_odd*]
set atten_x_even [sram *u_atten_x_even*]
set atten_y_even [sram *u_atten_y_even*]
set atten_x_odd [sram *u_atten_x_odd*]
set atten_y_odd [sram *u_atten_y_odd*]

set site_width 0.054
set sram_width [expr {[[$power_even getMaster] getWidth] / double($dbu)}]
set power_height [expr {[[$power_even getMaster] getHeight] / double($dbu)}]
set atten_height [expr {[[$atten_x_even getMaster] getHeight] / double($dbu)}]
set rows $::env(MACRO_ROW_DEPTH)
set channel $::env(SRAM_CHANNEL)
set keepout $::env(KEEPOUT_SIZE)
set clearance $::env(KEEPOUT_CLEARANCE)

# The cluster sits midway between the west edge and the clearance of the
# keep-out, so that the even and odd lane regions get the same width.
set cluster_width [expr {2 * $rows + 4 * $sram_width + $channel}]
set core_left $side_margin
set core_right [expr {$side_margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set east_limit [expr {$die_width - $keepout - $clearance}]
set cluster_left [expr {$core_left + ($east_limit - $core_left - $cluster_width) / 2.0}]

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc put {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# The stacked banks stand one M4 pitch apart. Abutted, the upper bank's
# rd_out[0] lies 48 nm above the lower bank's M4 obstruction, which the
# router takes as wide metal and keeps 72 nm from any wire (run 007).
set stack_gap 0.048

set x [snap [expr {$cluster_left + $rows}] $site_width]
put $power_even $x [expr {$core_top - $power_height}] R0
set x [snap [expr {$x + $sram_width}] $site_width]
put $atten_x_even $x [expr {$core_top - $atten_height}] MY
put $atten_y_even $x [expr {$core_top - 2 * $atten_height - $stack_gap}] MY
set x [snap [expr {$x + $sram_width + $channel}] $site_width]
put $atten_x_odd $x [expr {$core_top - $atten_height}] R0
put $atten_y_odd $x [expr {$core_top - 2 * $atten_height - $stack_gap}] R0
set x [snap [expr {$x + $sram_width}] $site_width]
put $power_odd $x [expr {$core_top - $power_height}] MY

# Process monitor keep-out
# The north-east corner is a hard placement blockage with routing blockages
# on every signal layer. The grid stays out of it below M8.
set keepout_box [list [expr {round(($die_width - $keepout) * $dbu)}] [expr {round(($die_height - $keepout) * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}

# Rows end at the keep-out, so that no tap, endcap or rail lands in it.
lassign $keepout_box keepout_x keepout_y
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  set sites [expr {($keepout_x - $row_x) / $spacing}]
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
}

# Pins
source flow/pins.tcl
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 2 -min_distance 0.5

# Lane regions
source flow/lanes.tcl

# Taps
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Power grid
source flow/pdn.tcl

write_db $::env(RESULTS_DIR)/2_floorplan.odb
