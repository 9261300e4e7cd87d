Release 1.2
===========

Release 1.2 is metal revision 2: the saturation flag ``STATUS[6]`` built from
spare cells on the routed layout of metal revision 1, with the revision
field set to 2. Its making and trial runs are in "Metal revision 2".

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of ``817b0a2``
with an empty build folder, on 8 threads, in about 106 minutes. It rebuilt
the base layers (placement 363 s, clock tree 101 s, global route 318 s,
detailed route 1,366 s), metal revision 1 by its ECO stage (1,366 s), and
metal revision 2 by the new stage (359 s), each with its GDS and its
synthesis for equivalence, then the views of revision 2, both sign-off
configurations and the own scripts. The DEF of the base and that of
revision 1 were identical to those of release 1.1, and the DEF of revision 2
to that of the third trial. The recorded figures were committed in
``d6b3f4f``, which changes no file that a flow stage reads, and the release
bars were then run on the same build.

.. code-block:: text

   SIGNOFF PASS tonbridge_sbr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tonbridge_sbr_revision_2: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS tonbridge_sbr_revision_2: 31 passed; not applicable: antenna, levels, faults     (--release, at d6b3f4f)
   PASS  record       16 of 16 items passed, 0 s
   check_scan: pass (build/eco2/6_final.v: 3090 scan flops, 7 clock gates, chains 386 386 386 387 387 386 386 386;
               483 shift cycles simulated, 782 bits checked; scan_en changed twice, each between edges 10000 ps apart)
   check_reset_x: pass
   check_slvt: pass (6_final.odb: 53828 cells (SL 648, L 53180, R 0), SLVT 1.2%, utilization 59.1% ...)
   check_clock func slow: pass (extracted; 3141 flops, 6 macros; insertion 221.2 ps, arrival 161.8 to 206.3 ps,
               skew 44.5 ps (flops alone 37.3 ps), mean 190.1 ps; 331 port registers, worst 9.7 ps from the mean ...)
   check_clock func fast: pass (... insertion 150.4 ps, ... skew 29.7 ps (flops alone 29.7 ps), mean 128.4 ps;
               331 port registers, worst 11.7 ps from the mean ...)
   check_spares: pass (6_final.odb: 52 groups, 832 spare cells (1.55% of 53828 placed cells), 104 tie cells,
               4 metal revision pairs; farthest of 3096 registers 13.39 um ...; 37 used by metal revisions, left:
               inv 153, buf 100, nand2 94, nor2 92, aoi21 50, aoi22 52, oai21 50, oai22 51, mux 50, xor2 52, flop 51)
   check_pin_match: pass (453 LEF pins against 453 ports, 179 west and east pairs)
   check_model_accuracy: PASS (every arc within 10.0 ps)
   check_row_timing: PASS
   skew at which the row passes, B's clock against A's: -94.3 to +72.4 ps

Every negative test failed its bad inputs as it must (scan 7, reset 3, SLVT
2, clock 5, spares 13, pin match 6, views 8, model accuracy 4 cases, row
timing 3), and make ended with status 0. The views that the build wrote
equal the committed ones (``rebuilt``, 4 of 4).

The ECO stage of revision 2
---------------------------

