Closure after RTL freeze
========================

The layout of the frozen RTL signed off with +5.9 ps of setup at SS. Its worst
path ran from a west pin through the total hold's select, over one net with
232 ps of slew at the far load:

.. code-block:: text

   Startpoint: west_gradient_valid (input port clocked by clk_core)
   Endpoint: u_total_hold.early_enable[6]$_SDFF_PN0_
        47   52.1   89.4   41.9  739.5 v place1301/Y (BUFx6f_ASAP7_75t_L)
        64   55.2   97.9   59.8  809.0 v place1300/Y (BUFx6f_ASAP7_75t_L)
                   143.1   38.3  847.3 v _63128_/C (OR3x1_ASAP7_75t_L)
                                  5.5   slack (MET)

Five runs followed, each from synthesis or from the clock tree, each judged
at the routed layout with the whole sign-off and the project's own scripts.

Changes and their reasons
-------------------------

1. The learned index that selects the held total is taken as registered,
   and the gradient select and the two carry vectors of the eastbound add
   are kept nets, so that synthesis leaves the select in the last two gates
   of the add (``a558959``). Synthesis takes the west pins as early as
   registers and had pushed the late select into the carry chain. At
   synthesis the worst path from a west pin moved from +77.7 to +174.9 ps.
   After the clock tree the worst path came from ``east_total_sum[3]``
   through the zero detect and the whole select (+6.0 ps, three hold
   buffers on the pin and an OR5x1 at 110 ps of slew). This run was stopped
   at global routing.
2. The total from the east pins enters the total hold's select in its last
   gate, behind the registered 31-way select, and repair after the tree and
   after global routing aims at 25 and 10 ps (``1b902a0``), since the freeze
   run lost 8 ps between the tree and routing. The routed layout signed off
   everything but ``record`` with +23.1 ps of setup and +10.4 ps of hold.
   Its Liberty views, abutted in pairs, met westbound setup by only +17.5
   ps: the mode register ``east_end`` (SDFHx1, 102 ps of slew) drove the
   west total outputs' select over one BUFx5 with 39 loads, so the sender
   took 370 ps after its mean clock arrival.
3. The west total outputs select on their own copy of ``MODE.east_end``,
   registered from the mode bits' next value beside the outputs
   (``90cb21f``). ``make signoff`` then gave SIGNOFF PASS with every own
   script passing: setup +24.6 ps, hold +7.6 ps, and a row that tolerates
   -79.5 to +66.5 ps of neighbour skew (views committed in ``dda3469``). Its
   worst setup path still ran over one net of 212 ps: from
   ``east_ring_start`` through the mode-write decode into the total hold's
   select, whose index fans out to 45 loads. Twelve nets above 150 ps lay on
   setup paths within 50 ps of the worst.
4. The total hold's select takes ``MODE.west_end`` as registered too, so the
   update uses the index held two cycles before it (``976a81b``), and the
   flow keeps every net under 150 ps of slew (``0b09ac5``). The routed layout
   signed off with +30.3 ps of setup and +11.8 ps of hold and no net above
   150 ps on the near-critical paths, but two own scripts failed. The scan
   check took the repair's scan_en tree, a chain of 66 buffers, for a loop.
   The model-accuracy check found ``east_total_valid`` 17.9 ps off at SS:
   the repair had left that input without a buffer beside its pin, and its
   first cell stood 30 um away, so the neighbour saw the wire, which a
   Liberty pin capacitance does not model.
5. Every switching port now gets its own buffer beside the pin unless its
   only cell is a buffer within 5 um, and the port buffers and pin nets are
   dont_touch for the repairs that follow (``d9d6143``).

The routed layout of ``d9d6143`` gave SIGNOFF PASS in ``make signoff
SIGNOFF_ARGS=--record``, with every own script and its negative test passing
(make exited 0). Global routing ended with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              305020        105823           34.69%             0 /  0 /  0
   M3              405683        208109           51.30%             0 /  0 /  0
   M4              311490         40649           13.05%             0 /  0 /  0
   M5              306803         70712           23.05%             0 /  0 /  0
   M6              229205          6655            2.90%             0 /  0 /  0
   M7              237845          3034            1.28%             0 /  0 /  0

Worst paths by group, func mode, from ``scripts/report_paths.tcl`` on the
routed database and its SPEF, one corner a session (slack in ps):

