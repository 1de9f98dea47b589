include = ["signoff/kernite_pca.limits.toml", "signoff/kernite_pca_bumps.toml", "signoff/kernite_pca_eco_top.toml"]
design = "eco/design.json"

# RELEASE 1.1 CASES ON RELEASE 1.0
# The patched bench and cases against release 1.0's synthesised and final netlists. The runs whose
# packets carry a K above HYPS (config, malformed, pruning) must fail here and pass on release 1.1.
[files]
synth = "build/kernite_pca/synth.v"
odb = "build/kernite_pca/final.odb"
gds = "build/kernite_pca/final.gds"

[[macro]]
name = "pca_slice"
lef = "build/pca_slice/views/pca_slice.lef"
gds = "build/pca_slice/final.gds"
lib = { slow = "build/pca_slice/views/pca_slice_slow.lib", fast = "build/pca_slice/views/pca_slice_fast.lib", typical = "build/pca_slice/views/pca_slice_typical.lib" }
