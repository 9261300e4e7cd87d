Release 1.1
===========

Release 1.1 is metal revision 1 of new base layers. The base layers add the
metal revision field, 832 spare cells, a planned ``scan_en`` tree and later
memory clocks, and the metal revision sets the field and nothing else.

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of ``96389d0``
with an empty build folder. It synthesised the base at metal revision 0
(36 s), then built floorplan, power grid, scan, placement (356 s), clock
tree (98 s), global route (312 s), detailed route (1,343 s), fill and the
GDS of the base, all on 8 threads. The ECO stage then applied
``eco/revision_1.tcl`` to the routed base (1,555 s), streamed its GDS,
and synthesised the RTL's own revision 1 for equivalence (32 s). The views
session of SS then stopped, because with every port at its limit one pin
came 0.0003 ps over its own:

.. code-block:: text

   worst limit slacks with every port at its limit: slew -0.0003330669132992625 capacitance 15.206287384033203
   Error: views_liberty.tcl, 241 with every port at its limit, pins are over their own limits

``9d40702`` sets each limit at least 0.05 below the largest value found. It
changes no file that a flow stage hashes, so the clone was brought to it
and ``make signoff SIGNOFF_ARGS=--record`` went on from the views. That run
failed only on ``rebuilt``, because the committed views were still those of
release 1.0, and the own scripts ran on the same database. The rebuilt LEF
and Liberty were committed in ``5357acc``, and the sign-off command ran again
on the same build, then with ``--release`` at ``97e60a6``, which adds only
the pending row and the recorded figures:

