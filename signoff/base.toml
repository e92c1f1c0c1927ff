# the final database of a second whole run on the same commit against the first one's: a release
# must come back from its commit, cell for cell and shape for shape on every layer
include = "signoff/quelea.toml"
name = "quelea-base"

[vars]
base = "build/base/6_final.odb"

[frozen]
start = "$base"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
    "TopVia2", "TopMetal2"]
reason = "a rebuild of the release commit must give its final database again"