.. code-block:: text

   setup at SS
     input to register            68.2  west_gradient_tap[0] -> chain_total_zero$_DFF_P_/D
     register to register         30.5  u_matrix_fir.output_position[0].tap[2].u_product_ll.partial_product[0].one$_DFF_P_/QN
                                        -> u_matrix_fir.output_position[0].tap[2].held_ul[13]$_DFF_P_/D
     register to macro           258.6  u_config_ring.packet_count[4]$_SDFFE_PN0P_/QN -> u_capture.u_capture_ram0.u_macro/ce_in
     register to clock gate      122.0  u_config_ring.pending_count[3]$_SDFFE_PN0P_/QN -> u_tap_bank.filter[0].u_tap_gate.u_icg/ENA
     macro to register           394.0  u_capture.u_capture_ram0.u_macro/rd_out[2] -> east_ring_data[2]$_DFF_P_/D
     register to output          183.3  north_valid$_SDFF_PN0_/QN -> north_valid
   setup endpoints within 50.0 ps of the worst (30.5 ps): 44
   nets on them above 150.0 ps of slew: 0

   hold at FF
     input to register            10.9  east_total_valid -> u_gradient_chain.returned_valid$_DFF_P_/D
     register to register         11.5  tap_ul[27]$_SDFFE_PN0P_/QN -> ...partial_product[3].two$_DFF_P_/SI
     register to macro            12.5  south_word0[1]$_DFF_P_/QN -> u_skew_aligner.u_align_ram0.u_macro/wdata_in[1]
     register to clock gate      128.4  u_config_ring.reset_n$_DFF_P_/QN -> u_config_ring.u_config_gate.u_icg/ENA
     macro to register           181.4  u_skew_aligner.u_align_ram1.u_macro/rdata_out[1] -> east_overlap_path1[1]$_DFF_P_/D
     register to output           49.9  east_ring_data[1]$_DFF_P_/QN -> east_ring_data[1]

The path from the west pins through the gradient select and the add, one
cycle by architecture, now has +68.2 ps, and no input or output path limits
the block. The worst setup path is inside a FIR product and passes no net
above 150 ps of slew.

In the shift mode ``scan_en`` is timed as a south input at 5.5 ns of the
10 ns period. It reaches 3,096 endpoints (3,089 scan flops and the SE pins
of the seven clock gates):

.. code-block:: text

   shift SS  scan_en setup: 3096 endpoints (7 clock gate SE pins), worst 2213.8 ps at north_sample[20]$_SDFF_PP1_/SE
   shift SS  scan_en hold: 3096 endpoints (7 clock gate SE pins), worst 54.2 ps at south_word1[2]$_DFF_P_/SE
   shift FF  scan_en setup: 3096 endpoints (7 clock gate SE pins), worst 3198.4 ps at u_total_hold.ahead_enable[95]$_SDFF_PN0_/SE
   shift FF  scan_en hold: 3096 endpoints (7 clock gate SE pins), worst 18.8 ps at south_word1[2]$_DFF_P_/SE

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - RTL freeze (``709661e``)
     - after closure (``d9d6143``)
     - source
   * - setup slack, func SS
     - +5.9 ps
     - +30.5 ps
     - sign-off
   * - hold slack, func FF
     - +6.5 ps
     - +11.5 ps
     - sign-off
   * - setup slack, shift SS
     - +4,293 ps (``scan_en`` held by case analysis)
     - +2,216 ps (``scan_en`` timed)
     - sign-off
   * - TNS, setup and hold
     - 0
     - 0
     - sign-off
   * - global-route overflow
     - 0
     - 0
     - global route
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0
     - sign-off
   * - placed cells (synthesised)
     - 51,800 (49,812)
     - 53,173 (49,465)
     - sign-off
   * - utilisation, routed
     - 57.7%
     - 58.6%
     - sign-off
   * - die area
     - 12,947.6 um2
     - 12,947.6 um2
     - sign-off
   * - clock skew over the flops, SS
     - 35.9 ps
     - 27.1 ps
     - sign-off
   * - power at the workload, TT
     - 48.7 mW
     - 49.0 mW
     - sign-off
   * - IR drop, worst rail
     - 1.32%
     - 1.32%
     - sign-off
   * - SLVT share
     - 0.9%
     - 1.5%
     - own SLVT script
   * - worst model arc, SS / TT / FF
     - no views
     - 4.17 / 2.79 / 1.97 ps
     - own model-accuracy script
   * - neighbour skew tolerated
     - no views
     - -83.6 to +78.3 ps
     - own row-timing script

ECO stage
---------

No post-route ECO stage was added. After the last run the worst setup slack
is +30.5 ps at SS and the worst hold slack +11.5 ps at FF, with
no router or DRC violation, so there is nothing for sizing or buffering on
the routed database to fix and no margin below 5 ps to restore. The stage
belongs in the flow once a late violation needs it.

Not checked
-----------

The shift mode's hold at FF and every path into a memory rest on the
memories' typical-only views with a 10% derate, so they are estimates. The
DRC deck ran on 36 of the die's 153 windows.
