# tonbridge-sbr

tonbridge-sbr is one slice of the subband recombiner of a coherent optical DSP,
hardened as an ASAP7 macro. The chip abuts 32 instances per tributary, west
to east, 128 in all. Each instance takes two samples per converter path every
cycle, aligns the paths in two 64x64 register files, rebuilds the lower and
upper subbands, equalises them with a 2x2 matrix of 7-tap FIRs whose cross
taps adapt by sign-sign LMS across the row, and gives four 10-bit full-band
samples every cycle. A configuration ring writes and reads taps, skews and
modes, and reads back two 256x32 capture memories. There are three parts with
the same function and pin order: the 1.125 GHz part (888 ps, 72 GS/s
converters, 80.46 x 160.92 um), speed grade 1250 (800 ps, 80 GS/s
converters, the same outline and pins) and the compact part (888 ps, 73.98 x
147.96 um, 15% less area).

<img src="doc/images/compact_routed.png" alt="routed layout of the compact part" width="184">
<img src="doc/images/grade_1250_routed.png" alt="routed layout of speed grade 1250" width="200">
<img src="doc/images/routed.png" alt="routed layout of release 1.2" width="200">

Routed layouts, shown at about one scale, of the compact part (left, 73.98 x 147.96 um,
`make compact-picture`), of speed grade 1250 (middle, 80.46 x 160.92 um,
`make grade-picture`) and of release 1.2, metal revision 2 (right, `make
picture-routed`): pin bands outside the edges in the colour of their
interface, registers in the same colours (FIR registers olive), macros dark
grey with their pin edge in yellow, the clock trunk and first branches from
the south-west pin in red, the spare groups (50 in the compact part, 52 in
the others) framed in lime and the eight metal revision cells in magenta.

## Release 1.5

Release 1.5 gives the compact part, `tonbridge_sbr_compact`, new base layers
that spend less logic power at the workload, with the function of metal
revision 2, the 12-cycle latency, 888 ps, the outline, the four macros, the
spare grid and every pin of release 1.4's compact LEF unchanged. Logic power
is sign-off's `power_mw` without `macro_power_mw`, and the goal is at most
27.8 mW (`logic_power_mw` in `signoff/tonbridge_sbr_compact.limits.toml`),
10% below release 1.4's 30.96 mW. Release 1.5 is the flow of `c6d3156`
with the compact part's Liberty views of `20c70c3`; the other commits after
`c6d3156` change documents, the recorded figures and the Makefile's recipe
for the kit's run-time copies only.

`make -j4 signoff SIGNOFF_ARGS=--record` on a clean clone of `20c70c3`
built every part from an empty build folder in 7,734 s on 2026-12-27 and gave
SIGNOFF PASS for all four configurations: `signoff/tonbridge_sbr.toml`
(revision 1, 29 passed), `signoff/tonbridge_sbr_revision_2.toml`
(30 passed), `signoff/tonbridge_sbr_1250.toml` (29 passed) and
`signoff/tonbridge_sbr_compact.toml` (29 passed, goals 5 of 5 with
`logic_power_mw` 26.93, and no Liberty entry differing in `rebuilt`).
Every own script and negative test passed on revision 2, the grade and the compact part, and make ended with status 0.
The final DEFs of the base layers, of both metal revisions and of the grade
are identical to release 1.4's, and the compact part's has the MD5
`298e2b98f3c624b61bfee1fcf13f0f20`. The recorded figures are committed in
`runs/signoff.csv`, and the record is in runs, "Release 1.5", section Builds
of 2026-12-27. `make compact` on a clean clone at release 1.4's commit
`c6d6ad8` rebuilt that release's compact DEF identical (MD5
`c680e6bc4e53b449914050c25b028cef`). Nothing stands in `signoff/pending`.

The compact Liberty views are built from that DEF, which each of the three
builds of the compact part since 2026-12-26 gave (one on 2026-12-26, two on
2026-12-27).
`signoff run signoff/tonbridge_sbr_compact.toml --release` on the build of
`20c70c3`, with the recorded figures in the clone's `runs/signoff.csv`,
gave SIGNOFF PASS (30 passed; `rebuilt` 4 of 4, record 17 of 17).
The views committed at `c6d3156` came from the release build's DEF
(`bb03ecae9da9119709b786f58c92df63`, +19.2 ps of setup and +6.2 ps of hold
after the swap back), which no build here repeats, so a chip that took those
should take the views of `20c70c3`; the LEF is the same. Why detailed
routing of the compact part gave that other result on the machine of the
release build was not found (Known weaknesses).

| logic power at the workload, TT (mW) | release 1.4 (`c6d6ad8`) | release 1.5 (`20c70c3`) | change |
|---|---|---|---|
| combinational | 21.18 | 18.82 | -2.36 |
| sequential | 6.80 | 5.97 | -0.83 |
| clock | 2.99 | 2.15 | -0.84 |
| internal | 15.21 | 11.94 | -3.27 |
| switching | 15.69 | 14.95 | -0.74 |
| leakage | 0.06 | 0.04 | -0.02 |
| logic, `power_mw - macro_power_mw` (goal at most 27.8) | 30.96 | 26.93 | -4.03 (-13.0%) |
| macros, `macro_power_mw` | 18.24 | 18.25 | +0.01 |
| total, `power_mw` | 49.21 | 45.18 | -4.03 |

