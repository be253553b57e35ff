include = "signoff/acl_top.limits.toml"
design = "designs/acl_top.json"

[files]
synth = "build/acl_top/1_synth.v"
odb = "build/acl_top/6_final.odb"
gds = "build/acl_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acl_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "acl_slice"
lef = "build/acl_slice/views/acl_slice.lef"
gds = "build/acl_slice/6_final.gds"
lib = { slow = "build/acl_slice/views/acl_slice_slow.lib", fast = "build/acl_slice/views/acl_slice_fast.lib", typical = "build/acl_slice/views/acl_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties the top's own outputs low"

# Each slice counts in the top's power and drop with its own sign-off run's power, SRAMs at
# 5 mW each included; the tool takes that by default for a hardened block and fails when the
# slice's run is missing, so no figure is typed in here.
[power]
workload = "test=workload"
