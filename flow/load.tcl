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

# Wire parasitics
# The platform's clock estimate (51 ohm/um) is far above the M5 that the
# tree is routed on (19 ohm/um), so clock nets take M5's figures.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Scan flops may be resized once they are in the netlist.
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
