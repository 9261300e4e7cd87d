# tonbridge-sbr

tonbridge-sbr is one slice of the subband recombiner of a coherent optical DSP,
hardened as an ASAP7 macro for 1.125 GHz (888 ps). The chip abuts 32 instances
per tributary, west to east, 128 in all. Each instance takes two samples per
converter path every cycle, aligns the paths in two 64x64 register files,
rebuilds the lower and upper subbands, equalises them with a 2x2 matrix of
7-tap FIRs whose cross taps adapt by sign-sign LMS across the row, and gives
four 10-bit full-band samples every cycle. A configuration ring writes and
reads taps, skews and modes, and reads back two 256x32 capture memories.

<img src="doc/images/routed.png" alt="routed layout" width="200">

Routed layout (80.46 x 160.92 um) of release 1.2: pin bands outside the edges
in the colour of their interface, registers in the same colours (FIR
registers olive), macros dark grey with their pin edge in yellow, the clock
trunk and first branches from the south-west pin in red, the 52 spare groups
framed in lime and the eight metal revision cells in magenta. Made by
`make picture-routed` from the DEF of metal revision 2.

## Release 1.2

Release 1.2 is commit `d6b3f4f`: metal revision 2, made from the
routed layout of metal revision 1 (release 1.1) by metal alone. It adds the
sticky saturation flag `STATUS[6]` for the calibration firmware (Interface,
section Registers), built from 37 spare cells, and sets the revision field
to 2. Only the 87 nets that the patch touches were routed again, on M2 to
M5; every other wire, and M6 to M9 with the vias V5 to V8 over the whole
block, is exactly as in revision 1, as sign-off's frozen table judged it.
`make signoff SIGNOFF_ARGS=--record` on a clean clone of `817b0a2`
rebuilt the base layers, revision 1 and revision 2 (about 106 minutes on 8
threads) and gave SIGNOFF PASS for both configurations, with revision 2's
frozen table judged against revision 1, and every own script and negative
test passed on revision 2. The recorded figures were committed in `d6b3f4f`,
which changes no file that a flow stage reads, and `signoff run
signoff/tonbridge_sbr_revision_2.toml --release` on the same build gave
SIGNOFF PASS (31 passed, record 16 of 16). No item is open: `signoff/pending` is empty.
The record is in runs, "Release 1.2", and the making of the revision in
runs, "Metal revision 2". Release 1.1 (`97e60a6`) stays buildable and is
still judged by `signoff/tonbridge_sbr.toml` from the same checkout.

The hand-off views are those of revision 2, checked by
`signoff/tonbridge_sbr_revision_2.toml`. Their setup and hold checks are now
tables over the data and clock transitions, and their clock-to-output arcs
tables over the clock transition and the load, so that the model follows
the driver and clock edge of the chip. That closes release 1.1's one open
item, the `scan_en` arc 12.8 ps off with a strong driver.

| target | limit | release 1.2 (`d6b3f4f`) | release 1.1 (`97e60a6`) | source | state |
|---|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | slack >= 0 at 888 ps (func), 10 ns (shift) | +35.0 ps (func), +4,063 ps (shift) | +35.0 ps, +4,063 ps | signoff slack | closed |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +11.1 ps (FF) | +11.1 ps | signoff slack | closed |
| scan_en in the shift mode | as an input at 55% | +4,063 ps setup (SS) and +11.1 ps hold (FF) over every endpoint of the shift mode; the tree of 1.1 with one pin added on one leaf, its own path report not rerun | +4,059 ps setup (SS), +65.1 ps hold (FF) over the enable's 3,096 endpoints | signoff slack (shift); own path report in 1.1 | closed |
| clock insertion at SS | <= 350 ps | 221.2 ps with the macro pins, 190.1 ps mean over the flops | 220.9 ps with the macro pins, 189.7 ps mean over the flops | own clock script, signoff clocks | closed |
| clock skew | <= 80 ps | 37.3 ps over the flops, 44.5 ps with the macro pins (SS) | 37.3 ps over the flops, 44.5 ps with the macro pins (SS) | own clock script | closed |
| port registers from the mean arrival | within 30 ps at SS and FF | 9.7 ps (SS), 11.7 ps (FF) | 9.7 ps (SS), 11.8 ps (FF) | own clock script | closed |
| clock pin slew at TT | <= 60 ps | 28.7 ps | 28.7 ps | signoff clocks | closed |
| port budgets (south 490, north 445, west and east 310 ps) | as the limits | in the SDC | in the SDC | signoff sdc | closed |
| outline | height twice the width, at most 12,948 um2 | 80.46 x 160.92 um, 12,947.6 um2 | the same | signoff goals | closed |
| placed cells | about 48,000 | 53,828 (49,855 synthesised) | 53,828 (49,645) | signoff placement | closed |
| utilisation | 54% at the floorplan | 59.1% routed | 59.1% | signoff placement | closed |
| spare cells | about 1 to 2% of the placed cells, every register within about 15 um of a group | 832 (1.55%) in 52 groups, farthest register 13.39 um; 37 used by revision 2, 795 left | 832, none used | own spares script | closed |
| macro area | >= 1,170 um2 | 1,170.4 um2 | the same | signoff goals | closed |
| SLVT share | <= 35% of cells | 1.2% | 1.2% | own SLVT script | closed |
| signal layers | M1 to M7, M8 and M9 for the grid | no signal above M7 | the same | signoff routing | closed |
| static IR drop, each rail | <= 2% | 1.31% at 49.3 mW | 1.31% at 49.3 mW | signoff ir | closed |
| DRC, LVS, routing | no marker | 0 router violations, DRC and LVS pass | the same | signoff | closed |
| metal-only revision | base layers, pins, pin order, outline and clock tree unchanged | 0 moved, 0 resized, 1 added and 2 removed (revision cells whose outputs joined or left a net); 87 nets rerouted, the patch's own | 0 added, 1 removed, 1,071 nets rerouted | signoff frozen, goals | closed |
| held masks of revision 2 | M6 to M9 and V5 to V8 as in revision 1 | unchanged (frozen layers) | every mask changed | signoff frozen | closed |
| ECO stage run time | none set | 359 s on 8 threads (408 s in the trial) | 1,555 s | ECO report | recorded |
| pin match, west against east | same offset and layer | database and LEF pass | the same | own floorplan and pin-match scripts | closed |
| Liberty at SS, TT, FF | each port arc within 10 ps | every arc within 1.29 ps at 6 points (the five of 1.1 and every input at its max_transition) | 2 arcs over at 5 points (`scan_en`, 12.8 ps) | own model-accuracy script | closed |
| scan | eight chains, every flop | 8 chains of 386 or 387, the flag's register on one, every bit shifted without error; 51 spare flops off the chains, tied | 8 chains of 386 or 387, 52 spare flops off the chains | own scan script | closed |
| no unknown control output after reset | Icarus, four-state | pass | pass | own reset script | closed |
| throughput | 4 samples per cycle | 4 | 4 | bench `workload` | closed |
| latency at minimum skew | <= 15 cycles, equal in every instance | 12 in every instance | 12 | bench, row test | closed |
| bit exact against the model | every output | 11 bench runs on RTL and both netlists (revision 2), 6 row cases | 10 runs, 6 row cases | signoff bench and gatesim, row test | closed |
| coverage, mutants, equivalence | as signoff's bars | pass (against the patched RTL) | pass | signoff | closed |

