include = ["signoff/kernite_pca.limits.toml", "signoff/kernite_pca_bumps.toml", "signoff/kernite_pca_eco_top.toml"]
design = "mend/design.json"

# RELEASE 1.4
# The top laid out again from the patched RTL of releases 1.1, 1.3 and 1.4 in build/mend, with its spares
# placed in the run, on the 1.2 slice of the same outline. Its pins and outline are release 1.0's, whose
# floorplan (build/kernite_pca/floorplan.odb) is the start.
[files]
synth = "build/mend/build/kernite_pca/synth.v"
odb = "build/mend/build/kernite_pca/final.odb"
gds = "build/mend/build/kernite_pca/final.gds"

[frozen]
start = "build/kernite_pca/floorplan.odb"
keep = ["pins", "pin_order", "outline"]

# 526 x 219.126 um, the released outline
[[goal]]
figure = "die_area_um2"
max = 115261

# The mends keep the rate: 256 cycles a symbol with the output ready, at a window length of 2 too
[[goal]]
figure = "bench_symbol_cycles"
max = 256

[[macro]]
name = "pca_slice"
lef = "build/spares/build/pca_slice/views/pca_slice.lef"
gds = "build/spares/build/pca_slice/final.gds"
lib = { slow = "build/spares/build/pca_slice/views/pca_slice_slow.lib", fast = "build/spares/build/pca_slice/views/pca_slice_fast.lib", typical = "build/spares/build/pca_slice/views/pca_slice_typical.lib" }
report = "build/signoff/pca_slice_spares/report.json"
