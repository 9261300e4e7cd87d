include = "signoff/tonbridge_sbr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tonbridge_sbr.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# own behavioural models: plain writes, undefined read data in cycles without a read
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tonbridge_sbr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tonbridge_sbr.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped for SDFH and stitched into eight chains after placement"

# hand-off views, committed under views/ and rebuilt by make views
[[rebuilt]]
committed = "views/tonbridge_sbr.lef"
built = "build/views/tonbridge_sbr.lef"

[[rebuilt]]
committed = "views/tonbridge_sbr_*.lib"
built = "build/views/tonbridge_sbr_*.lib"
