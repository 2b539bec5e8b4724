# Pilchard-DPL: the specification's sign-off limits
kind = "block"
kit = "asap7"

# planned size: about 70,000 logic cells at two solver lanes, the fewest
# that the specification allows, as the first synthesis counted them
cells = 70000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 0.9469

# core clock, 1.056 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9469
uncertainty_ns = [0.008, 0.028]

# AXI4-Lite clock, 528 MHz, synchronous and edge-aligned with clk
[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 1.8938
uncertainty_ns = [0.008, 0.028]

# scan shift, 200 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# pixel input, west edge
[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 0.430]

# pixel output, east edge
[[timing.port]]
name = ["pix_out_*"]
modes = ["func"]
output_ns = [0.0, 0.380]

# AXI4-Lite and frame interrupt, south edge
[[timing.port]]
name = ["s_axi_*", "frame_irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan ports at the functional clock, where the SDC times them
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the IR-drop analysis
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 5.0 }

# sustained pixel rate, one pixel per clock
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

# fixed pixel latency
[[goal]]
figure = "bench_latency_cycles"
min = 16
max = 16

# full 1,363-tile solve within the 16 free lines of vertical blank
[[goal]]
figure = "bench_solve_cycles"
max = 51200

# outline at RTL freeze: a 2:1 die around a core at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 32500
