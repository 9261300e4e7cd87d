include = "signoff/tonbridge_sbr.limits.toml"
design = "design.json"

# the layout of metal revision 1, made by the ECO stage on the routed base of metal revision 0,
# and the RTL's own revision synthesised for equivalence
[files]
synth = "build/eco/synth/tonbridge_sbr.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

[frozen]
start = "build/eco/6_base.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]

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
