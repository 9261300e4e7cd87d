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

Routed layout (80.46 x 160.92 um) of release 1.1: pin bands outside the edges
in the colour of their interface, registers in the same colours (FIR
registers olive), macros dark grey with their pin edge in yellow, and the
clock trunk and first branches from the south-west pin in red. Made by
`make picture-routed` from the signed-off DEF.

## Release 1.1

Release 1.1 is commit `97e60a6`: metal revision 1 of base layers that the
same commit builds. `make signoff SIGNOFF_ARGS=--record` on a clean clone of
`96389d0` rebuilt synthesis to the GDS of the base layers (metal revision 0),
applied the metal-only ECO of `eco/revision_1.tcl` to the routed base and
streamed its GDS. Its views session then stopped on a limit 0.0003 ps too
generous, which `9d40702` mends; the same build went on at that commit, and
the rebuilt views were committed in `5357acc`. On that build `signoff run
signoff/tonbridge_sbr.toml` gave SIGNOFF PASS, with the frozen table judged
against the saved base, and `--release` passed at `97e60a6`. The own scripts
ran on the same database and all passed but one: the model-accuracy check
finds the `scan_en` setup arc 12.8 ps pessimistic at SS with the stronger
driver, which stands in `signoff/pending` (below). After `96389d0` no file
that a flow stage reads changed, and the views were built at `9d40702`. The
record is in runs, "Release 1.1".

Release 1.0 is commit `d9d6143` and stays buildable from it. Against it the
base layers add a metal revision field (`STATUS[15:12]`, Interface, section
Registers), 832 spare cells in 52 groups with every register within 13.4 um
of a group, a planned `scan_en` tree, and memory clocks about 17 to 27 ps
before the registers' mean instead of 60, which brings the skew with the
memory pins from 75.5 to 44.5 ps. The Liberty views carry each pin's limit
and were checked at five driver and load points.

| target | limit | release 1.1 (`97e60a6`) | release 1.0 (`d9d6143`) | source | state |
|---|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | slack >= 0 at 888 ps (func), 10 ns (shift) | +35.0 ps (func), +4,063 ps (shift) | +30.5 ps, +2,216 ps | signoff slack | closed |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +11.1 ps (FF) | +11.5 ps | signoff slack | closed |
| scan_en in the shift mode | as an input at 55% | +4,059 ps setup (SS), +65.1 ps hold (FF) over 3,096 endpoints, 4 or 5 buffers deep | +2,214 ps, +18.8 ps, a chain of about 66 | own path report | closed |
| clock insertion at SS | <= 350 ps | 220.9 ps with the macro pins, 189.7 ps mean over the flops | 246.3 ps, 214.8 ps | own clock script, signoff clocks | closed |
| clock skew | <= 80 ps | 37.3 ps over the flops, 44.5 ps with the macro pins (SS) | 27.1 ps, 75.5 ps | own clock script | closed |
| port registers from the mean arrival | within 30 ps at SS and FF | 9.7 ps (SS), 11.8 ps (FF) | 11.6 ps, 8.6 ps | own clock script | closed |
| clock pin slew at TT | <= 60 ps | 28.7 ps | 31.4 ps | signoff clocks | closed |
| port budgets (south 490, north 445, west and east 310 ps) | as the limits | in the SDC | in the SDC | signoff sdc | closed |
| outline | height twice the width, at most 12,948 um2 | 80.46 x 160.92 um, 12,947.6 um2 | the same | signoff goals | closed |
| starting utilisation | 54% | 53.6% at the floorplan, 59.1% routed | 53.8%, 58.6% | floorplan report, signoff placement | closed |
| placed cells | about 48,000 | 53,828 (49,645 synthesised) | 53,173 (49,465) | signoff placement | closed |
| spare cells | about 1 to 2% of the placed cells, every register within about 15 um of a group | 832 (1.55%) in 52 groups, farthest register 13.39 um | none | own spares script | closed |
| macro area | >= 1,170 um2 | 1,170.4 um2 | the same | signoff goals | closed |
| SLVT share | <= 35% of cells | 1.2% | 1.5% | own SLVT script | closed |
| signal layers | M1 to M7, M8 and M9 for the grid | no signal above M7 | the same | signoff routing | closed |
| static IR drop, each rail | <= 2% | 1.31% at 49.3 mW | 1.32% at 49.0 mW | signoff ir | closed |
| DRC, LVS, routing | no marker | 0 router violations, DRC and LVS pass | the same | signoff | closed |
| metal-only revision | base layers, pins, pin order, outline and clock tree unchanged | 0 cells added, 1 removed (the open tie cell), 0 resized, 0 moved; 1,071 nets rerouted | no revision | signoff frozen | closed |
| pin match, west against east | same offset and layer | database and LEF pass | the same | own floorplan and pin-match scripts | closed |
| Liberty at SS, TT, FF | each port arc within 10 ps | 2 arcs over at one of 15 points: `scan_en` setup at SS with a `BUFx12f` driver, 12.8 ps (rise) and 11.0 ps (fall), model pessimistic; elsewhere worst 8.81 ps (SS) | worst 4.17 ps, at the specification's point only | own model-accuracy script | open |
| scan | eight chains, every flop | 8 chains of 386 or 387, every bit shifted without error; 52 spare flops off the chains, tied | 8 chains | own scan script | closed |
| no unknown control output after reset | Icarus, four-state | pass, 4 seeds | pass | own reset script | closed |
| throughput | 4 samples per cycle | 4 | 4 | bench `workload` | closed |
| latency at minimum skew | <= 15 cycles, equal in every instance | 12 in every instance | 12 | bench, row test | closed |
| bit exact against the model | every output | 10 bench runs on RTL and both netlists, 6 row cases | the same | signoff bench and gatesim, row test | closed |
| coverage, mutants, equivalence | as signoff's bars | pass | pass | signoff | closed |

