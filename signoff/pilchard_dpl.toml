include = "signoff/pilchard_dpl.limits.toml"
design = "design.json"

# fixed phase: aclk is clk divided by two, edge-aligned
related_clocks = [["clk", "aclk"]]

[vars]
build = "build/pilchard_dpl"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Views written by the flow; -D build=... names another build folder
[files]
synth = "$build/1_2_yosys.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# One SDC serves both modes and reads SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/pilchard_dpl.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pilchard_dpl.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched after placement"

# Resets are asserted asynchronously and released through a two-flop
# synchronizer in their own domain. rst_n has a second one in the aclk domain,
# whose output holds the AXI readies low.
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each reset passes pdl_reset_sync in its own clock domain, and rst_n also in the aclk domain for the AXI readies"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "in scan shift the tester holds both resets inactive; the synchronizer flops are kept out of the chains"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite transfers here are whole 32-bit words, so the byte address bits are not decoded"

# Synthesis maps this delay line as a memory and names its flops by position,
# not by the declared stage (2 to 15), so equal names would pair different
# stages. The line's output is compared by the random runs.
[[retimed]]
registers = ["u_frame_timing.raw_pipe*"]
reason = "synthesis renames the flops of the raw-code delay line (an unpacked array based at stage 2) by position, so their names collide with other stages of the RTL"
