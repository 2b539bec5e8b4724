# Libraries, database and constraints for one stage; the stage sets stage_input

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

if {[file extension $stage_input] eq ".v"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $stage_input
  link_design $::env(DESIGN_NAME)
} else {
  read_db $stage_input
}

read_sdc $::env(SDC_FILE)

# Legalization keeps free sites beside every cell in each stage.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Wire parasitics
# The platform's clock estimate (51 ohm/um) is far above the M5 that the
# tree is routed on (19 ohm/um), so clock nets take M5's figures.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Signal wires are estimated 10% above the platform's resistance and
# capacitance on M2 to M7. Run 007's extraction gave 1.10 times the
# global-route estimate of wire capacitance on nets above 10 fF, and 1.2
# times their wire delay.
set rc_scale 1.10
set scaled 0
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance [expr {$resistance * $rc_scale}] -capacitance [expr {$capacitance * $rc_scale}]
    incr scaled
  } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> resistance capacitance]} {
    set_wire_rc -signal -resistance [expr {$resistance * $rc_scale}] -capacitance [expr {$capacitance * $rc_scale}]
    incr scaled
  }
}
close $rc_file
if {$scaled != 7} {
  utl::error FLW 101 "scaled $scaled of the platform's 7 signal wire figures"
}

# Scan flops may be resized once they are in the netlist.
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