Two abutted instances, timed on their Liberty views, meet every neighbour
path and tolerate 72.4 ps of neighbour clock skew with the eastern clock
later and 94.3 ps with it earlier (own row-timing script; 69.6 and 92.1 ps
in release 1.1).

The figures that involve the macros rest on their typical-only Liberty with a
10% derate, and the power and drop add the specification's SRAM figures to
the Liberty's, so they are estimates. The design is one flat hardened level,
so there is no flat timing across a hierarchy.

## Hand-off

`make views` writes the GDS, an abstract LEF, Liberty at SS, TT and FF, the
routed netlist, SPEF for each corner and a stand-alone SDC for `func` and
`shift` to `build/views`. The LEF and the Liberty files are committed under
`views/`, and sign-off checks that they equal the rebuilt ones. The pin order
is in `doc/pin_order.rst` (`make pin-order`), and the integration notes in
`doc/integration.rst` give the pitch, the clock, the neighbour timing, the
supply straps, reset, scan, power and the SRAM power figures.

## Build and test

The test command is `make ci` (called by `.ci/run`). It checks that the
committed cases of both metal revisions equal what the model writes, runs the
model's self-check, runs `signoff` on function for revision 1 (lock, design,
bench, coverage, mutants) and for revision 2 (lock, design, bench, on the
patched copy of `make eco2-source`), runs the row test of four instances,
runs the flow through placement with the constraint and floorplan checks and
their negative tests, runs the four-state reset simulation and the scan shift
simulation on the placed netlist with their negative tests, and runs `signoff
run --early` on the placed database. On a clean clone of `cb7f879` it passed 9 of 9
in 1,024 s.

| target | does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan swap, placement in `build/flow` |
| `make ci-flow` | `place` and the constraint and floorplan checks |
| `make gds` | clock tree, global and detailed routing, fill and the GDS of the base layers (metal revision 0) |
| `make eco` | metal revision 1: the ECO of `eco/revision_1.tcl` on the routed base, its GDS in `build/eco`, and the committed RTL synthesised for equivalence |
| `make eco2-source` | the RTL and bench of metal revision 2 (`eco/revision_2_*.patch` on a copy) and its design description, in `build/eco2` |
| `make eco2` | metal revision 2: `eco/revision_2.tcl` on the routed revision 1, only the touched nets routed again, its GDS in `build/eco2`, and the patched RTL synthesised for equivalence |
| `make views` | the hand-off views of revision 2 in `build/views`; `make update-views` copies the LEF and Liberty to `views/` |
| `make signoff` | everything from a clean checkout to both metal revisions and the views, then `signoff run` on `signoff/tonbridge_sbr.toml` (revision 1) and `signoff/tonbridge_sbr_revision_2.toml` (revision 2) and the own checks on revision 2 (`SIGNOFF_ARGS=--record` records the figures) |
| `make own-checks` | the own scripts with their negative tests |
| `make pin-order` | the pin table |
| `make picture-routed`, `make picture-nets` | the layout picture above, and the picture of revision 2's new wires in the run record |
| `tests/row/run.sh` | the row test (`ROW_REVISION=2` for revision 2) |
| `python3 model/gen_cases.py` | the bench cases, for the RTL's `TAPS` (`--revision 2` for revision 2) |

A whole `make signoff` takes about 106 minutes on 8 threads, 23 of them in the ECO stage of revision 1 and 6 in that of revision 2.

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
- A chain word with a tap index above `2*TAPS-2`, the west total source in the
  cycle in which `MODE.east_end` changes, and capture data that no completed
  capture wrote are unspecified, and the bench does not check them.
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