The kinds come from sign-off's `report.json`; internal, switching and
leakage of the logic are the sums of its `power/instances.tsv` without the
four macros.

Three changes make the saving, each selected by the compact part alone, so
the 1.125 GHz part, its metal revisions and speed grade 1250 rebuild with
DEFs identical to release 1.4's:

- a patch of the part's own RTL (`eco/compact_power.patch`, on a copy of
  revision 2 in `build/compact/source`) that puts 505 quiet flops behind 33
  more clock gates, among them the westbound total's hold line, rebuilt as a
  ring of 30 gated slots;
- BUFx8 LVT below the clock root in place of BUFx12f SLVT;
- XOR2xp5 and XNOR2xp5 for 5,503 XOR2x2 and XNOR2x2 cells with slack, and
  RVT for 31,246 other LVT cells with slack, swapped after the tree's repair
  (`flow/power_swap.tcl`), away from the paths of the west and east ports,
  with the RVT cells of any routed path under 10 ps of setup given back
  their LVT twins in the final stage (`flow/power_swap_back.tcl`, 15 cells).

An own power estimate before routing (`make OUTLINE=compact
power-estimate`), within 0.02 mW of sign-off on release 1.4's routed part,
judged each idea at the clock-tree stage. The record is in runs, "Power
recovery of the compact part", and runs, "Release 1.5".

| target | limit | compact part, release 1.5 (`20c70c3`) | compact part, release 1.4 (`c6d6ad8`) | source | state |
|---|---|---|---|---|---|
| logic power at the workload, TT | at most 27.8 mW | 26.93 mW | 30.96 mW | signoff goals | closed |
| setup at SS, 5% OCV, 27 ps uncertainty | slack >= 0 at 888 ps (func), 10 ns (shift) | +21.2 ps, +4,015.8 ps | +40.0 ps, +4,029 ps | signoff slack | closed |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +6.9 ps (FF), +16.3 ps (TT), +27.3 ps (SS) | +8.4 ps (FF) | signoff slack | closed |
| clock insertion at SS | <= 350 ps | 282.5 ps with the macro pins, 224.8 ps mean | 219.2 ps, 188.7 ps | own clock script | closed |
| clock skew at SS | <= 80 ps | 31.4 ps over the flops, 53.2 ps with the macro pins | 23.4 ps, 28.0 ps | own clock script | closed |
| port registers from the mean arrival | within 30 ps at SS and FF | 17.0 ps (SS), 11.1 ps (FF) | 10.5 ps, 12.3 ps | own clock script | closed |
| clock pin slew at TT | <= 60 ps | 36.7 ps | 29.6 ps | signoff clocks | closed |
| outline | 73.98 x 147.96 um, at most 11,000 um2 | 10,946.1 um2 | the same | signoff goals | closed |
| pins | every pin of release 1.4's compact LEF | 453 of 453 equal in name, direction, layer, offset and size | the reference | own pin-release script | closed |
| placed cells | about 48,000 | 53,687 (49,719 synthesised); 5,503 xp (10.3%), 31,230 RVT, 576 SLVT (1.1%) | 53,869 (49,855); no xp or RVT, 672 SLVT (1.2%) | own SLVT script, signoff size | closed |
| utilization, routed | at most 74% | 68.2% | 69.8% | own SLVT script | closed |
| spare cells | 1 to 2% of the placed cells, every register within about 15 um of a group | 800 (1.49%) in 50 groups, farthest register 12.31 um | 800 (1.49%), 12.64 um | own spares script | closed |
| static IR drop, each rail | <= 2% | 1.00% VDD, 1.14% VSS | 1.00%, 0.95% | signoff ir | closed |
| DRC, LVS, routing | no marker | 0 router violations, DRC and LVS pass | the same | signoff | closed |
| Liberty at SS, TT, FF | each port arc within 10 ps at six points | every arc within 1.18 ps | within 1.22 ps | own model-accuracy script | closed |
| neighbour clock skew of two abutted instances | at least 25 ps each way at 888 ps | -79.3 to +70.0 ps | -89.7 to +60.5 ps | own row-timing script | closed |
| scan | eight chains, every flop | 8 chains of 386 or 387, 3,095 flops, 40 clock gates | 8 chains of 386 or 387 | own scan script | closed |
| no unknown control output after reset | Icarus, four-state | pass on the patched RTL | pass | own reset script | closed |
| throughput, latency | 4 samples per cycle, <= 15 cycles | 4, 12 | 4, 12 | bench | closed |
| bit exact, coverage, mutants, equivalence | as signoff's bars | pass on the compact part's own RTL | pass | signoff | closed |
| CI time | stays near 697 s | 710 s at `3c327e0`, quiet machine | 697 s | `.ci/run` | closed |

The 1.125 GHz part (base layers, metal revisions 1 and 2) and speed grade
1250 keep every figure of release 1.4 (its section below): their DEFs are
identical and sign-off recorded the same figures.


## Release 1.4

