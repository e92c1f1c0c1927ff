# the final layout of a second whole run on the same commit against the first one's: a release
# must come back from its commit, cell for cell and shape for shape on every layer. The other
# run's DEF is the start, because sign-off refuses a start that is the same file as the final
# database, which an exact rebuild gives
include = "signoff/quelea.toml"
name = "quelea-base"

[vars]
base = "build/base/6_final.def"

# the LEFs that the flow built the layout with, since a DEF names the pads and bond pads too
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[frozen]
start = "$base"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
    "TopVia2", "TopMetal2"]
reason = "a rebuild of the release commit must give its final database again"