Two abutted instances, timed on their Liberty views, meet every neighbour
path and tolerate 69.6 ps of neighbour clock skew with the eastern
clock later and 92.1 ps with it earlier (own row-timing script; 78.3 and
83.6 ps in release 1.0).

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
committed cases equal what the model writes, runs the model's self-check,
runs `signoff` on function (lock, design, bench, coverage, mutants), runs the
row test of four instances, runs the flow through placement with the
constraint and floorplan checks and their negative tests, runs the four-state
reset simulation and the scan shift simulation on the placed netlist with
their negative tests, and runs `signoff run --early` on the placed database.
It takes about 25 minutes.

| target | does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan swap, placement in `build/flow` |
| `make ci-flow` | `place` and the constraint and floorplan checks |
| `make gds` | clock tree, global and detailed routing, fill and the GDS of the base layers (metal revision 0) |
| `make eco` | the metal-only ECO of `eco/revision_1.tcl` on the routed base, its GDS in `build/eco`, and the RTL's revision synthesised for equivalence (`ECO_PATCH=` names another patch) |
| `make views` | the hand-off views in `build/views`; `make update-views` copies the LEF and Liberty to `views/` |
| `make signoff` | everything from a clean checkout to the GDS of metal revision 1 and the views, then `signoff run signoff/tonbridge_sbr.toml` and the own checks (`SIGNOFF_ARGS=--record` records the figures) |
| `make own-checks` | the own scripts with their negative tests |
| `make pin-order` | the pin table |
| `make picture-routed` | the layout picture above |
| `tests/row/run.sh` | the row test |
| `python3 model/gen_cases.py` | the bench cases, for the RTL's `TAPS` |

A whole `make signoff` takes about 85 minutes on 8 threads, 26 of them in the ECO stage.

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
- The Liberty views were checked at five driver and load points (the
  specification's, half and twice its loads, an `HB1xp67` and a `BUFx12f`
  driver), carry no power tables, and were not used in a chip-level place and
  route. Their setup and hold checks are single values: with plain input
  edges instead of a driver cell, a run on the release 1.0 layout found the
  model optimistic by 7.0 ps at 40 ps edges, 11.6 ps at 60 ps, 19.4 ps at
  100 ps and 48.1 ps at the 320 ps `max_transition` (SS,
  `west_gradient_tap[1]` setup). The checked drivers give edges of about 8 to
  30 ps, so a chip must keep its edges into the macro near those.
- The Liberty's `scan_en` setup check is 12.8 ps pessimistic at SS with a
  `BUFx12f` driver, over the 10 ps limit (`signoff/pending`). The pin drives
  the `BUFx16f` root of the enable tree, whose large input makes the arrival
  follow the driver's edge, which the view's single-valued check does not.
  A port buffer of the usual size in front of the root would mend it; it
  changes the base layers and was not built.
- The ECO stage removes every signal wire and routes the whole block again
  within the kept global routes, because the detailed router, started from
  the base's wires, reported over a million markers in its first pass
  (runs, "Incremental route of a metal ECO"). A metal revision therefore
  may change wires on every signal layer. In release 1.1 the router gave
  nearly the base's wires again, and the frozen table counts 1,071 nets as
  rerouted (27,250 in a trial on the layout of release 1.0).
- `check_spares` fails on a spare that a later fix uses, because it is no
  longer tied low or its output has a load. A metal revision that uses spares
  must list them in that script. Its mix and keep-out sizes are written in
  both the placement script and the check, which fails if they drift apart.