Release 1.4 is commit `c6d6ad8` (flow and views of `96a58d3`; later commits change documents only). It adds the compact part,
`tonbridge_sbr_compact`: the function of metal revision 2 at 1.125 GHz in an
outline of 73.98 x 147.96 um (10,946 um2), 15% less than the 12,948 um2 of
the 1.125 GHz part, so that a row of 32 instances is 2,367 um long instead of
2,575 um. It is built as base layers of its own by `make compact`
(`OUTLINE=compact`, a section of its own in `flow/settings.tcl` and the
folder `build/compact`) with the same flow scripts, which take the
floorplan, pins, macro places, power grid, spare grid and clock trunk from
the outline. `signoff/tonbridge_sbr_compact.toml` signs it off against the
limits of the 1.125 GHz part with the outline goal at 11,000 um2
(`signoff/tonbridge_sbr_compact.limits.toml`). Its views carry the cell name
`tonbridge_sbr_compact`.

The same release gives every output of speed grade 1250 a buffer of its
own, which closes the grade's model-accuracy item of release 1.3, so the
grade has new base layers with the pins of release 1.2 and Liberty views that
state release 1.4. Releases 1.1 and 1.2 are built and judged from the same
checkout, and their DEFs rebuild identical.

The compact part closed in its first routed build, without an ECO: the
placement-to-route offsets of the 1.125 GHz part held within 8 ps at every
stage. Three things changed in the flow for it. The M9 pitch is derived from
the width (16.38 um, five pairs), spare groups may take up to six rows to
fit the narrower gaps under the east capture memory, and the south edge is
laid out on the base part's width and scaled, because the own pin-order
check of the first build found 14 south pins out of the base part's order.
The record is in runs, "Compact part", and runs, "Release 1.4".

`make -j3 signoff SIGNOFF_ARGS=--record` on a clean clone of `96a58d3`
rebuilt the 1.125 GHz part (base layers, metal revisions 1 and 2), the grade
and the compact part side by side in 98 minutes on 8 threads a session, with
the views of every part. The DEFs of the base layers and of both metal
revisions are identical to release 1.3's (and 1.2's). It gave SIGNOFF PASS for
all four configurations: `signoff/tonbridge_sbr.toml` (revision 1, 29
passed), `signoff/tonbridge_sbr_revision_2.toml` (30 passed),
`signoff/tonbridge_sbr_1250.toml` (29 passed) and
`signoff/tonbridge_sbr_compact.toml` (29 passed). Every own script and
negative test passed on revision 2, the grade and the compact part, and make
ended with status 0. The recorded figures were committed in `c6d6ad8`, and
`signoff run --release` on the same build gave SIGNOFF PASS for the grade
and for the compact part (30 passed each, record 16 of 16). Nothing stands
in `signoff/pending`: the compact part and speed grade 1250 are signed off.

| target | limit | compact part, release 1.4 | speed grade 1250, release 1.4 | 1.125 GHz part, release 1.2 (`d6b3f4f`) | source | state |
|---|---|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | slack >= 0 at 888 ps (800 ps for the grade) in func, 10 ns in shift | +40.0 ps, +4,029 ps | +7.7 ps, +4,052 ps | +35.0 ps, +4,063 ps | signoff slack | closed |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +8.4 ps (FF) | +6.3 ps (FF) | +11.1 ps | signoff slack | closed |
| clock insertion at SS | <= 350 ps | 219.2 ps with the macro pins, 188.7 ps mean | 233.0 ps, 193.8 ps | 221.2 ps, 190.1 ps | own clock script | closed |
| clock skew | <= 80 ps | 23.4 ps over the flops, 28.0 ps with the macro pins (SS) | 27.0 ps, 35.7 ps | 37.3 ps, 44.5 ps | own clock script | closed |
| port registers from the mean arrival | within 30 ps at SS and FF | 10.5 ps (SS), 12.3 ps (FF) | 10.6 ps, 7.4 ps | 9.7 ps, 11.7 ps | own clock script | closed |
| clock pin slew at TT | <= 60 ps | 29.6 ps | 26.3 ps | 28.7 ps | signoff clocks | closed |
| port budgets (south 490, north 445, west and east 310 ps) | as the limits | in the SDC | in the SDC | in the SDC | signoff sdc | closed |
| outline | height twice the width; compact at most 11,000 um2, the others 12,948 um2 | 73.98 x 147.96 um, 10,946.1 um2 | 80.46 x 160.92 um, 12,947.6 um2 | the same as the grade | signoff goals | closed |
| starting utilization | the part's own setting | 63.7% (5,776.9 um2 of cells, 1,170.4 um2 of macros) | 53.8% | 53.6% against 54% | own floorplan script | closed |
| pins | compact: names, directions, edges, layers and order of release 1.2's LEF; grade: every pin as there | 453 of 453 in order on every edge | 453 of 453 equal in name, direction, layer, offset and size | the reference | own pin-match script | closed |
| placed cells | about 48,000 | 53,869 (49,855 synthesised) | 54,235 (49,855) | 53,828 (49,855) | own SLVT script, signoff size | closed |
| utilization, routed | at most the part's ceiling (74% compact, 70% others) | 69.8% | 59.4% | 59.1% | own SLVT script | closed |
| spare cells | about 1 to 2% of the placed cells, every register within about 15 um of a group | 800 (1.49%) in 50 groups, none used, farthest register 12.64 um | 832 (1.53%) in 52 groups, 13.72 um | 832 (1.55%), 37 used by revision 2 | own spares script | closed |
| macro area | >= 1,170 um2 | 1,170.4 um2 | the same | the same | signoff goals | closed |
| SLVT share | <= 35% of cells | 1.2% (672 cells) | 1.5% (802 cells) | 1.2% | own SLVT script | closed |
| signal layers | M1 to M7, M8 and M9 for the grid | no signal above M7 | the same | the same | signoff routing | closed |
| power at the workload, TT | none set | 49.2 mW (18.2 mW memories) | 54.9 mW at 1.25 GHz (20.2 mW) | 49.3 mW | signoff power | recorded |
| static IR drop, each rail | <= 2% | 1.00% VDD, 0.95% VSS | 1.39%, 1.22% | 1.31%, 1.24% | signoff ir | closed |
| DRC, LVS, routing | no marker | 0 router violations, DRC and LVS pass | the same | the same | signoff | closed |
| pin match, west against east | same offset and layer | database and LEF pass | the same | the same | own pin-match script | closed |
| Liberty at SS, TT, FF | each port arc within 10 ps at six points | every arc within 1.22 ps | every arc within 1.26 ps | within 1.29 ps | own model-accuracy script | closed |
| neighbour clock skew of two abutted instances | at least 25 ps each way | -89.7 to +60.5 ps at 888 ps | -77.5 to +63.6 ps at 800 ps | -94.3 to +72.4 ps | own row-timing script | closed |
| scan | eight chains, every flop | 8 chains of 386 or 387, every bit shifted | the same | the same | own scan script | closed |
| no unknown control output after reset | Icarus, four-state | pass on the patched RTL | pass | pass | own reset script | closed |
| throughput, latency | 4 samples per cycle, <= 15 cycles | 4, 12 | 4, 12 | 4, 12 | bench, row test | closed |
| bit exact against the model, coverage, mutants, equivalence | as signoff's bars | pass | pass | pass | signoff | closed |
| CI time | aim 20 minutes | 697 s at `c843e06`, four lanes side by side | | 1,252 s at release 1.3 | `.ci/run` | closed |

