include = ["signoff/kernite_pca.limits.toml", "signoff/kernite_pca_bumps.toml", "signoff/kernite_pca_eco_top.toml"]
design = "mend/design.json"

# RELEASE 1.4, REDUCED OUTLINE
# The release 1.4 top laid out again in the reduced outline from the base's netlist, pins and scan chains in
# build/mend, on the reduced 1.2 slice. Its pins stay where the base has them, and its logic may differ only by
# the flow's buffers and sizes; its spares are the base's clusters, on the base's global placement.
[files]
synth = "build/mend/build/kernite_pca/synth.v"
odb = "build/mend/build/kernite_pca_reduced/final.odb"
gds = "build/mend/build/kernite_pca_reduced/final.gds"

[frozen]
start = "build/mend/build/kernite_pca/final.odb"
keep = ["logic", "pins", "pin_order"]

# 526 x 214.743 um, the base outline less the strip, rounded down to the manufacturing grid
[[goal]]
figure = "die_area_um2"
max = 112955

[[goal]]
figure = "bench_symbol_cycles"
max = 256

[[macro]]
name = "pca_slice"
lef = "build/spares/build/pca_slice_reduced/views/pca_slice.lef"
gds = "build/spares/build/pca_slice_reduced/final.gds"
lib = { slow = "build/spares/build/pca_slice_reduced/views/pca_slice_slow.lib", fast = "build/spares/build/pca_slice_reduced/views/pca_slice_fast.lib", typical = "build/spares/build/pca_slice_reduced/views/pca_slice_typical.lib" }
report = "build/signoff/pca_slice_reduced_spares/report.json"
