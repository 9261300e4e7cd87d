Release 1.3
===========

Release 1.3 adds speed grade 1250, the function of metal revision 2 closed
at 800 ps as base layers of its own (runs, "Speed grade 1250"). The
1.125 GHz part, its base layers and metal revisions 1 and 2, is rebuilt and
judged as before.

``make -j2 signoff SIGNOFF_ARGS=--record`` ran on a clean clone of
``1a46dc9`` with an empty build folder, on 8 threads a session, with the
1.125 GHz part and the grade built side by side, in about 114 minutes. It
rebuilt the base layers of the 1.125 GHz part (placement 353 s, clock tree
100 s, global route 328 s, detailed route 1,504 s), metal revision 1 (1,481
s) and metal revision 2 (400 s), the grade (placement 380 s, clock tree 127 s,
global route 378 s, detailed route 1,451 s), the views of revision 2 and of
the grade, the three sign-off configurations and the own scripts on
revision 2 and on the grade. The DEFs of the base layers, revision 1 and
revision 2 are identical to those of release 1.2, and the grade's DEF to
that of its second build. The recorded figures were committed in
``77ad954``, which changes no file that a flow stage reads, and the release
bars of the grade were then run on the same build.

.. code-block:: text

   SIGNOFF PASS tonbridge_sbr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL tonbridge_sbr_revision_2 (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record
           fail views/tonbridge_sbr_*.lib: 6 files are committed and 3 built: tonbridge_sbr_1250_ff.lib, tonbridge_sbr_1250_ss.lib, tonbridge_sbr_1250_tt.lib
   SIGNOFF PASS tonbridge_sbr_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS tonbridge_sbr_revision_2: 30 passed; not applicable: antenna, levels, faults, record      (at c20bcaf, same build)
   SIGNOFF PASS tonbridge_sbr_1250: 30 passed; not applicable: frozen, antenna, levels, faults     (--release, at 77ad954)
   PASS  record       16 of 16 items passed, 0 s

The pattern of revision 2's ``[[rebuilt]]`` entry, ``views/tonbridge_sbr_*.lib``,
took in the grade's three Liberty files as well. The configuration now names
revision 2's three files (``c20bcaf``), which changes no stage input, and
its sign-off was run again on the same build with ``--record``.

The own scripts on the grade, from the same run:

.. code-block:: text

   check_scan: pass (build/grade_1250/flow/6_final.v: 3090 scan flops, 7 clock gates, chains 386 387 386 386 386 387 386 386;
               483 shift cycles simulated, 782 bits checked; scan_en changed twice, each between edges 10000 ps apart)
   check_reset_x: pass
   check_slvt: pass (6_final.odb: 54228 cells (SL 794, L 53434, R 0), SLVT 1.5%, utilization 59.4% ...)
   check_clock func slow: pass (extracted; 3142 flops, 6 macros; insertion 230.0 ps, arrival 179.4 to 214.3 ps,
               skew 34.9 ps (flops alone 27.1 ps), mean 192.2 ps; 331 port registers, worst 10.0 ps from the mean ...)
   check_clock func fast: pass (... insertion 155.7 ps, ... skew 25.0 ps (flops alone 25.0 ps), mean 130.4 ps;
               331 port registers, worst 7.8 ps from the mean ...)
   check_spares: pass (6_final.odb: 52 groups, 832 spare cells (1.53% of 54228 placed cells), 104 tie cells,
               4 metal revision pairs; farthest of 3097 registers 13.72 um ...)
   check_pin_match: pass (453 LEF pins against 453 ports, 179 west and east pairs, 453 LEF pins against 453 of views/tonbridge_sbr.lef)
   check_model_accuracy: FAIL (16 failures, limit 10.0 ps)
   skew at which the row passes, B's clock against A's: -81.4 to +65.2 ps
   skew required each way: 25.0 ps
   check_row_timing: PASS

Every negative test failed its bad inputs as it must, on revision 2 (scan 8,
reset 4, SLVT 2, clock 5, spares 13, pin match 6, views 8, model accuracy 5,
row timing 3 cases) and on the grade (scan 8, reset 4, clock 5, pin match 7,
views 10, model accuracy 5, row timing 5). The own scripts on revision 2 gave
the figures of release 1.2. make ended with status 1, from the grade's
model-accuracy check alone (and from the first run of revision 2's
configuration).

Timing of the grade
-------------------

The routed layout of release 1.2 timed at 800 ps against the grade in its
release build, both at SS on their own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 layout at 800 ps
     - speed grade 1250
   * - setup WNS at SS
     - -57.5 ps
     - +10.4 ps
   * - setup TNS at SS
     - -1,094.2 ps
     - 0
   * - failing endpoints
     - 73
     - 0
   * - worst gradient add
     - -57.5 ps
     - +24.0 ps
   * - worst FIR product register
     - -38.7 ps
     - +11.7 ps
   * - worst FIR partial sum
     - -35.1 ps
     - +13.5 ps
   * - tap clock gate enable
     - -29.3 ps
     - +30.8 ps
   * - hold WNS at FF
     - +11.1 ps
     - +5.7 ps
   * - SLVT share
     - 1.2% (648 cells)
     - 1.5% (794 cells)
   * - power at the workload, TT
     - 49.3 mW at 1.125 GHz
     - 54.9 mW at 1.25 GHz
   * - static drop, VDD and VSS
     - 1.31% and 1.24%
     - 1.39% and 1.22%

What limits the grade is the capture read-back select into
``east_ring_data`` (+10.4 ps) and the product registers of the matrix FIR
(+11.7 ps) for setup, and the memories' write data for hold (+5.7 ps). The
SLVT cells of the grade are 223 clock buffers, 372 port buffers, 5 scan
flops and 194 logic cells, and they leak 0.014 mW of the 0.58 mW at TT.
The tap clock gate enable figure is the worst enable of a gate in
``u_tap_bank.filter``, which in the grade's layout is launched by the
``east_ring_valid`` register.

Open item
---------

The grade's Liberty misses the model-accuracy limit on one output. At the
points that halve and double the loads, 16 arcs of ``east_sign_valid[0]``
are over 10 ps, the worst +28.4 ps late rise at SS with twice the load:

.. code-block:: text

   ss  twice_load     BUFx2_ASAP7_75t_R       8    20  1800    4  west_overlap_path0[44] setup fall  -0.15  east_sign_valid[0] late rise   +28.39
   check_model_accuracy: FAIL (16 failures, limit 10.0 ps)

The path to ``east_sign_valid[0]`` runs from ``north_valid``'s register
through ``port_buffer_1496207``, the port buffer that the clock tree stage
inserted on the whole net of ``north_valid``, and then to the east pin. The
point that doubles every load puts 20 fF on ``north_valid``, which slows
that buffer and with it ``east_sign_valid[0]``, while a Liberty arc follows
its own pin's load only. Timed alone with 2 and 8 fF on ``east_sign_valid[0]``
and 10 fF on ``north_valid``, the design's arrival moves by 17.1 ps and the
model's, read from its table, by 16.9 ps. The item stands in ``signoff/pending``. A port buffer that
drives its pin alone would mend it, and was not tried, because it changes
the grade's layout.