The figures that involve the macros rest on their typical-only Liberty with a
10% derate, and the power and drop add the specification's SRAM figures to
the Liberty's, so they are estimates. The design is one flat hardened level,
so there is no flat timing across a hierarchy.

## Release 1.3

Release 1.3 is commit `77ad954`. It adds speed grade 1250: the function of
metal revision 2 closed at 1.25 GHz as base layers of its own, in the outline
and with the macros, spare groups and every pin of release 1.2, so that either
part can stand in a row. `make grade` builds it with `GRADE=1250`, a section of
its own in `flow/settings.tcl` and its own folder `build/grade_1250`, and
`signoff/tonbridge_sbr_1250.toml` signs it off against the grade's limits
(`signoff/tonbridge_sbr_1250.limits.toml`: 800 ps, the port budgets unchanged
in ps, the SRAM power scaled with the clock). Releases 1.1 and 1.2 are built
and judged from the same checkout, and their DEFs rebuild identical.

The routed layout of release 1.2 timed at 800 ps failed 73 endpoints at SS
(-57.5 ps, TNS -1,094 ps), in the gradient add, the matrix FIR's product and
partial-sum registers and one clock gate enable. Re-placed and repaired at
800 ps, the grade closes every class with the flow's sizing and Vt swaps and
an own step that gives the scan flops of the paths under the repair margin
the SLVT scan flop, at a share of 1.5% SLVT. No RTL change and no change of
floorplan, macro or pin was needed. The record is in runs, "Speed grade
1250", and runs, "Release 1.3".

`make -j2 signoff SIGNOFF_ARGS=--record` on a clean clone of `1a46dc9`
rebuilt the 1.125 GHz part (base layers, metal revisions 1 and 2) and the
grade side by side in 114 minutes on 8 threads a session, with the views of
both parts. The DEFs of the base layers and of both metal revisions are
identical to release 1.2's. It gave SIGNOFF PASS for `signoff/tonbridge_sbr.toml`
(revision 1, 29 passed) and `signoff/tonbridge_sbr_1250.toml` (the grade, 29
passed). Revision 2's configuration failed `rebuilt` in that run, because its
pattern `views/tonbridge_sbr_*.lib` also took in the grade's views. It now
names its three files (`c20bcaf`, no stage input changed), and the same build
gave SIGNOFF PASS (30 passed). Every own script and negative test passed on
revision 2 and on the grade, except the grade's model accuracy, which misses
on one output (below). The recorded figures were committed in `77ad954`, and
`signoff run signoff/tonbridge_sbr_1250.toml --release` on the same build
gave SIGNOFF PASS (30 passed, record 16 of 16).

Speed grade 1250 is signed off by the `signoff` command, and one own check
is open: the grade's Liberty is up to 28.4 ps off on `east_sign_valid[0]`
when every load is halved or doubled, because that output's path runs through
the port buffer of `north_valid`, so the two ports share a driver that no
Liberty arc can model. At the specification's loads the arc is within 0.1
ps. The item stands in `signoff/pending`, and the integration notes give the
chip's allowance.

