Speed grade 1250
================

Speed grade 1250 is the function of metal revision 2 with clk_core at 800 ps
(1.25 GHz), in the outline and with the pins of the 1.125 GHz part. The port
budgets keep their values in ps (490, 445 and 310), and the uncertainty and
the 5% OCV are unchanged.

First measurement
-----------------

The routed layout of release 1.2 (``d6b3f4f``), metal revision 2
(``build/eco2/6_final.odb`` and its SPEF), was timed at SS in the functional
mode at 800 ps with the constraints of ``f6a2b23``, by
``scripts/report_grade_paths.tcl`` with ``REPORT_PERIOD=800`` in one session
with the slow libraries only. The same database was then timed on
placement parasitics (``setRC.tcl`` and ``estimate_parasitics -placement``)
twice, once with the built tree propagated and once with the ideal clock of
the placement stage (``REPORT_CLOCK=ideal``). A scratch session removed the
routed wires and timed it on global-route parasitics. The clock nets were
routed globally in that session too, without the trunk guides that the routing
stage draws.

.. code-block:: text

   setup WNS -57.5 ps, TNS -1094.2 ps, failing endpoints 73
     unit                             endpoints     worst        tns  starts
     east_gradient_sum                       12     -57.5     -302.8  west_gradient_tap (input)
     u_matrix_fir.output_position            42     -38.7     -510.2  u_matrix_fir.output_position, tap_ul, tap_uu, tap_ll, tap_lu
     u_total_hold                             1     -36.8      -36.8  west_gradient_tap (input)
     u_matrix_fir.position_sum               16     -35.1     -183.6  u_matrix_fir.output_position
     chain_total_zero                         1     -31.4      -31.4  west_gradient_tap (input)
     u_tap_bank.filter                        1     -29.3      -29.3  u_config_ring

Four classes fail. Their worst paths spend 2 to 6% of the path in wires. The
offset is the slack at the estimate minus the slack on the SPEF, averaged over
the endpoints that fail on the SPEF. Slack is in ps.

.. list-table::
   :header-rows: 1

   * - class
     - failing (SPEF)
     - worst (SPEF)
     - placement, tree: worst, offset
     - placement, ideal clock: worst, offset
     - global route: worst, offset
   * - gradient add, ``west_gradient_tap`` to ``east_gradient_sum``, ``chain_total_zero`` and ``u_total_hold.chain_negative``
     - 14
     - -57.5
     - -63.7, -6.1
     - -29.2, +28.5
     - -75.5, -17.1
   * - FIR product, registers ``held_*``
     - 42
     - -38.7
     - -31.7, +5.0 (-16.1 to +23.6)
     - -16.0, +21.1
     - -54.0, -15.2
   * - FIR partial sum, ``position_sum`` registers ``partial_*``
     - 16
     - -35.1
     - -39.0, -3.8
     - -26.2, +9.6
     - -52.6, -20.0
   * - tap clock gate enable, ``u_config_ring.pending_valid`` to ``u_tap_bank.filter[2].u_tap_gate``
     - 1
     - -29.3
     - -25.9, +3.4
     - +94.5, +123.8
     - -47.1, -17.8
   * - whole block (failing endpoints, TNS)
     - 73
     - -1,094
     - 71, -1,191
     - 33, -324
     - 154, -3,233

The placement stage sees an ideal clock, so its figures must be read against
the ideal-clock offsets. Those offsets come mostly from the built tree. The
gradient registers take the clock 32 ps before the reference register of the
port budgets, and the FIR registers capture about 30 ps before they launch, of
which 12 ps return as reconvergence pessimism. The clock gate takes its clock
116 ps before the register that launches its enable. That enable path fails only
after the tree, and a placement-stage check will not see it.

The gradient add is one cycle by architecture. Its worst path runs through
the tap select and two hold buffers of 47 ps:

.. code-block:: text

                         209.1  209.1   clock network delay (propagated)
                         310.0  519.1 ^ input external delay
        1    1.8   16.2   24.3  564.6 ^ hold6552/Y (BUFx2_ASAP7_75t_L)
       10    8.1   55.2   40.8  605.4 ^ _59396_/Y (BUFx2_ASAP7_75t_L)
       10    6.7   84.0   45.2  837.8 ^ _59419_/Y (INVx1_ASAP7_75t_L)
        1    1.0   10.6   23.3  964.4 v hold6460/Y (BUFx2_ASAP7_75t_L)
                         177.4  977.4   clock network delay (propagated)
                                -57.5   slack (VIOLATED)

What each class needs:

* Gradient add: SLVT on its paths. Moving its registers' clock to the mean
  would give back up to 32 ps, and their output paths have 189 ps to spare.
  Hold at FF from the west pins has only +14.4 ps, though, so part of that
  gain would go to hold buffers. Sizing the two hold buffers and the INVx1
  with 10 loads helps as well. Placement can do little with 11 ps of wire, and
  the select already enters the last two gates of the add (record "Closure
  after RTL freeze").
* FIR product: SLVT. The partial-product select (BUFx2, INVx3 with 16 loads,
  BUFx2) costs about 150 ps on the worst path, which sizing can shorten.
  Useful skew can recover the 17 ps net that the tree costs.
* FIR partial sum: SLVT. Its worst path of 21 cells is 663 ps of cells and
  21 ps of wire, and the tree costs 14 ps net here.
* Tap clock gate enable: SLVT on the data path, with the clock gate cell
  left as it is. Four buffers on the decode take 194 ps, including one BUFx5
  with 25 loads. A later clock at the gate would help as well.

No class needs RTL. An extra FIR stage would change the 12-cycle latency that
Interface, section Output timing and latency, states.

SLVT estimate
~~~~~~~~~~~~~

Every cell on a path, flops included, was swapped in the session to its SL
twin with ``replace_cell``, and the result was timed again on the same SPEF.
Clock gates were left as they are. The worst path of each class, swapped
alone, then has +31.9 (gradient add), +113.0 (FIR product), +120.8 (partial
sum) and +99.0 ps (gate enable). On the FIR product the data path shrinks by
19%, from 761 to 619 ps. The other paths into the same registers still limit
them to +13.5, +9.0, +14.5 and +5.4 ps.

The block has 53,714 cells, of which 648 (1.2%) are SLVT, against the
specification's limit of 35%. Failing paths pass through 1,757 cells: 1,696
LVT data cells, 4 clock gates, and 57 clock and port buffers that are already
SLVT. For the whole block, the cells on the worst path of every endpoint below
a target slack were swapped, and the pass was repeated for the endpoints still
below it:

.. list-table::
   :header-rows: 1

   * - cells swapped
     - setup WNS, SS
     - hold WNS, FF
     - SLVT share
   * - none
     - -57.5
     - +11.1
     - 1.2%
   * - 587, below 0 ps, one pass
     - +1.2
     - +8.4
     - 2.3%
   * - 874, below +10 ps, two passes
     - +10.7
     - not run
     - 2.8%
   * - 1,401, below +20 ps, two passes
     - +20.2
     - +6.6
     - 3.8%

Not checked: the swaps were made in the session only and were not legalized
or extracted again. Hold at FF was timed on the same SPEF. The shift mode, TT
and the port models were not timed at 800 ps.

The grade's flow at 800 ps
--------------------------

The first build of the grade (``f6a2b23``, ``make GRADE=1250 gds``) is the
flow of the 1.125 GHz part with the period, the RTL of metal revision 2 and
``METAL_REVISION`` 2, and nothing else changed. Synthesis at 800 ps gave
49,859 cells, four more than revision 2's netlist at 888 ps, so the mapping
was not the limit. Timing-driven placement at 800 ps met setup with an ideal
clock:

.. code-block:: text

   5_place.txt    setup_wns_slow_ps 14.8   setup_tns_slow_ps 0.0   slvt_pct 0.1
   6_cts.txt      after tree    setup_wns_slow_ps -18.1  setup_tns_slow_ps -75.5
                  after repair  setup_wns_slow_ps 17.4   hold_wns_fast_ps 14.2
   7_groute.txt   after repair  setup_wns_slow_ps -1.7   setup_tns_slow_ps -1.7
   8_route.txt    setup_wns_slow_ps 11.6   hold_wns_fast_ps 1.5   router_violations 0

The layout was re-placed for 800 ps, so the failing paths of the first
measurement do not carry over. The repairs changed few cells. In the second build (below) setup repair
after the tree swapped Vt on 61 cells, sized 3 up and added 29 buffers, and
at global route it swapped Vt on 86, sized 5 up and added 26 buffers. The
SLVT share stayed at 1.5%: 794 cells, of which 223 are clock buffers, 372
port buffers, 5 scan flops and 194 logic cells. After the tree, the repair stopped at +17.4 ps against its margin of 25
on the gradient add from ``west_gradient_tap[1]`` to ``east_gradient_sum[6]``,
whose launch and capture flops were LVT scan flops that repair may not touch.
At global route the repairs reached +10.0 ps, and the incremental routes of
the repaired nets took that back to -1.7 ps on a product-to-partial-sum path
of the matrix FIR. Detailed routing gave 13 ps back, as it does for the
1.125 GHz part. Hold at FF fell from +11.2 ps at global route to +1.5 ps after
routing, on the write data of ``u_align_ram1`` (south input register to the
register file, 50 ps of library hold).

A sign-off run of this layout (in a scratch copy) passed every check but
``record``, with setup +11.6 ps at SS and hold +1.5 ps at FF, 54.8 mW and a
drop of 1.39%.

Two changes followed, both in the grade's section of the settings:

* ``flow/slvt_flops.tcl`` gives the launch and capture scan flops of every path
  under the repair margin the SLVT scan flop, after the setup and hold repair
  of the tree and global route stages, and setup and hold repair run again. After the
  tree it swapped five flops, and setup there rose from +17.4 to +24.3 ps.
  At global route the repairs had already reached the margin, so it swapped
  none.
* Hold repair at global route aims at 15 ps instead of 10, for the 10 ps
  that routing took from the memory write data.

The second build (``54c664d`` with the hold margin) routed with no violation:

.. code-block:: text

   6_cts.txt      after repair  setup_wns_slow_ps 24.3   hold_wns_fast_ps 14.2   slvt_pct 1.3
   7_groute.txt   after repair  setup_wns_slow_ps -1.7   hold_wns_fast_ps 12.7   slvt_pct 1.5
   8_route.txt    setup_wns_slow_ps 10.4   hold_wns_fast_ps 5.7   router_violations 0

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 layout at 800 ps
     - first build
     - second build
   * - setup WNS at SS (flow extraction)
     - -57.5
     - +11.6
     - +10.4
   * - setup TNS at SS
     - -1,094.2
     - 0
     - 0
   * - failing endpoints
     - 73
     - 0
     - 0
   * - hold WNS at FF
     - +11.1
     - +1.5
     - +5.7
   * - SLVT share
     - 1.2%
     - 1.5%
     - 1.5%
   * - clock skew at SS (flops)
     - 37.3
     - 27.7
     - 27.1

The limiting setup path of the second build runs from
``capture_read_address[1]`` through the capture read-back select to
``east_ring_data[8]`` (+10.4 ps), and the next from a tap register into a
product register of the matrix FIR (+11.7 ps). Every class of the first
measurement closed with the repairs' Vt swaps and sizing. No RTL change was
needed, and no SLVT beyond the 1.5% that repair chose. Stage run times on 8
threads: synthesis 26 s, placement 278 s, clock tree 102 s, global route 321
s, detailed route 1,188 s.
