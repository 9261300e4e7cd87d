Release 1.4
===========

Release 1.4 adds the compact part (runs, "Compact part") and builds speed
grade 1250 again with a buffer of its own on every output. The 1.125 GHz
part, its base layers and metal revisions 1 and 2, is rebuilt and judged as
before.

``make -j3 signoff SIGNOFF_ARGS=--record`` ran on a clean clone of
``96a58d3`` with an empty build folder, on 8 threads a session. The base
layers of the 1.125 GHz part, the grade and the compact part were built side
by side, and each configuration was signed off as soon as its part and views
were built, with the own checks of its part after it. Stage times:

.. list-table::
   :header-rows: 1

   * - stage (s)
     - 1.125 GHz base layers
     - speed grade 1250
     - compact part
   * - placement
     - 263
     - 308
     - 289
   * - clock tree
     - 77
     - 101
     - 72
   * - global route
     - 347
     - 410
     - 372
   * - detailed route
     - 1,712
     - 1,711
     - 1,808

The ECO stage of metal revision 1 took 1,300 s and that of revision 2 331 s. The whole run took 5,861 s (98 minutes), against about 114 minutes for two parts at release 1.3, because each part's sign-off and own checks overlapped the ECO stages of the base layers.

The DEF of the base layers is identical to that of release 1.3 (and so to
release 1.2's), and so are the DEFs of metal revisions 1 and 2. The DEFs of the grade and the compact part are
identical to those of the development builds from which the committed views
were written, so ``rebuilt`` passed on the first run.

.. code-block:: text

   SIGNOFF PASS tonbridge_sbr_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS tonbridge_sbr_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS tonbridge_sbr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tonbridge_sbr_revision_2: 30 passed; not applicable: antenna, levels, faults, record
   tonbridge_sbr: pass
   tonbridge_sbr_revision_2: pass
   tonbridge_sbr_1250: pass
   tonbridge_sbr_compact: pass
   SIGNOFF PASS tonbridge_sbr_1250: 30 passed; not applicable: frozen, antenna, levels, faults       (--release, at c6d6ad8)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tonbridge_sbr_compact: 30 passed; not applicable: frozen, antenna, levels, faults    (--release, at c6d6ad8)
   PASS  record       16 of 16 items passed, 0 s

The four lines after the first four are make's summary, each configuration with the own
checks of its part. make ended with status 0. The recorded figures were
committed in ``c6d6ad8``, which changes no file that a flow stage reads, and
the release bars of the grade and the compact part were then run on the same
build.

The own scripts on the compact part, from the same run:

.. code-block:: text

   check_scan: pass (build/compact/flow/6_final.v: 3090 scan flops, 7 clock gates, chains 386 387 386 386 386 387 386 386;
               483 shift cycles simulated, 782 bits checked; scan_en changed twice, each between edges 10000 ps apart)
   check_reset_x: pass
   check_slvt: pass (6_final.odb: 53869 cells (SL 672, L 53197, R 0), SLVT 1.2%, utilization 69.8% ...)
   check_clock func slow: pass (extracted; 3140 flops, 6 macros; insertion 219.2 ps, arrival 176.7 to 204.6 ps,
               skew 28.0 ps (flops alone 23.4 ps), mean 188.7 ps; 331 port registers, worst 10.5 ps from the mean ...)
   check_clock func fast: pass (... insertion 152.4 ps, ... skew 27.4 ps (flops alone 27.4 ps), mean 127.5 ps;
               331 port registers, worst 12.3 ps from the mean ...)
   check_spares: pass (6_final.odb: 50 groups, 800 spare cells (1.49% of 53869 placed cells), 100 tie cells,
               4 metal revision pairs; farthest of 3097 registers 12.64 um ...)
   check_floorplan: pass (checks 8, die 73.980 x 147.960 um, placed utilization 67.9%, chains 386 387 386 386 386 387 386 386)
   check_pin_match: pass (453 LEF pins against 453 ports, 179 west and east pairs, pin order against tonbridge_sbr of
               views/tonbridge_sbr.lef on 179 west, 179 east, 52 south, 41 north pins)
   check_model_accuracy: PASS (every arc within 10.0 ps)
   skew at which the row passes, B's clock against A's: -89.7 to +60.5 ps
   check_row_timing: PASS

And on the grade:

.. code-block:: text

   check_slvt: pass (6_final.odb: 54235 cells (SL 802, L 53433, R 0), SLVT 1.5%, utilization 59.4% ...)
   check_clock func slow: pass (extracted; 3142 flops, 6 macros; insertion 233.0 ps, arrival 181.5 to 217.2 ps,
               skew 35.7 ps (flops alone 27.0 ps), mean 193.8 ps; 331 port registers, worst 10.6 ps from the mean ...)
   check_clock func fast: pass (... insertion 156.2 ps, ... skew 23.5 ps (flops alone 23.5 ps), mean 131.6 ps;
               331 port registers, worst 7.4 ps from the mean ...)
   check_spares: pass (6_final.odb: 52 groups, 832 spare cells (1.53% of 54235 placed cells), 104 tie cells,
               4 metal revision pairs; farthest of 3097 registers 13.72 um ...)
   check_pin_match: pass (453 LEF pins against 453 ports, 179 west and east pairs, 453 LEF pins against 453 of views/tonbridge_sbr.lef)
   check_model_accuracy: PASS (every arc within 10.0 ps)
   skew at which the row passes, B's clock against A's: -77.5 to +63.6 ps
   check_row_timing: PASS

The worst Liberty arc over the six points is +1.22 ps on the compact part
(``north_sample[37]`` late rise, FF, twice the load) and +1.26 ps on the grade
(``north_sample[37]`` late fall, SS, twice the load). The scan, reset,
floorplan and spares scripts passed on both parts, and every negative test
failed its bad inputs as it must.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - grade, release 1.3
     - grade, release 1.4
     - compact part, release 1.4
   * - outline
     - 80.46 x 160.92 um
     - 80.46 x 160.92 um
     - 73.98 x 147.96 um
   * - setup at SS (func)
     - +10.4 ps
     - +7.7 ps
     - +40.0 ps
   * - hold at FF
     - +5.7 ps
     - +6.3 ps
     - +8.4 ps
   * - port buffers
     - 372
     - 376
     - 384
   * - worst Liberty arc at the six points
     - +28.4 ps (``east_sign_valid[0]``)
     - +1.26 ps
     - +1.22 ps
   * - neighbour skew tolerated
     - -81.4 to +65.2 ps
     - -77.5 to +63.6 ps
     - -89.7 to +60.5 ps
   * - static drop, VDD and VSS
     - 1.39%, 1.22%
     - 1.39%, 1.22%
     - 1.00%, 0.95%
   * - power at the workload, TT
     - 54.9 mW
     - 54.9 mW
     - 49.2 mW

What limits
-----------

The compact part's setup is limited by the gradient add from the west pins
(``west_gradient_tap[1]`` to ``east_gradient_sum[5]``, +40.0 ps) and its
hold by a scan shift path in ``u_total_hold`` at FF (+8.4 ps). The grade's
setup is limited by the capture read-back into ``east_ring_data`` (+7.7 ps),
2.7 ps less than in release 1.3, and its hold by the memories' write data
(``south_word0[0]`` to the aligner memory, +6.3 ps). The grade's own output
buffers moved no pin and left the LEF unchanged.