| target | limit | speed grade 1250, release 1.3 | 1.125 GHz part, release 1.2 (`d6b3f4f`) | source | state |
|---|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | slack >= 0 at 800 ps for the grade, 888 ps for the part (func), 10 ns (shift) | +10.4 ps (func), +4,052 ps (shift) | +35.0 ps, +4,063 ps | signoff slack | closed |
| setup at 800 ps, before and after | | release 1.2 layout at 800 ps: -57.5 ps, TNS -1,094.2 ps, 73 endpoints; grade: TNS 0 | not timed at 800 ps beyond this | own path report (`scripts/report_grade_paths.tcl`), signoff slack | closed |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +5.7 ps (FF) | +11.1 ps | signoff slack | closed |
| clock insertion at SS | <= 350 ps | 230.0 ps with the macro pins, 192.2 ps mean over the flops | 221.2 ps, 190.1 ps | own clock script | closed |
| clock skew | <= 80 ps | 27.1 ps over the flops, 34.9 ps with the macro pins (SS) | 37.3 ps, 44.5 ps | own clock script | closed |
| port registers from the mean arrival | within 30 ps at SS and FF | 10.0 ps (SS), 7.8 ps (FF) | 9.7 ps, 11.7 ps | own clock script | closed |
| clock pin slew at TT | <= 60 ps | 26.9 ps | 28.7 ps | signoff clocks | closed |
| port budgets (south 490, north 445, west and east 310 ps) | as the limits, the same ps for both parts | in the SDC | in the SDC | signoff sdc | closed |
| outline | height twice the width, at most 12,948 um2 | 80.46 x 160.92 um, 12,947.6 um2 | the same | signoff goals | closed |
| pins | every pin of the grade as in release 1.2's LEF | 453 of 453 equal in name, direction, layer, offset and size | the reference | own pin-match script | closed |
| placed cells | about 48,000 | 54,228 (49,855 synthesised) | 53,828 (49,855) | signoff placement | closed |
| utilisation | 54% at the floorplan | 59.4% routed | 59.1% | own SLVT script | closed |
| spare cells | about 1 to 2% of the placed cells, every register within about 15 um of a group | 832 (1.53%) in 52 groups, none used, farthest register 13.72 um | 832 (1.55%), 37 used by revision 2 | own spares script | closed |
| macro area | >= 1,170 um2 | 1,170.4 um2 | the same | signoff goals | closed |
| SLVT share | <= 35% of cells | 1.5% (794 cells: 223 clock buffers, 372 port buffers, 5 scan flops, 194 logic) | 1.2% | own SLVT script | closed |
| signal layers | M1 to M7, M8 and M9 for the grid | no signal above M7 | the same | signoff routing | closed |
| power at the workload, TT | none set | 54.9 mW at 1.25 GHz (20.2 mW memories, 0.58 mW leakage, 0.014 mW of it SLVT) | 49.3 mW at 1.125 GHz | signoff power | recorded |
| static IR drop, each rail | <= 2% | 1.39% VDD, 1.22% VSS at 54.9 mW | 1.31% at 49.3 mW | signoff ir | closed |
| DRC, LVS, routing | no marker | 0 router violations, DRC and LVS pass | the same | signoff | closed |
| pin match, west against east | same offset and layer | database and LEF pass | the same | own pin-match script | closed |
| Liberty at SS, TT, FF | each port arc within 10 ps | every arc within 0.4 ps at 6 points but 16 arcs of `east_sign_valid[0]` at half and twice the loads (worst +28.4 ps, SS) | every arc within 1.29 ps | own model-accuracy script | open (grade) |
| neighbour clock skew of two abutted instances | at least 25 ps each way for the grade | -81.4 to +65.2 ps (eastern clock against the western) | -94.3 to +72.4 ps at 888 ps | own row-timing script | closed |
| scan | eight chains, every flop | 8 chains of 386 or 387, every bit shifted, `scan_en` edges 10 ns apart against 8.8 ns | 8 chains of 386 or 387 | own scan script | closed |
| no unknown control output after reset | Icarus, four-state | pass on the patched RTL | pass | own reset script | closed |
| throughput | 4 samples per cycle | 4 | 4 | bench `workload` | closed |
| latency at minimum skew | <= 15 cycles, equal in every instance | 12 | 12 | bench, row test | closed |
| bit exact against the model | every output | 11 bench runs on RTL and both netlists at 0.8 ns | 11 runs at 0.888 ns | signoff bench and gatesim | closed |
| coverage, mutants, equivalence | as signoff's bars | pass | pass | signoff | closed |

The figures that involve the macros rest on their typical-only Liberty with a
10% derate, and the power and drop add the specification's SRAM figures to
the Liberty's, so they are estimates. The design is one flat hardened level,
so there is no flat timing across a hierarchy.

## Release 1.2

