include = ["signoff/kernite_pca.limits.toml", "signoff/kernite_pca_bumps.toml", "signoff/kernite_pca_eco_top.toml"]
design = "eco/design.json"

# RELEASE 1.2, REDUCED OUTLINE
# Release 1.1's top of this outline with 28 clusters of spare cells along the spine and their tie nets,
# added by spares/spares.tcl in build/spares, on the 1.2 slice of the same outline. No start cell moves
# and no function changes. The RTL, bench and cases are release 1.1's (the patched copy in build/eco).
[files]
synth = "build/eco/build/kernite_pca/synth.v"
odb = "build/spares/build/kernite_pca_reduced/final.odb"
gds = "build/spares/build/kernite_pca_reduced/final.gds"

[frozen]
start = "build/spares/build/kernite_pca_reduced/start.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_*"]
reason = "spare flops and clock gates, inputs tied low and outputs open: clock_tree counts each as an added sink or gate, and logic each flop as an added register (design review, S1)"

# Twice the plan: 28 clusters of 14 cells, one tie net each
[[goal]]
figure = "cells_added"
max = 784

[[goal]]
figure = "nets_rerouted"
max = 56

# 526 x 214.743 um, as release 1.0's reduced outline
[[goal]]
figure = "die_area_um2"
max = 112955

[[macro]]
name = "pca_slice"
lef = "build/spares/build/pca_slice_reduced/views/pca_slice.lef"
gds = "build/spares/build/pca_slice_reduced/final.gds"
lib = { slow = "build/spares/build/pca_slice_reduced/views/pca_slice_slow.lib", fast = "build/spares/build/pca_slice_reduced/views/pca_slice_fast.lib", typical = "build/spares/build/pca_slice_reduced/views/pca_slice_typical.lib" }
report = "build/signoff/pca_slice_reduced_spares/report.json"
