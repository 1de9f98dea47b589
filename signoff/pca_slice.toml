include = "signoff/pca_slice.limits.toml"
design = "designs/pca_slice.json"

[files]
synth = "build/pca_slice/synth.v"
odb = "build/pca_slice/final.odb"
gds = "build/pca_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pca_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pca_slice/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement"
