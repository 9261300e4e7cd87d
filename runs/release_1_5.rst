Release 1.5
===========

Release 1.5 gives the compact part new base layers with less logic power at
the workload (runs, "Power recovery of the compact part"). The 1.125 GHz part,
its base layers and metal revisions 1 and 2, and speed grade 1250 are rebuilt
and judged as before.

First release build
-------------------

``make -j3 signoff SIGNOFF_ARGS=--record`` ran on a clean clone of
``b72ad86`` with an empty build folder, on 8 threads a session, and took
6,817 s. Stage times:

.. list-table::
   :header-rows: 1

   * - stage (s)
     - 1.125 GHz base layers
     - speed grade 1250
     - compact part
   * - placement
     - 270
     - 269
     - 270
   * - clock tree
     - 75
     - 100
     - 1,678
   * - global route
     - 317
     - 355
     - 348
   * - detailed route
     - 1,451
     - 1,458
     - 2,736

The ECO stage of metal revision 1 took 1,692 s and that of revision 2
440 s. The clock-tree stage of the compact part holds the swaps. The run
shared the machine with the development builds of the compact part and a
CI run, so its times are longer than release 1.4's.

The DEFs of the base layers, of both metal revisions and of the grade are
identical to release 1.4's:

.. list-table::
   :header-rows: 1

   * - layout
     - MD5 of the final DEF
   * - base layers (``build/flow/6_final.def``)
     - ``27e7ad2976fdc771c8b771fdb9fd3154``
   * - metal revision 1 (``build/eco/6_final.def``)
     - ``66021e2696de0a761f7aaffa8c7a57b5``
   * - metal revision 2 (``build/eco2/6_final.def``)
     - ``bda5a0c40c654e111731d8872bbac956``
   * - speed grade 1250 (``build/grade_1250/flow/6_final.def``)
     - ``ef3c6bb5410f1335614c8a2775befc7f``
   * - compact part of this build (``build/compact/flow/6_final.def``)
     - ``23eed8358da18d79c3dd8688913e01c7``, not released

.. code-block:: text

   SIGNOFF PASS tonbridge_sbr_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS tonbridge_sbr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tonbridge_sbr_revision_2: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF FAIL tonbridge_sbr_compact (not signed off): 27 passed; failed: slack, rebuilt; not applicable: frozen, antenna, levels, faults, record

Every own script and negative test passed on revision 2 and the grade. The
figures that sign-off recorded for the 1.125 GHz part, revision 2 and the
grade equal release 1.4's in ``runs/signoff.csv``. The compact part failed
setup by 3.7 ps, its own row-timing check (westbound setup 55.4 ps short at
zero skew) and its own scan check (no model of the RVT clock gate), and met
the power goal at 26.83 mW. Runs, "Power recovery of the compact part",
section First release build, gives the causes and the three fixes
(``2f8c71f``, ``d373e2d`` and ``a29d20f``, ``c077459``).

The fixes change ``flow/power_swap.tcl``, ``flow/power_swap_back.tcl`` and
the settings. The scripts are part of the stage hashes of every part, but
they act only where a part sets ``power_swap_rules``, which only the compact
part does. The second release build therefore rebuilt every part.

Second release build
--------------------

``make -j4 signoff SIGNOFF_ARGS=--record`` ran on a clean clone of
``c6d3156`` with an empty build folder, on 8 threads a session, from 03:43
to 05:27 UTC and took 6,243 s, with CI on a clean clone of the same commit
beside it for its first 905 s. It ended with status 0:

.. code-block:: text

   SIGNOFF PASS tonbridge_sbr_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS tonbridge_sbr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tonbridge_sbr_revision_2: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS tonbridge_sbr_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
   tonbridge_sbr: pass
   tonbridge_sbr_revision_2: pass
   tonbridge_sbr_1250: pass
   tonbridge_sbr_compact: pass

Every own script and negative test passed on revision 2, the grade and the
compact part. The figures that sign-off recorded for the 1.125 GHz part,
revision 2 and the grade equal release 1.4's in ``runs/signoff.csv``; the
compact part's changed rows are its new figures, and ``logic_power_mw`` is
new.

