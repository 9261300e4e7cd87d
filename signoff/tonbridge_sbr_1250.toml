include = "signoff/tonbridge_sbr_1250.limits.toml"
name = "tonbridge_sbr_1250"
design = "build/grade_1250/design.json"

# speed grade 1250, the function of metal revision 2 on base layers of its own at 800 ps
[files]
synth = "build/grade_1250/synth/tonbridge_sbr.v"
odb = "build/grade_1250/flow/6_final.odb"
gds = "build/grade_1250/flow/6_final.gds"

# own behavioural models: plain writes, undefined read data in cycles without a read
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# the SDC takes the functional period from core_period and keeps 10 ns in the shift mode
[[mode]]
name = "func"
sdc = ["constraints/tonbridge_sbr.sdc"]
vars = { core_period = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/tonbridge_sbr.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped for SDFH and stitched into eight chains after placement"

# hand-off views of the grade, committed under views/ and rebuilt by make grade-views in build/grade_1250/views
[[rebuilt]]
committed = "views/tonbridge_sbr_1250.lef"
built = "build/grade_1250/views/tonbridge_sbr_1250.lef"

[[rebuilt]]
committed = "views/tonbridge_sbr_1250_*.lib"
built = "build/grade_1250/views/tonbridge_sbr_1250_*.lib"