Release 1.2 (`d6b3f4f`) is metal revision 2 of the 1.125 GHz part, made from
the routed layout of metal revision 1 (release 1.1, `97e60a6`) by metal alone.
It adds the sticky saturation flag `STATUS[6]` (Interface, section Registers),
built from 37 spare cells, and sets the revision field to 2. Only the 87 nets
that the patch touches were routed again, on M2 to M5, and M6 to M9 with the
vias V5 to V8 are exactly as in revision 1, as sign-off's frozen table judged
it. The record is in runs, "Release 1.2", and runs, "Metal revision 2".

## Hand-off

`make views` writes the GDS, an abstract LEF, Liberty at SS, TT and FF, the
routed netlist, SPEF for each corner and a stand-alone SDC for `func` and
`shift` to `build/views`. The LEF and the Liberty files are committed under
`views/`, and sign-off checks that they equal the rebuilt ones. `make grade-views` writes the same views of speed grade 1250 to
`build/grade_1250/views` under names of their own (`tonbridge_sbr_1250.lef`,
`tonbridge_sbr_1250_ss.lib` and so on, libraries `tonbridge_sbr_1250_<corner>`),
with the cell name `tonbridge_sbr`, and its LEF and Liberty files are committed
under `views/` as well. `make compact-views` writes the views of the compact
part to `build/compact/views` (`tonbridge_sbr_compact.lef`,
`tonbridge_sbr_compact_ss.lib` and so on) with the cell name
`tonbridge_sbr_compact`, and its LEF and Liberty files are committed under
`views/`. The Liberty files of the grade state `revision : "1.4"`, and those of
the compact part `revision : "1.5"`. The pin order of the 1.125 GHz part and the grade is in
`doc/pin_order.rst` (`make pin-order`); the compact part keeps its order with
offsets of its own. The integration notes in `doc/integration.rst` give the
pitch, the clock, the neighbour timing, the supply straps, reset, scan, power
and the SRAM power figures, with sections on the grade and the compact part.

## Build and test

The test command is `make ci` (called by `.ci/run`). After one step that
makes the kit's run-time copies and the patched copies of revision 2 and of
the compact part, four lanes run side by side. The function lane checks that
the committed cases of both metal revisions equal what the model writes, runs
the model's self-check, runs `signoff` on function for revision 1 (lock,
design, bench, coverage, mutants), for revision 2, for speed grade 1250 and
for the compact part, whose RTL has its own power patch (lock, design, bench;
the grade's bench runs at 0.8 ns), and runs the row test of four instances.
The base lane runs the flow of the 1.125 GHz part through placement with the
constraint and floorplan checks and their negative tests, the four-state
reset simulation and the scan shift simulation on the placed netlist with
their negative tests, and `signoff run --early` on the placed database. The
grade lane and the compact lane run the flow of their part through placement
and `signoff run --early` on it. The compact lane also holds the placed
compact part to its own floorplan targets with the floorplan check and its
negative test, and runs the own power estimate on it with its negative test.

CI leaves out the reset and scan simulations of the grade and the compact
part, whose chains are built by the same scripts as the 1.125 GHz part's,
and the compact part's coverage and mutants, which `make signoff` runs.
Routing, sign-off and the own checks on routed layouts take hours and run in
`make signoff`.
On a clean clone of `3c327e0` with an empty HOME and nothing else running,
`.ci/run` passed 17 of 17 in 710 s, with the base lane setting the time
(flow 535 s, scan 132 s); the compact lane's power steps (activity,
estimate and negative test) took 130 s. On a clean clone of `c6d3156` it
passed 17 of 17 in 905 s beside the second release build, and on
`b72ad86` in 2,221 s beside the first. At release 1.4, on a quiet machine,
`.ci/run` passed 15 of 15 in 697 s. On 2026-12-26, on a clean clone of
`576c633` (documents changed since `3c327e0`) with an empty HOME and nothing
else running, it passed 17 of 17 in 1,104 s, with the base lane setting the
time (flow 763 s, scan 272 s) and the compact lane's flow at 656 s; every
flow step took longer than at `3c327e0`, and the compact clock-tree stage
of that day's full build took 1,999 s against the release build's 1,594 s.
On a clean clone of `56b1c91` with an empty HOME it passed 17 of 17 in
1,060 s on 2026-12-27, beside the compact part's `--release` sign-off run
for its first 18 minutes (flow 782 s, scan 206 s, compact flow 693 s).