.. code-block:: text

   SIGNOFF PASS tonbridge_sbr: 30 passed; not applicable: antenna, levels, faults, record
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tonbridge_sbr: 31 passed; not applicable: antenna, levels, faults     (--release, at 97e60a6)
   check_scan: pass (build/eco/6_final.v: 3089 scan flops, 7 clock gates, chains 386 386 386 387 386 386 386 386;
               483 shift cycles simulated, 783 bits checked; scan_en changed twice, each between edges 10000 ps apart)
   check_reset_x: pass
   check_slvt: pass (6_final.odb: 53828 cells (SL 648, L 53180, R 0), SLVT 1.2%, utilization 59.1% ...)
   check_clock func slow: pass (extracted; 3141 flops, 6 macros; insertion 220.9 ps, arrival 161.5 to 206.0 ps,
               skew 44.5 ps (flops alone 37.3 ps), mean 189.7 ps; 331 port registers, worst 9.7 ps from the mean ...)
   check_clock func fast: pass (... insertion 150.2 ps, arrival 110.0 to 139.7 ps, skew 29.7 ps (flops alone 29.7 ps),
               mean 128.2 ps; 331 port registers, worst 11.8 ps from the mean ...)
   check_pin_match: pass (453 LEF pins against 453 ports, 179 west and east pairs)
   check_spares: pass (6_final.odb: 52 groups, 832 spare cells (1.55% of 53828 placed cells), 104 tie cells,
               4 metal revision pairs; farthest of 3096 registers 13.39 um (Manhattan, to the group's box) from group 29)
   FAIL ss strong_driver: scan_en setup rise is -12.8 ps off (slack 659.2 in the design, 646.3 in the model)
   FAIL ss strong_driver: scan_en setup fall is -11.0 ps off (slack 660.1 in the design, 649.1 in the model)
   check_model_accuracy: FAIL (2 failures, limit 10.0 ps)
   check_model_accuracy (its negative test passes: an arc moved by 11 ps fails at all five points)
   check_row_timing: PASS
   skew at which the row passes, B's clock against A's: -92.1 to +69.6 ps

Every other negative test failed its bad input as it must.

The model-accuracy miss is the one open item (``signoff/pending``). The
``scan_en`` pin drives the root buffer of its tree, a ``BUFx16f`` whose input
pin is large, so the pin's arrival depends on the edge of the driver. The
Liberty's setup check is one value, taken at the specification's
``BUFx2`` driver, so with a sharper edge the model is pessimistic by up to
12.8 ps. Every other arc is within 10 ps at every point:

.. code-block:: text

   corner point          driver               side other  arcs over  worst input arc (ps)         worst output arc (ps)
   ss  specification  BUFx2_ASAP7_75t_R       4    10  1800    0  scan_en setup rise    -8.81  north_sample[38] late fall  +0.00
   ss  half_load      BUFx2_ASAP7_75t_R       2     5  1800    0  scan_en setup rise    -8.81  north_sample[5] late fall   -0.54
   ss  twice_load     BUFx2_ASAP7_75t_R       8    20  1800    0  scan_en setup rise    -8.81  north_sample[31] late fall  +1.31
   ss  weak_driver    HB1xp67_ASAP7_75t_R     4    10  1800    0  scan_en hold rise     +5.71  north_sample[38] late fall  +0.00
   ss  strong_driver  BUFx12f_ASAP7_75t_R     4    10  1800    2  scan_en setup rise   -12.84  north_sample[38] late fall  +0.00
   tt  strong_driver  BUFx12f_ASAP7_75t_R     4    10  1800    0  scan_en setup rise    -8.48  north_valid late rise       +0.00
   ff  strong_driver  BUFx12f_ASAP7_75t_R     4    10  1800    0  scan_en setup rise    -6.14  east_overlap_path0[36] late fall  +0.00

A port buffer of the usual size in front of the root would make the arc
follow the edge as every other input does. It changes the base layers and
was not built in this release.

The first candidate, ``ee52486``, failed sign-off on the slew of the scan
enable tree. Its root net spans the die, and with the whole tree marked
dont_touch the far branch inputs reached 350.6 ps of slew at SS, against
the libraries' 320 ps. The views session stopped on the same pins, since it
times every port at its limit and finds those pins over theirs:

.. code-block:: text

   slew/func/SS 7 pins over; worst scan_enable_branch_11/A 0.3506 ns (at most 0.32), scan_enable_branch_10/A 0.3475 ns (at most 0.32)
   worst limit slacks with every port at its limit: slew -31.28522491455078 capacitance 15.098248481750488

Every other check of that run passed, the frozen table, equivalence,
gate-level simulation and the rtl comparison among them. In ``96389d0`` the
tree is no longer marked, so the repair sized and buffered the root net
(the branch inputs came to 98.6 ps at placement), and the run above is the
one that the README reports.

ECO
---

The patch moves bit 0 of the revision field from its tie-low cell to the
tie-high cell beside it:

.. code-block:: text

   patch: u_revision.bit_cell\[0\].u_low/L from u_revision.bit_cell\[0\].low to nothing
   patch: u_revision.bit_cell\[0\].u_high/H from u_revision.bit_cell\[0\].high to u_revision.bit_cell\[0\].low

The stage checks that no cell was added, removed or moved, removes every
signal wire and routes again within the kept global routes (runs,
"Incremental route of a metal ECO", gives the reason). The frozen table of
sign-off compares the result with the saved base:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, clock_tree 0 changes
   cells_added 0, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 1,071

The removed cell is the tie-low cell of bit 0, which stays in the base layers
with its output open and so drops out of the netlist that the table compares.
The stage's own report gives the slack before and after, on parasitics
extracted from the wires of each:

.. list-table::
   :header-rows: 1

   * - ECO stage (flow's own extraction)
     - before (base)
     - after (metal revision 1)
   * - setup WNS at SS
     - +30.9 ps
     - +30.6 ps
   * - hold WNS at FF
     - +11.1 ps
     - +11.1 ps
   * - nets touched by the patch
     - 
     - 2
   * - nets routed again
     - 
     - 53,262
   * - router violations
     - 
     - 0
   * - run time, 8 threads
     - 
     - 1,555 s

Sign-off's own slack on the result is +35.0 ps (setup, SS) and +11.1 ps
(hold, FF). The frozen table counts 1,071 nets whose wires differ from the
base: the router, started again from the same global routes and the same
placement, gave nearly the same wires.

Base layers
-----------

The base layers were built from the committed files of ``96389d0`` at metal
revision 0:

.. code-block:: text

   spares: 44 groups on a grid of 5 by 10 at 16.09 by 16.04 um, 8 added for coverage; farthest row point 13.66 um from a group
   spares: metal revision cells beside group 29 at (38.29, 88.56)
   scan_enable_buffers_removed 620
   scan_enable_sinks 3096
   scan_enable_root_fanout 16
   scan_enable_leaves 128
   scan_enable_leaf_fanout 24 to 25
   macro_clock_lead_ps 17.9 u_skew_aligner.u_align_ram1.u_macro
   macro_clock_lead_ps 16.9 u_skew_aligner.u_align_ram0.u_macro
   macro_clock_lead_ps 26.3 u_capture.u_capture_ram0.u_macro
   macro_clock_lead_ps 27.2 u_capture.u_capture_ram1.u_macro

The repair then buffered the root net of the ``scan_en`` tree, so the
routed tree has 4 or 5 buffers from the pin to an enable pin (the root, one
or two repair buffers, a branch and a leaf). The memories' clock pins were
moved later after the tree was built, and hold repair paid for it on their
inputs. The routed base gave +30.9 ps of setup at SS and +11.1 ps of hold at
FF in the flow's own extraction, against +30.5 and +11.5 ps in release 1.0.

Targets against release 1.0
---------------------------

The README's table gives every target of release 1.1 beside release 1.0.
The changes that matter:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup at SS (func)
     - +30.5 ps
     - +35.0 ps
   * - hold at FF
     - +11.5 ps
     - +11.1 ps
   * - ``scan_en`` in shift, setup at SS and hold at FF
     - +2,214 and +18.8 ps
     - +4,059 and +65.1 ps
   * - skew over the flops, with the memory pins (SS)
     - 27.1, 75.5 ps
     - 37.3, 44.5 ps
   * - clock insertion at SS, with the memory pins
     - 246.3 ps
     - 220.9 ps
   * - placed cells
     - 53,173
     - 53,828, 832 of them spares
   * - utilisation routed
     - 58.6%
     - 59.1%
   * - power, IR drop
     - 49.0 mW, 1.32%
     - 49.3 mW, 1.31%
   * - worst model-accuracy arc
     - 4.17 ps (specification's point only)
     - 12.84 ps (SS, ``BUFx12f`` driver), open

.ci/run on a clean clone of ``775207a`` passed (8 passed, 0 failed, about
19 minutes).

What this run did not cover: the memories' figures rest on their
typical-only views, the views were not used in a chip-level place and route,
and no metal revision that uses spare cells was built.
