include = "signoff/acl_slice.limits.toml"
design = "designs/acl_slice.json"

[files]
synth = "build/acl_slice/1_synth.v"
odb = "build/acl_slice/6_final.odb"
gds = "build/acl_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acl_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_slice.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties the outputs low"

[power]
workload = "test=workload"
