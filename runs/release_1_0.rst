Release 1.0
===========

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of ``d9d6143``
with an empty build folder. It rebuilt synthesis, floorplan, power grid,
scan, placement, clock tree, routing, fill, the GDS and the hand-off views in
one run of 3,128 s (placement 344 s, clock tree 84 s, global route 314 s,
detailed route 1,352 s, 8 threads), then ran the sign-off command and the
project's own scripts on that database:

.. code-block:: text

   SIGNOFF PASS tonbridge_sbr: 29 passed; not applicable: frozen, antenna, levels, faults, record
   check_scan: pass (build/flow/6_final.v: 3089 scan flops, 7 clock gates, chains 386 386 386 387 386 386 386 386;
               483 shift cycles simulated, 783 bits checked; scan_en changed twice, each between edges 10000 ps apart)
   check_reset_x: pass
   check_slvt: pass (6_final.odb: 53173 cells (SL 812, L 52361, R 0), SLVT 1.5%, utilization 58.6% ...)
   check_clock: pass
   check_pin_match: pass (453 LEF pins against 453 ports, 179 west and east pairs)
   check_model_accuracy: PASS (every arc within 10.0 ps)
   ss: 1800 arcs, worst west_sign[10] setup rise -4.17 ps (slack 911.94 in the design, 907.77 in the model)
   tt: 1800 arcs, worst west_sign[10] setup rise -2.79 ps (slack 912.57 in the design, 909.78 in the model)
   ff: 1800 arcs, worst west_sign[10] setup rise -1.97 ps (slack 914.11 in the design, 912.14 in the model)
   check_row_timing: PASS
   skew at which the row passes, B's clock against A's: -83.6 to +78.3 ps

Every negative test of the own scripts failed its bad input as it must, and
make exited 0. The recorded figures equal those of the same commit's build
in the working folder, byte for byte in ``runs/signoff.csv``, and the rebuilt
Liberty files equal the committed ones, so the flow repeats exactly at 8
threads. ``.ci/run`` on another clean clone of ``d9d6143`` passed (8 passed,
0 failed).

``signoff run signoff/tonbridge_sbr.toml --release`` on the same build then
passed, with ``record`` comparing all 16 recorded figures:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tonbridge_sbr: 30 passed; not applicable: frozen, antenna, levels, faults

The figures are in the README's table and in runs, "Closure after RTL
freeze". What this run did not cover: the memories' figures rest on their
typical-only views, the DRC deck ran on 36 of the die's 153 windows, and
the views were not used in a chip-level place and route.
