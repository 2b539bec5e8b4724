include = "signoff/pilchard_dpl.limits.toml"
design = "design.json"

# fixed phase: aclk is clk divided by two, edge-aligned
related_clocks = [["clk", "aclk"]]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
