include = ["signoff/pca_slice.limits.toml", "signoff/pca_slice_spares_slice.toml"]
design = "designs/pca_slice.json"

# RELEASE 1.2
# Release 1.0's slice with 20 clusters of spare cells and their tie nets, added by spares/spares.tcl in
# build/spares. No start cell moves and no function changes.
[files]
synth = "build/pca_slice/synth.v"
odb = "build/spares/build/pca_slice/final.odb"
gds = "build/spares/build/pca_slice/final.gds"

[frozen]
start = "build/spares/build/pca_slice/start.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_*"]
reason = "spare flops and clock gates, inputs tied low and outputs open: clock_tree counts each as an added sink or gate, and logic each flop as an added register (design review, S1)"

# Twice the plan: 20 clusters of 14 cells, one tie net each
[[goal]]
figure = "cells_added"
max = 560

[[goal]]
figure = "nets_rerouted"
max = 40
