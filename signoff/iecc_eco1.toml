include = ["signoff/iecc.limits.toml", "signoff/iecc_block.toml"]
design = "build/iecc_eco1/design.json"
patience = 4

# the error record's ECO on release 1.1's routed database (eco/eco1, flow/eco_function.tcl)
[files]
synth = "build/iecc_eco1/synth.v"
odb = "build/iecc_eco1/iecc.odb"
gds = "build/iecc_eco1/iecc.gds"

[frozen]
start = "build/iecc/iecc.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The gates that drove only the old inputs of the record's registers or the old enable
# of the record's clock gates are removed: the 16 repair buffers place14309 to
# place14324 on the old D nets, the OR of the two event flags (u_error_log.g4) and the
# buffer of its copy to the gate clones (load_slew15951).
except = ["place14309", "place14310", "place14311", "place14312", "place14313", "place14314", "place14315", "place14316", "place14317", "place14318", "place14319", "place14320", "place14321", "place14322", "place14323", "place14324", "u_error_log.g4", "load_slew15951"]
reason = "gates left without a load once the record's registers and clock gates take their new cones; flow/eco_function.tcl removes them"

# sizes of the change, from the cones that scripts/eco_cones.py finds between the two
# syntheses before the layout is touched: 118 cells in the new cones of the 53 record
# registers' D inputs and of the enable of their 13 clock gate clones, and the 18 gates
# that drove only the old ones. The slew repair may add a buffer for each new cone cell
# at most, and the router may take up to two neighbours along each of the cones' 200 or
# so nets and the 30 clock trunks. Release 1.1's cells keep their sizes.
[[goal]]
figure = "cells_added"
max = 236

[[goal]]
figure = "cells_removed"
max = 18

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700
