include = "signoff/tonbridge_sbr.limits.toml"
name = "tonbridge_sbr_revision_2"
design = "build/eco2/design.json"

# metal revision 2, made by its ECO stage on the routed layout of metal revision 1, and the
# patched RTL synthesised for equivalence
[files]
synth = "build/eco2/synth/tonbridge_sbr.v"
odb = "build/eco2/6_final.odb"
gds = "build/eco2/6_final.gds"

[frozen]
start = "build/eco/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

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

# hand-off views of revision 2, committed under views/ and rebuilt by make views
[[rebuilt]]
committed = "views/tonbridge_sbr.lef"
built = "build/views/tonbridge_sbr.lef"

# one entry a corner, since a pattern would take in the views of speed grade 1250 as well
[[rebuilt]]
committed = "views/tonbridge_sbr_ss.lib"
built = "build/views/tonbridge_sbr_ss.lib"

[[rebuilt]]
committed = "views/tonbridge_sbr_tt.lib"
built = "build/views/tonbridge_sbr_tt.lib"

[[rebuilt]]
committed = "views/tonbridge_sbr_ff.lib"
built = "build/views/tonbridge_sbr_ff.lib"

# a metal revision moves and resizes no cell, and routes again only the nets that its patch
# touches (87, as the ECO stage lists them in build/eco2/reports/eco.txt); the revision cells count
# as added or removed as their outputs join or leave a net
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 87

[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 2
