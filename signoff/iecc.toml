include = ["signoff/iecc.limits.toml", "signoff/iecc_block.toml"]
design = "design.json"
patience = 4

# -D stage=grt judges an earlier database of the same build while the routed one is made
[vars]
stage = "iecc"

[files]
synth = "build/iecc/synth.v"
odb = "build/iecc/$stage.odb"
gds = "build/iecc/iecc.gds"

