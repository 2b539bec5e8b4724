# Pin sides, by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set centre [expr {$die_width / 2.0}]
set edge_clearance 2.0

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# West of the SRAM cluster, for the scan pins on the north edge
set cluster_west $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set cluster_west [expr {min($cluster_west, [[$inst getBBox] xMin] / double($dbu))}]
  }
}

# Pixel in, west edge
set_io_pin_constraint -region left:* -pin_names [port_names pix_in_*]

# Pixel out, east edge below the keep-out
set east_top [expr {$die_height - $::env(KEEPOUT_SIZE) - $edge_clearance}]
set_io_pin_constraint -region right:$edge_clearance-$east_top -pin_names [port_names pix_out_*]

# AXI4-Lite and interrupt, west half of the south edge
set axi_east [expr {$centre - 10.0}]
set_io_pin_constraint -region bottom:$edge_clearance-$axi_east -pin_names [port_names {s_axi_* frame_irq}]

# Clocks and resets, middle of the south edge
set_io_pin_constraint -region bottom:[expr {$centre - 6.0}]-[expr {$centre + 6.0}] \
  -pin_names [port_names {clk aclk rst_n aresetn}]

# Scan, north edge west of the SRAMs
set scan_east [expr {$cluster_west - $edge_clearance}]
set_io_pin_constraint -region top:$edge_clearance-$scan_east -pin_names [port_names scan_*]
