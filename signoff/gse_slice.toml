include = ["signoff/gse_slice.limits.toml", "signoff/gse_slice.timing.toml"]
design = "designs/gse_slice.json"

# the slice's build folder; another build is judged with -D slice=...
[vars]
slice = "build/flow"

[files]
synth = "$slice/results/asap7/gse_slice/base/1_2_yosys.v"
odb = "$slice/results/asap7/gse_slice/base/6_final.odb"
gds = "$slice/results/asap7/gse_slice/base/6_final.gds"

# the kit's models of these macros have other ports or OR the written data
[[macro]]
name = "fakeram_256x64"
model = ["model/gse_fault_pkg.sv", "model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/gse_fault_pkg.sv", "model/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/gse_fault_pkg.sv", "model/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and the chains stitched after placement"
