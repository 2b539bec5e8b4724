# Bad input for the clock-tree check: balanced with the drivers, not at the pins
# Usage: DATABASE=4_cts.odb OUTPUT=FILE openroad -exit -no_init tests/cases/clock_tree_bad_balance.tcl
# clk's port buffer is moved 110 um from its pin, so the port's driving cell
# delays clk about 80 ps more than aclk, and aclk is delayed by five BUFx4 to
# match with the drivers included. Run 014's tree database then gives aclk
# -9.5 ps from clk with the drivers and +71.0 ps from the pins at SS.
read_db $::env(DATABASE)
source flow/clock_routes.tcl
set block [ord::get_db_block]

set buffer [$block findInst clk_port_buffer]
lassign [$buffer getLocation] x y
$buffer setLocation $x [expr {$y + 110 * [$block getDbUnitsPerMicron]}]
delay_clock_root aclk [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] 5

write_db $::env(OUTPUT)
