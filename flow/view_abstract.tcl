# Abstract and constraints of the routed block for one mode
# SIGNOFF_MODE is func or shift. The abstract comes with the func session.

set mode $::env(SIGNOFF_MODE)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

# The reference registers of the port budgets are chosen on the extracted
# tree, so the constraints are read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

file mkdir $::env(RESULTS_DIR)/views
write_sdc -no_timestamp -digits 4 $::env(RESULTS_DIR)/views/pilchard_dpl_$mode.sdc
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/views/pilchard_dpl.lef
}
