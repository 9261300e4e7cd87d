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

Routed layout (80.46 x 160.92 um) of the release: pin bands outside the edges
in the colour of their interface, registers in the same colours (FIR
registers olive), macros dark grey with their pin edge in yellow, and the
clock trunk and first branches from the south-west pin in red. Made by
`make picture-routed` from the signed-off DEF.

## Release 1.0

Release 1.0 is commit `d9d6143`. `make signoff` on a clean checkout of
it rebuilt synthesis to GDS and the hand-off views in one run and gave
SIGNOFF PASS, and the project's own scripts passed on the same database
(scan shift, four-state reset, clock tree, SLVT share, pin match on the LEF,
view read-back, model accuracy and row timing, each with its negative test).
`signoff run signoff/tonbridge_sbr.toml --release` then passed on that build.
The record is in runs, "Release 1.0", and the figures in `runs/signoff.csv`.
`signoff/pending` has no rows: nothing is open against the specification's
limits.

| target | limit | measured | source | state |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | slack >= 0 at 888 ps (func), 10 ns (shift) | +30.5 ps (func), +2,216 ps (shift) | signoff slack | closed |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +11.5 ps (FF) | signoff slack | closed |
| scan_en in the shift mode | as an input at 55% | +2,214 (SS) ps setup, +18.8 (FF) ps hold over 3,096 endpoints | own path report | closed |
| clock insertion at SS | <= 350 ps | 246.3 ps with the macro pins, 214.8 ps mean over the flops | own clock script, signoff clocks | closed |
| clock skew | <= 80 ps | 27.1 ps over the flops, 75.5 ps with the macro pins (SS) | own clock script | closed |
| port registers from the mean arrival | within 30 ps at SS and FF | 11.6 ps (SS), 8.6 ps (FF) | own clock script | closed |
| clock pin slew at TT | <= 60 ps | 31.4 ps | signoff clocks | closed |
| port budgets (south 490, north 445, west and east 310 ps) | as the limits | in the SDC | signoff sdc | closed |
| outline | height twice the width, at most 12,948 um2 | 80.46 x 160.92 um, 12,947.6 um2 | signoff goals | closed |
| starting utilisation | 54% | 53.8% at the floorplan, 58.6% routed | floorplan report, signoff placement | closed |
| placed cells | about 48,000 | 53,173 (49,465 synthesised) | signoff placement | closed |
| macro area | >= 1,170 um2 | 1,170.4 um2 | signoff goals | closed |
| SLVT share | <= 35% of cells | 1.5% | own SLVT script | closed |
| signal layers | M1 to M7, M8 and M9 for the grid | no signal above M7 | signoff routing | closed |
| static IR drop, each rail | <= 2% | 1.32% at 49.0 mW | signoff ir | closed |
| DRC, LVS, routing | no marker | 0 router violations, DRC and LVS pass | signoff | closed |
| pin match, west against east | same offset and layer | database and LEF pass | own floorplan and pin-match scripts | closed |
| Liberty at SS, TT, FF | each port arc within 10 ps | worst 4.17 (SS), 2.79 (TT), 1.97 ps (FF) | own model-accuracy script | closed |
| scan | eight chains, every flop | 8 chains of 386 or 387, every bit shifted without error | own scan script | closed |
| no unknown control output after reset | Icarus, four-state | pass, 4 seeds | own reset script | closed |
| throughput | 4 samples per cycle | 4 | bench `workload` | closed |
| latency at minimum skew | <= 15 cycles, equal in every instance | 12 in every instance | bench, row test | closed |
| bit exact against the model | every output | 10 bench runs on RTL and both netlists, 6 row cases | signoff bench and gatesim, row test | closed |
| coverage, mutants, equivalence | as signoff's bars | pass | signoff | closed |

Two abutted instances, timed on their Liberty views, meet every neighbour
path and tolerate 78.3 ps of neighbour clock skew with the eastern
clock later and 83.6 ps with it earlier (own row-timing script).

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
| `make gds` | clock tree, global and detailed routing, fill and the GDS |
| `make views` | the hand-off views in `build/views`; `make update-views` copies the LEF and Liberty to `views/` |
| `make signoff` | everything from a clean checkout to the GDS and the views, then `signoff run signoff/tonbridge_sbr.toml` and the own checks (`SIGNOFF_ARGS=--record` records the figures) |
| `make own-checks` | the own scripts with their negative tests |
| `make pin-order` | the pin table |
| `make picture-routed` | the layout picture above |
| `tests/row/run.sh` | the row test |
| `python3 model/gen_cases.py` | the bench cases, for the RTL's `TAPS` |

A whole `make signoff` takes about 52 minutes on 8 threads.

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
- The repair builds the `scan_en` tree as a long chain of buffers (about 66
  deep), which meets the shift mode with ample margin but would not serve an
  at-speed scan enable.
- Synthesis merges the ten reset copies of the RTL into three registers.
- The Liberty views were checked at the specification's drivers and loads
  only (4 and 10 fF), carry no power or slew limits, and were not used in a
  chip-level place and route.