| target | does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan swap, placement in `build/flow` |
| `make ci-flow` | `place` and the constraint and floorplan checks |
| `make gds` | clock tree, global and detailed routing, fill and the GDS of the base layers (metal revision 0) |
| `make eco` | metal revision 1: the ECO of `eco/revision_1.tcl` on the routed base, its GDS in `build/eco`, and the committed RTL synthesised for equivalence |
| `make eco2-source` | the RTL and bench of metal revision 2 (`eco/revision_2_*.patch` on a copy) and its design description, in `build/eco2` |
| `make eco2` | metal revision 2: `eco/revision_2.tcl` on the routed revision 1, only the touched nets routed again, its GDS in `build/eco2`, and the patched RTL synthesised for equivalence |
| `make views` | the hand-off views of revision 2 in `build/views`; `make update-views` copies the LEF and Liberty to `views/` |
| `make grade` | speed grade 1250 from synthesis to GDS in `build/grade_1250` (`make GRADE=1250 STAGE` runs one stage); `make grade-place` stops after placement |
| `make grade-views` | the grade's hand-off views in `build/grade_1250/views`; `make grade-update-views` copies its LEF and Liberty to `views/` |
| `make compact` | the compact part from synthesis to GDS in `build/compact` (`make OUTLINE=compact STAGE` runs one stage); `make compact-place` stops after placement |
| `make compact-views` | the compact part's hand-off views in `build/compact/views`; `make compact-update-views` copies its LEF and Liberty to `views/` |
| `make signoff` | everything from a clean checkout to both metal revisions, the grade, the compact part and the views of every part, then `signoff run` on `signoff/tonbridge_sbr.toml` (revision 1), `signoff/tonbridge_sbr_revision_2.toml` (revision 2), `signoff/tonbridge_sbr_1250.toml` (the grade) and `signoff/tonbridge_sbr_compact.toml` (the compact part), each as soon as its part is built, and the own checks on revision 2, the grade and the compact part (`SIGNOFF_ARGS=--record` records the figures) |
| `make own-checks`, `make grade-own-checks`, `make compact-own-checks` | the own scripts with their negative tests, on revision 2, the grade and the compact part |
| `make pin-order` | the pin table |
| `make picture-routed`, `make grade-picture`, `make compact-picture`, `make picture-nets` | the layout pictures above, and the picture of revision 2's new wires in the run record |
| `tests/row/run.sh` | the row test (`ROW_REVISION=2` for revision 2) |
| `python3 model/gen_cases.py` | the bench cases, for the RTL's `TAPS` (`--revision 2` for revision 2) |

A whole `make -j3 signoff` took 98 minutes on 8 threads a session for release
1.4, with the 1.125 GHz part, the grade and the compact part built side by
side, 22 minutes of it in the ECO stage of revision 1. `make -j4 signoff`
from an empty build folder took 7,734 s at `20c70c3` (2026-12-27). It needs
no `make kit` first: the kit's run-time copies are unpacked once by the
top make, before the sub-makes of the grade and the compact part, and each
file is renamed into place. Detailed routing and the ECO stage of revision 1
hold up to 17.5 GB a session, and that build ran at most two at once in
48 GB.

Tools: the machine's `signoff` command, which is the project's sign-off (only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout's Python module, Python 3, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. None of them is served by
a package registry, so `.ci/run` checks that they are installed.

## Documents

The specification is in `doc/`: the plan with floorplan and clocking
(Specification), the ports and registers cycle by cycle (Interface),
integration notes, pin order, verification, and the design review. Run
records are in `runs/`.

## Known weaknesses

- Each adapted cross tap wanders by about 8 LSB around its settling point
  under sign-sign LMS with a step of one LSB. In the row test of four this
  leaves cross coupling of about -21 dB, against -20 dB of leakage before
  adaptation; the test's correlation check looks at lag 0 only. For a row of
  32 it is estimated at about -25 dB and was not measured.
- Tests run at `TAPS` 7 only.
- A chain word with a tap index above `2*TAPS-2` and capture data that no
  completed capture wrote are unspecified, and the bench does not check them.
- Macro timing rests on the kit's typical-only view with a 10% derate, so
  every slack that involves a macro is an estimate.
- The flow times `scan_en` with a multicycle of 11 functional periods. It
  holds only while the test controller keeps the clock edges around a change
  of `scan_en` 9.77 ns apart; the scan shift simulation asserts this for its
  own stimulus, and the shift mode of sign-off times `scan_en` at 10 ns.
- Synthesis merges the ten reset copies of the RTL into three registers.
- The Liberty views were checked at six driver, load and edge points and
  carry no power tables, and they were not used in a chip-level place and
  route. Clock edges between the ideal one and the 320 ps limit are not
  compared, and `clk_core`'s clock-tree path arcs remain single values for
  an ideal edge (about 20 ps more insertion at a 320 ps edge at SS, judged
  from the output arrivals; the model-accuracy script does not compare the
  clock pin).
- Metal revision 1 was made by the first ECO stage, which removes every
  signal wire and routes the whole block again, so revision 1 changed every
  metal mask (1,071 nets rerouted). It stays that way so that release 1.1
  rebuilds exactly. The stage of revision 2 holds every untouched wire.
- The stage of revision 2 routes each touched net again in full, including
  the `scan_en` leaf that the flag's register joins. The router sees the
  held clock nets' double-spacing rule only as default-spacing obstacles, so
  a new wire may stand closer to a clock wire than that rule intends;
  sign-off's DRC passes. In its result the held nets carry no global-route
  guides.
- The source nets of revision 2 were found by a scratch random-simulation
  search, which is not kept; the equivalence check of sign-off is what
  proves the mapping. The search first mistook the ring's address flit for
  its data flit, which sign-off caught (runs, "Metal revision 2").
- Three spares of revision 2 have two pins on one net (an AO22 and an OAI22
  used as 2-input gates).
- `check_spares` and `check_scan` must be told which spares a metal revision
  uses; they read the list that the ECO stage writes. Their mix and keep-out
  sizes are written in both the placement script and the check, which fails
  if they drift apart.
- Speed grade 1250 keeps less margin than the 1.125 GHz part: +7.7 ps of setup at SS and +6.3 ps of hold at FF, against +35.0 and +11.1 ps.
  The limiting setup path is the capture read-back into `east_ring_data`,
  and hold is limited by the memories' write data.
- The grade's SLVT flop step runs before the last incremental route of the
  global route stage. The repairs there reach their 10 ps margin, the
  incremental routes of the repaired nets then take about 12 ps back, and
  the step finds no path under the margin, so it swaps flops only after the
  clock tree.
- The grade's and the compact part's sections of `flow/settings.tcl` count
  in the hash of every stage of their part, so a change of any of their
  settings rebuilds the part from synthesis.
- The grade carries the cell name `tonbridge_sbr`, as the 1.125 GHz part
  does, so a chip links the views of one of the two only; no check covers a
  row that mixes them. The compact part has a cell name of its own, but its
  netlist and SPEF keep the module `tonbridge_sbr`.
- The share of the multipliers in the cells quoted in the specification's
  section on the grade (56%, and 79% with the FIR sums) comes from a scratch
  synthesis with the hierarchy kept, which make does not run.
- The first measurement of the grade timed the release 1.2 layout on
  global-route parasitics in a scratch session without the routing stage's
  trunk guides; its placement and global-route offsets are indicative.
- The frozen base layers of the 1.125 GHz part keep three outputs whose port
  buffer's net also feeds other logic (`west_total_tap[2]`,
  `west_total_tap[3]` and `west_total_valid`); the part's own model-accuracy
  check passes on them at half and twice the loads.
