include = ["signoff/kernite_pca.limits.toml", "signoff/kernite_pca_bumps.toml", "signoff/kernite_pca_eco_top.toml"]
design = "eco/design.json"

# RELEASE 1.1
# The functional ECO on release 1.0's signed-off top of this outline. Its RTL, bench and cases are those
# of the patched copy in build/eco (eco/release_1_1.patch); the slice stays as released.
[files]
synth = "build/eco/build/kernite_pca/synth.v"
odb = "build/eco/build/kernite_pca/final.odb"
gds = "build/eco/build/kernite_pca/final.gds"

[frozen]
start = "build/kernite_pca/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_23930_", "_23931_", "_23932_", "_23933_", "_23934_", "_23935_", "_23936_", "_23937_", "_23938_",
          "_23939_", "_23940_", "_23941_", "_23942_", "_23944_", "_23946_", "_23947_", "_23948_", "_23949_",
          "_23950_", "_23951_", "_23952_", "_23953_", "_23954_", "_23955_", "_23956_", "_23957_", "_23958_",
          "_23959_", "_23960_", "_23961_", "_23962_", "_23963_", "_23964_", "_23965_", "_30329_", "_30330_",
          "_30332_", "place14547", "place14548"]
reason = "cells of the old next-state cones of keep_count and window_length, which feed nothing once those registers take the new cones (runs/r22)"

# Twice the plan's estimate (runs/r22)
[[goal]]
figure = "cells_added"
max = 156

[[goal]]
figure = "nets_rerouted"
max = 262

[[macro]]
name = "pca_slice"
lef = "build/pca_slice/views/pca_slice.lef"
gds = "build/pca_slice/final.gds"
lib = { slow = "build/pca_slice/views/pca_slice_slow.lib", fast = "build/pca_slice/views/pca_slice_fast.lib", typical = "build/pca_slice/views/pca_slice_typical.lib" }
