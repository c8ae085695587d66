include = "signoff/ventnor_ila.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/ventnor_ila.v"
def = "build/flow/results/asap7/ventnor_ila/base/6_final.def"
gds = "build/flow/results/asap7/ventnor_ila/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ventnor_ila_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ventnor_ila_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement; the ports stand in the RTL with scan_out tied low"
