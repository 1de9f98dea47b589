include = ["signoff/kernite_pca.limits.toml", "signoff/kernite_pca_bumps.toml", "signoff/kernite_pca_eco_top.toml"]
design = "metal/design.json"

# RELEASE 1.3, REDUCED OUTLINE
# Release 1.2's top of this outline with the configuration-refused flag built in metal on its spares by
# metal/edit.tcl in build/metal, on the 1.2 slice of the same outline. The RTL, bench and cases are the
# copy in build/metal (release 1.1's patched copy with metal/release_1_3_rtl.patch and
# metal/release_1_3_bench.patch).
[files]
synth = "build/metal/build/kernite_pca/synth.v"
odb = "build/metal/build/kernite_pca_reduced/final.odb"
gds = "build/metal/build/kernite_pca_reduced/final.gds"

[frozen]
start = "build/metal/build/kernite_pca_reduced/start.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*", "u_result_formatter.skid_data[62]_reg", "m_axis_tdata[62]_reg",
          "config_payload[2]_reg", "u_pruning_unit.hyp_rest[117]_reg"]
reason = "the change itself (design review, M3): the used spares are new registers and gates and count as added clock sinks; header bit 62 now carries the flag, so the skid and output registers of bit 62 take a new next state (the port m_axis_tdata[62] is driven by the output register of bit 62 as in release 1.2, and its function does not change); config_payload[2]_reg and u_pruning_unit.hyp_rest[117]_reg take their scan input from a new flop"

# Twice the plan: no cell added; 42 nets whose pins change, 40 routed and 2 removed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 84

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
