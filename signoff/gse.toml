include = ["signoff/gse.limits.toml", "signoff/gse.timing.toml", "signoff/gse.sources.toml"]
design = "designs/gse.json"
patience = 4

# build folders of the top, the slice and the slice's views; another build
# is judged with -D, e.g. -D top=build/topflow_eco
[vars]
top = "build/topflow"
slice = "build/flow"
views = "build/views/gse_slice"

[files]
synth = "$top/results/asap7/gse/base/1_2_yosys.v"
odb = "$top/results/asap7/gse/base/6_final.odb"
gds = "$top/results/asap7/gse/base/6_final.gds"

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

# the hardened slice, read through its own hand-off views
[[macro]]
name = "gse_slice"
lef = "$views/gse_slice.lef"
gds = "$slice/results/asap7/gse_slice/base/6_final.gds"
lib = { slow = "$views/gse_slice_slow.lib", typical = "$views/gse_slice_typical.lib", fast = "$views/gse_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and the chains stitched after placement"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[31]", "m_axis_tdata[63]", "m_axis_tdata[95]", "m_axis_tdata[127]", "m_axis_tdata[159]", "m_axis_tdata[191]", "m_axis_tdata[223]", "m_axis_tdata[255]"]
reason = "bit 31 of each output pixel word is 0 by the interface specification (Output pixel, bits 31)"