Stage times in seconds, from the ``reports/*_time.txt`` files of the build:

.. list-table::
   :header-rows: 1

   * - stage (s)
     - 1.125 GHz base layers
     - speed grade 1250
     - compact part
   * - synthesis
     - 24
     - 25
     - 24
   * - placement
     - 326
     - 348
     - 375
   * - clock tree
     - 78
     - 110
     - 1,594
   * - global route
     - 294
     - 360
     - 293
   * - detailed route
     - 1,354
     - 1,317
     - 2,556
   * - final
     - 16
     - 11
     - 64

The ECO stage of metal revision 1 took 1,466 s and that of revision 2
441 s. The compact part's clock-tree stage holds the swaps and its final
stage the swap back. Four flow sessions of 8 threads shared the 15 cores,
so the times are longer than alone.

The MD5 of each part's final DEF:

.. list-table::
   :header-rows: 1

   * - layout
     - MD5 of the final DEF
     - against release 1.4
   * - base layers (``build/flow/6_final.def``)
     - ``27e7ad2976fdc771c8b771fdb9fd3154``
     - identical
   * - metal revision 1 (``build/eco/6_final.def``)
     - ``66021e2696de0a761f7aaffa8c7a57b5``
     - identical
   * - metal revision 2 (``build/eco2/6_final.def``)
     - ``bda5a0c40c654e111731d8872bbac956``
     - identical
   * - speed grade 1250 (``build/grade_1250/flow/6_final.def``)
     - ``ef3c6bb5410f1335614c8a2775befc7f``
     - identical
   * - compact part (``build/compact/flow/6_final.def``)
     - ``bb03ecae9da9119709b786f58c92df63``
     - new base layers (release 1.4: ``c680e6bc4e53b449914050c25b028cef``)

The compact part's flow repeated the development build of ``9928b63`` on a
clean clone of ``c077459`` (runs, "Power recovery of the compact part",
section Second release build) line for line: the same swaps (4,789 XOR2x2,
714 XNOR2x2, 31,246 others, 1,270 cells kept), 1,886 hold buffers, no
violation after detailed routing, and the swap back of 15 cells from -2.8 to
+19.2 ps of setup at SS.

Compact part
------------

Sign-off's figures (``build/signoff/tonbridge_sbr_compact/report.json``):

.. code-block:: text

   figures: bench_output_samples_per_cycle=4 bench_latency_cycles=12 synth_cells=49719 die_area_um2=10946 core_area_um2=10906 cell_area_um2=6214.3 wire_length_um=2.3308e+05 power_mw=45.179 period_ns=0.888 setup_slack_ns=0.019155 hold_slack_ns=0.006155 timed_endpoints=16331 exceptions=1 excepted_endpoints=0 logic_power_mw=26.931
   PASS  goals        5 of 5 items passed, 0 s

The own scripts on the compact part:

.. code-block:: text

   check_slvt: pass (6_final.odb: 53687 cells (SL 576, L 21881, R 31230), SLVT 1.1%, utilization 68.2% (cells, taps and macros over the core))
   check_spares: pass (6_final.odb: 50 groups, 800 spare cells (1.49% of 53687 placed cells), 100 tie cells, 4 metal revision pairs; farthest of 3135 registers 12.31 um (Manhattan, to the group's box) from group 32 (lower_digits\[26\]$_DFF_P_))
   check_floorplan: pass (checks 8, die 73.980 x 147.960 um, placed utilization 67.5%, chains 387 387 387 387 386 387 387 387)
   check_clock func slow: pass (extracted; 3145 flops, 6 macros; insertion 281.9 ps, arrival 210.0 to 263.1 ps, skew 53.1 ps (flops alone 32.3 ps), mean 224.6 ps; 331 port registers, worst 17.3 ps from the mean; 3948 tree pins, worst slew 91.4 ps, no clock-path slew limit in the SDC)
   check_clock func fast: pass (extracted; 3145 flops, 6 macros; insertion 173.5 ps, arrival 128.9 to 162.5 ps, skew 33.6 ps (flops alone 23.7 ps), mean 139.9 ps; 331 port registers, worst 11.8 ps from the mean; 3948 tree pins, worst slew 56.8 ps, no clock-path slew limit in the SDC)
   check_scan: pass (build/compact/flow/6_final.v: 3095 scan flops, 40 clock gates, chains 387 387 387 387 386 387 387 387; 483 shift cycles simulated, 777 bits checked; scan_en changed twice, each between edges 10000 ps apart)
   check_reset_x: pass
   check_pin_match: pass (453 LEF pins against 453 ports, 179 west and east pairs, pin order against tonbridge_sbr of views/tonbridge_sbr.lef on 179 west, 179 east, 52 south, 41 north pins)
   check_pin_match: pass (453 LEF pins against 453 ports, 179 west and east pairs, 453 LEF pins against 453 of views/reference/tonbridge_sbr_compact_1_4.lef)
   check_model_accuracy: PASS (every arc within 10.0 ps)
   skew at which the row passes, B's clock against A's: -78.9 to +69.4 ps
   check_row_timing: PASS

The second ``check_pin_match`` line is ``make compact-check-pin-release``,
which compares every pin's name, direction, layer, offset and size with
release 1.4's compact LEF. The worst Liberty arc is ``north_sample[13]``
late at FF and twice the load, +1.18 ps. In the row of two at 888 ps,
eastbound setup at SS has +97.7 ps at zero skew and westbound setup +81.1
ps; the skew window is bound by eastbound hold (69.4 ps) and westbound
hold (78.9 ps) at FF.

Compact part of release 1.4
---------------------------

``make compact`` on a clean clone checked out at release 1.4's commit
``c6d6ad8``, with an empty build folder and 8 threads, nothing else running,
took 1,813 s and ended with status 0. Its final DEF
(``build/compact/flow/6_final.def``) has the MD5
``c680e6bc4e53b449914050c25b028cef``, that of release 1.4, so the compact
part of release 1.4 rebuilds from its release commit. Its views and sign-off
were not run again.

Release run
-----------

``signoff run signoff/tonbridge_sbr_compact.toml --release --out
build/signoff/release-compact -j 6`` on the same build, once the recorded
figures were in the clone's ``runs/signoff.csv``:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tonbridge_sbr_compact: 30 passed; not applicable: frozen, antenna, levels, faults

The recorded rows of ``runs/signoff.csv`` were copied from the clone to the
repository unchanged.

Scan chain polarity
-------------------

``make kit && make -j4 signoff`` ran on 2026-12-26 in the repository at
``0c107fd`` (the flow and views of ``c6d3156``; only documents were being
edited), with an empty build folder and 8 threads a session, to read the
chains of every part's final netlist. It took 2 h 0 min and ended with
status 2. The final DEFs of the base
layers (``27e7ad2976fdc771c8b771fdb9fd3154``), of metal revision 1
(``66021e2696de0a761f7aaffa8c7a57b5``), of metal revision 2
(``bda5a0c40c654e111731d8872bbac956``) and of the grade
(``ef3c6bb5410f1335614c8a2775befc7f``) have the MD5s of release 1.5 above,
and sign-off passed on them:

.. code-block:: text

   SIGNOFF PASS tonbridge_sbr_1250: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tonbridge_sbr: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tonbridge_sbr_revision_2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL tonbridge_sbr_compact (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The compact part did not repeat its release build. Up to global routing its
stage reports read as the release build's (runs, "Power recovery of the
compact part", section Second release build): the same swaps (4,789
XOR2x2, 714 XNOR2x2, 31,246 others, 1,270 cells kept), 1,886 hold buffers,
setup +1.4 ps after the tree's repair with 30.3 ps of skew and 259.7 ps of
insertion, -26.5 ps at global route and +2.1 ps after its repair. After
detailed routing (no violation) setup read -1.6 ps at SS instead of -2.8 ps,
and the final stage swapped back 15 cells to +21.2 ps (release: +19.2 ps)
and hold +6.9 ps at FF (release: +6.2 ps). The final DEF has the MD5
``298e2b98f3c624b61bfee1fcf13f0f20``, not release 1.5's
``bb03ecae9da9119709b786f58c92df63``, and the Liberty views built from it
differ from the committed ones (``rebuilt``: 1,029 entries at FF, 1,155 at
SS, 1,088 at TT; the LEF is equal). Sign-off's figures of this build:
setup +21.2 ps, hold +6.9 ps, ``logic_power_mw`` 26.934 and ``power_mw``
45.183; every other item and every own script of the compact part passed.
The detailed route stage run again alone from this build's global route,
with 8 threads, gave the same DEF (``298e2b98...``, 2,370 s), so the flow
repeats itself on this machine; why it differs from the release build,
whose databases are gone, was not found.

The chains of each final netlist were traced from ``scan_in[i]`` with the
netlist parser and chain tracer of ``scripts/check_scan.py``, called from a
Python session that is not kept, once following buffers and inverters and
once following buffers alone. Every chain reached its ``scan_out[i]`` both
times, so no chain passes an inverter, and each flop's QN inverts its scan
input:

.. code-block:: text

   part (netlist)                                lengths of chains 0 to 7           chains that invert
   base layers (build/flow/6_final.v)            386 386 386 387 386 386 386 386    3
   metal revision 1 (build/eco/6_final.v)        386 386 386 387 386 386 386 386    3
   metal revision 2 (build/eco2/6_final.v)       386 386 386 387 387 386 386 386    3 4
   speed grade 1250 (build/grade_1250/flow/...)  386 387 386 386 386 387 386 386    1 5
   compact part (build/compact/flow/6_final.v)   387 387 387 387 386 387 387 387    0 1 2 3 5 6 7

The chains are stitched after placement, and the compact part's release
build reported the same lengths (section Compact part above). The lengths
of revisions 1 and 2 equal those of the release builds of releases 1.1 and
1.2. The record of the grade's release build did not keep its line; the own
scan check of this build gave:

.. code-block:: text

   check_scan: pass (build/grade_1250/flow/6_final.v: 3090 scan flops, 7 clock gates, chains 386 387 386 386 386 387 386 386; 483 shift cycles simulated, 782 bits checked; scan_en changed twice, each between edges 10000 ps apart)

Builds of 2026-12-27
--------------------

``make -j4 signoff`` could stop at its start on an empty build folder: the
top make and the sub-makes of the grade and the compact part unpacked the
kit's libraries into the same files at once (``Makefile:106``,
``build/kit/kit.stamp``, ``cp: ... File exists``). From ``3e1b0d7`` the
targets that start those sub-makes depend on ``kit``, so the top make
unpacks the kit once before them, and the recipe writes each file in a
folder of its own and renames it into ``build/kit/lib``. Four ``make kit``
run at once on an empty folder all ended with status 0 and gave the 52 files
of the old recipe with equal MD5s. Neither file is a stage input, so no
stage hash changed.

First build, ``3e1b0d7``
~~~~~~~~~~~~~~~~~~~~~~~~

``make -j4 signoff`` on a clean clone of ``3e1b0d7``, empty build folder,
8 threads a session, 02:51 to 04:31 UTC. The kit was unpacked once and no
make stopped there. The final DEFs of the base layers
(``27e7ad29...``), the grade (``ef3c6bb5...``) and the compact part
(``298e2b98f3c624b61bfee1fcf13f0f20``) were built, and the grade gave
SIGNOFF PASS (30 passed). The ECO stage of metal revision 1 was killed by
the kernel's out-of-memory killer at 03:49 with 16.9 GB resident: the
detailed route of the experiment below ran beside the build, so three
routing sessions of about 17 GB shared the machine's 47 GB. Make ended with
status 2, and revisions 1 and 2 and the compact part were not signed off in
this build.

Repeat of the compact part's global and detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route stage ran again with 8 threads in a folder of its own, from
a copy of that build's ``6_cts.odb`` (451 s). Its stage report equals the
build's; its database differs in content (50,437,480 against 50,437,408
bytes), but the DEF and the route guides written from both are identical
(DEF MD5 ``7094d28d...``), and so are the nets, instances, guides and
preferred access points that an odb dump lists. Detailed routing from this
second database (3,201 s, beside the build) gave the build's report (no
violation, -1.6 ps at SS, +6.9 ps at FF) and a routed DEF identical to the
build's (``bc3b5c66...``). So the bytes that differ do not reach the route,
and the compact part's flow repeats itself on this machine.

Two builds before 2026-12-26, the development build of ``c077459`` and the
release build of ``c6d3156``, read -2.8 ps at SS after detailed routing and
+19.2 ps after the swap back (runs, "Power recovery of the compact part"),
with equal stage reports up to global routing. Every build since reads
-1.6 ps and +21.2 ps and gives the final DEF ``298e2b98...``: the build of
2026-12-26, both builds of 2026-12-27 and the repeat above. The cause was
not found; the base layers, both metal revisions and the grade rebuild with
identical DEFs in all of them.

Compact views
~~~~~~~~~~~~~

The compact Liberty committed at ``c6d3156`` came from ``bb03ecae...``,
which no build on this machine repeats, so sign-off's ``rebuilt`` failed on
every rebuild. ``make compact-views`` on the first build of ``3e1b0d7``
(468 s) gave an equal LEF and Liberty files that differ in about 14,570
lines at each corner; ``20c70c3`` commits these Liberty files. Their
revision field stays 1.5.

Second build, ``20c70c3``
~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j4 signoff SIGNOFF_ARGS=--record`` on a clean clone of ``20c70c3``,
empty build folder, 8 threads a session, nothing else running, from 04:43
UTC: it took 7,734 s and ended at 06:52
with status 0:

.. code-block:: text

   SIGNOFF PASS tonbridge_sbr_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS tonbridge_sbr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tonbridge_sbr_revision_2: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS tonbridge_sbr_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
   tonbridge_sbr: pass
   tonbridge_sbr_revision_2: pass
   tonbridge_sbr_1250: pass
   tonbridge_sbr_compact: pass

The kit was unpacked once. Every own script and negative test passed on
revision 2, the grade and the compact part. Sign-off's ``rebuilt`` found 0
entries that differ in each compact Liberty file and an equal LEF. The
recorded figures of the 1.125 GHz part, revision 2 and the grade equal
those already in ``runs/signoff.csv``; five rows of the compact part
changed (setup and hold slack, power, logic power, wire length) and were
copied from the clone unchanged.

Stage times in seconds:

.. list-table::
   :header-rows: 1

   * - stage (s)
     - 1.125 GHz base layers
     - speed grade 1250
     - compact part
   * - synthesis
     - 34
     - 33
     - 32
   * - placement
     - 311
     - 319
     - 278
   * - clock tree
     - 94
     - 124
     - 2,055
   * - global route
     - 373
     - 443
     - 374
   * - detailed route
     - 1,771
     - 1,717
     - 3,282
   * - final
     - 16
     - 13
     - 81

The ECO stage of metal revision 1 took 1,965 s and that of revision 2
544 s. Peak memory (``reports/*_time.txt``): detailed routing 16.3 GB
(base), 16.3 GB (grade) and 17.5 GB (compact), the ECO stage of revision 1
17.3 GB. The base layers' and the grade's detailed routes ran together, and
the compact part's detailed route beside the ECO stage of revision 1, so at
most two such sessions ran at once.

The MD5 of each part's final DEF:

.. list-table::
   :header-rows: 1

   * - layout
     - MD5 of the final DEF
   * - base layers (``build/flow/6_final.def``)
     - ``27e7ad2976fdc771c8b771fdb9fd3154``, as release 1.4
   * - metal revision 1 (``build/eco/6_final.def``)
     - ``66021e2696de0a761f7aaffa8c7a57b5``, as release 1.4
   * - metal revision 2 (``build/eco2/6_final.def``)
     - ``bda5a0c40c654e111731d8872bbac956``, as release 1.4
   * - speed grade 1250 (``build/grade_1250/flow/6_final.def``)
     - ``ef3c6bb5410f1335614c8a2775befc7f``, as release 1.4
   * - compact part (``build/compact/flow/6_final.def``)
     - ``298e2b98f3c624b61bfee1fcf13f0f20``, as on 2026-12-26

Sign-off's figures of the compact part
(``build/signoff/tonbridge_sbr_compact/report.json``): setup slack +21.2 ps
at SS (func) and +4,015.8 ps (shift), hold slack +6.9 ps at FF, +16.3 ps at
TT and +27.3 ps at SS, clock pin slew 36.7 ps at TT, ``power_mw`` 45.183,
``macro_power_mw`` 18.249, ``logic_power_mw`` 26.934 (combinational 18.82,
sequential 5.97, clock 2.15 mW), wire length 233,062 um, static drop 0.999%
on VDD and 1.140% on VSS. The sums of ``power/instances.tsv`` without the
four macros: internal 11.94, switching 14.95, leakage 0.04 mW.

The own scripts on the compact part:

.. code-block:: text

   check_slvt: pass (6_final.odb: 53687 cells (SL 576, L 21881, R 31230), SLVT 1.1%, utilization 68.2% (cells, taps and macros over the core))
   check_spares: pass (6_final.odb: 50 groups, 800 spare cells (1.49% of 53687 placed cells), 100 tie cells, 4 metal revision pairs; farthest of 3135 registers 12.31 um (Manhattan, to the group's box) from group 32 (lower_digits\[26\]$_DFF_P_))
   check_clock func slow: pass (extracted; 3145 flops, 6 macros; insertion 282.5 ps, arrival 210.5 to 263.7 ps, skew 53.2 ps (flops alone 31.4 ps), mean 224.8 ps; 331 port registers, worst 17.0 ps from the mean; 3948 tree pins, worst slew 90.2 ps, no clock-path slew limit in the SDC)
   check_clock func fast: pass (extracted; 3145 flops, 6 macros; insertion 173.6 ps, arrival 129.1 to 162.7 ps, skew 33.6 ps (flops alone 23.4 ps), mean 139.9 ps; 331 port registers, worst 11.1 ps from the mean; 3948 tree pins, worst slew 55.6 ps, no clock-path slew limit in the SDC)
   check_scan: pass (build/compact/flow/6_final.v: 3095 scan flops, 40 clock gates, chains 387 387 387 387 386 387 387 387; 483 shift cycles simulated, 777 bits checked; scan_en changed twice, each between edges 10000 ps apart)
   check_pin_match: pass (453 LEF pins against 453 ports, 179 west and east pairs, pin order against tonbridge_sbr of views/tonbridge_sbr.lef on 179 west, 179 east, 52 south, 41 north pins)
   check_pin_match: pass (453 LEF pins against 453 ports, 179 west and east pairs, 453 LEF pins against 453 of views/reference/tonbridge_sbr_compact_1_4.lef)
   check_model_accuracy: PASS (every arc within 10.0 ps)
   skew at which the row passes, B's clock against A's: -79.3 to +70.0 ps
   check_row_timing: PASS

The worst Liberty arc is ``north_sample[13]`` late at FF and twice the
load, +1.18 ps. In the row of two at 888 ps, eastbound setup at SS has
+98.4 ps at zero skew and westbound setup +82.0 ps; the skew window is
bound by eastbound hold (70.0 ps) and westbound hold (79.3 ps) at FF. The cell
counts, the chains and the spare distances equal the release build's.


``signoff run signoff/tonbridge_sbr_compact.toml --release --out
build/signoff/release-compact -j 6`` on the same build, with the recorded
figures in the clone's ``runs/signoff.csv``, 07:03 to 07:20 UTC:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tonbridge_sbr_compact: 30 passed; not applicable: frozen, antenna, levels, faults