From ``build/eco2/reports/eco.txt``, with the stage's own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1 (start)
     - revision 2
   * - setup WNS at SS
     - +30.6 ps
     - +30.5 ps
   * - hold WNS at FF
     - +11.1 ps
     - +11.1 ps
   * - hold WNS at SS
     - +31.0 ps
     - +30.9 ps
   * - nets touched by the patch
     -
     - 88 (one, ``u_revision.bit_cell[1].high``, is left with no pin)
   * - nets routed again
     -
     - 87, on M2 to M5
   * - nets held
     -
     - 53,319, every one unchanged
   * - router and antenna violations
     -
     - 0 and 0
   * - spares used
     -
     - 37 (runs, "Metal revision 2", section Spares used)
   * - run time, 8 threads
     - 1,555 s (release 1.1's stage, which routes every net again)
     - 359 s (408 s in the trial)

The stage's per-layer table gives the same shape count and checksum before
and after on every layer from V5 to M9 over all nets, and on every layer
over the untouched nets. Sign-off's own timing of revision 2 gives setup
+35.0 ps (SS) and hold +11.1 ps (FF), against +35.0 and +11.1 ps for
revision 1.

Frozen table and equivalence
----------------------------

Sign-off judged revision 2 against the routed database of revision 1:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - base layers, pins, pin order, outline, clock tree
     - 0 changes each
   * - layers M6, M7, M8, M9 and vias V5, V6, V7, V8
     - 0 changes each
   * - cells added, removed, resized, moved
     - 1, 2, 0, 0 (goals: at most 1, 2, 0, 0)
   * - nets rerouted
     - 87 (goal: at most 87, the patch's own nets)

The added and removed cells are revision cells: bit 0's tie-low cell, left
open by revision 1, drives its bit again, and bit 0's tie-high cell and bit
1's tie-low cell are left open. Equivalence against the synthesis of the
patched RTL passed (6 of 6 items), with the flag's register matched to the
spare flop, and the comparison with the RTL passed (7 of 7, 142 of 9,866
points rest on 20,000 random cycles, the multipliers' partial sums).
The bench passed 14 of 14 items on the RTL, and the gate-level runs 22 of 22
on both netlists. Coverage (100% of lines and branches) and mutants (100%)
were run on the patched RTL.

Targets against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - target
     - release 1.2 (revision 2)
     - release 1.1 (revision 1)
   * - setup at SS (func, shift)
     - +35.0 ps, +4,063 ps
     - +35.0 ps, +4,063 ps
   * - hold at FF
     - +11.1 ps
     - +11.1 ps
   * - clock insertion, SS (with macro pins, mean over flops)
     - 221.2 ps, 190.1 ps
     - 220.9 ps, 189.7 ps
   * - clock skew, SS (with macro pins, flops)
     - 44.5 ps, 37.3 ps
     - 44.5 ps, 37.3 ps
   * - port registers from the mean (SS, FF)
     - 9.7 ps, 11.7 ps
     - 9.7 ps, 11.8 ps
   * - clock pin slew at TT
     - 28.7 ps
     - 28.7 ps
   * - placed cells (synthesised)
     - 53,828 (49,855)
     - 53,828 (49,645)
   * - utilisation, SLVT share
     - 59.1%, 1.2%
     - 59.1%, 1.2%
   * - power, IR drop
     - 49.3 mW, 1.31%
     - 49.3 mW, 1.31%
   * - DRC, LVS, router
     - pass, pass, 0
     - pass, pass, 0
   * - spares used, left
     - 37, 795
     - 0, 832
   * - nets rerouted by the revision
     - 87, M6 to M9 and V5 to V8 unchanged
     - 1,071, every mask may change
   * - scan
     - 8 chains (386 to 387), the flag's register on chain 4 (from 0), now 387
     - 8 chains (386 to 387)
   * - Liberty accuracy, worst arc over the points
     - 1.29 ps over 6 points
     - 12.84 ps over 5 points (open)
   * - neighbour skew tolerated
     - -94.3 to +72.4 ps
     - -92.1 to +69.6 ps
   * - bench runs, row cases
     - 11 runs, 6 cases
     - 10 runs, 6 cases

Not run on this build: the ``scan_en`` path report of release 1.1 (the enable
tree is unchanged but for one pin on one leaf; sign-off's shift mode gives
setup +4,063 ps and hold +11.1 ps over every endpoint), and the row test of
revision 2 (run in CI's clone of revision 1 only; ``ROW_REVISION=2`` passed
6 of 6 on the working tree before ``3b7a5f0``).
