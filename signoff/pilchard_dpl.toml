include = "signoff/pilchard_dpl.limits.toml"
design = "design.json"

# fixed phase: aclk is clk divided by two, edge-aligned
related_clocks = [["clk", "aclk"]]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Views written by the flow
[files]
synth = "build/pilchard_dpl/1_2_yosys.v"
odb = "build/pilchard_dpl/6_final.odb"
gds = "build/pilchard_dpl/6_final.gds"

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