- The area measurement credits each combinational cell to the unit of the
  first named register it feeds, because the netlist is flat, so the density
  by unit is an estimate.
- The compact part's south pins are the 1.125 GHz part's scaled to the
  width, so the sample buses stand 0.88 um apart instead of 0.96 um, and the
  offsets are not those of Pin Order, which lists the 1.125 GHz part.
- Global routing of the compact part overflowed nowhere and therefore wrote
  no congestion map; the density map of the area report stands in for it.
- The views' GDS top cell is renamed to `tonbridge_sbr_compact` by the make
  step that copies it, and no check reads it back.
- The release that each part's Liberty states (`revision : "1.4"` for the
  grade, `"1.5"` for the compact part) is a setting of `flow/settings.tcl`,
  which a later release must change by hand.
- CI's lanes share the machine's 15 cores: three flows of 8 threads and
  sign-off runs of 4 run at once, so each step takes longer than alone.
- Sign-off measures the compact part's power with the bench instance at
  index 5. The clock gates of the hold line do not depend on the index, but
  the workload of an instance elsewhere in a row differs, so the power of a
  row of 32 was not measured.
- The compact part's swaps spend the setup slack that the port budgets leave
  inside the part, except on the paths of the west and east ports. The
  south inputs and north outputs keep only their own budgets, with no margin
  beyond them.
- The swap script reads slack and slew on placement parasitics after the
  tree. Global routing then reads the swapped paths worse, and its repair
  takes some swaps back; the swaps and their margin were judged on the
  development builds and the release builds only.
- XOR2xp5 and XNOR2xp5 are excluded from the other parts for pin access. In
  the compact part detailed routing and sign-off's DRC passed with them, but
  pin access was not studied apart from that.
- The compact part's clock-tree stage took 1,594 s in the release build
  and 2,055 s in the build of `20c70c3`, most of it in the swaps, against
  72 s in release 1.4's.
- Sign-off's equivalence check of the compact part leaves 143 of 9,881
  compare points (partial sums of the matrix FIR's multipliers) on 20,000
  random cycles rather than a proof, as for the other parts.
- The compact part's drop on VSS rose from 0.95% to 1.14% while its power
  fell; where on the grid the worst point moved was not examined.
- The compact part's clock skew including the macros' clock pins is
  53.2 ps at SS (31.4 ps over the flops), against 28.0 ps in release 1.4,
  within the 80 ps limit.
- `make power-breakdown` was written for release 1.4's compact part and
  stops on release 1.5's, whose hold line has other register names; the
  power record's tables of release 1.5 are read from sign-off's instance
  table directly.
- The idea estimates of the power record were measured one at a time on the
  own estimate only for the XOR2xp5 cells and the clock buffers. Sign-off
  measured the four ideas that the release applies together, so the share
  of the clock gates and of the RVT cells in the saving is not separated.
- Detailed routing of the compact part depends on the machine, for a
  reason not found: the development build of `c077459` and the release
  build of `c6d3156` read -2.8 ps of setup after it, and the release build
  gave the final DEF `bb03ecae...`, while the three builds since 2026-12-26
  read -1.6 ps and give `298e2b98...`, from stage reports equal up to
  global routing. The
  committed compact Liberty follows the later builds, so a build on a
  machine that routes like the earlier one fails sign-off's `rebuilt` check
  for that part. The other parts rebuild identical on both.
- Each detailed-route session and the ECO stage of metal revision 1 holds
  up to 17.5 GB. `make -j4 signoff` ran at most two of them at once in
  48 GB, because the compact part's clock-tree stage (about 2,000 s) keeps
  its detailed route after those of the base layers and the grade; nothing
  in the Makefile bounds them, and a third session beside the build ran the
  machine out of memory on 2026-12-27.
