Placement at TAPS 7
===================

The run took the RTL at ``TAPS`` 7 through synthesis, floorplan, power grid,
scan swap and placement (make ``place``, eight threads), then ran the
constraint and floorplan checks and an early sign-off on the placed database.

Die size
--------

Synthesis gives 5,599.4 um2 of cells and 1,170.4 um2 of macros, which at 54%
need a core of 12,537 um2. The core spans the die's width and stops one row
short of the south and north edges, so ``W (2W - 0.54) = 12,537`` gives
``W = 79.31`` um. Rounded up to a multiple of 0.27 um, the die is 79.38 by
158.76 um and the utilisation at the floorplan is 53.9%.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesised cells
     - 48,604 (2,870 flops, 7 clock gates, 4 macros)
   * - placed cells
     - 48,637, no SLVT
   * - utilisation, floorplan and placed
     - 53.9%, 56.4%
   * - setup WNS and TNS, SS
     - +39.4 ps, 0
   * - setup WNS, FF
     - +284 ps
   * - hold WNS and TNS, FF
     - -14.0 ps, -1.79 ns
   * - scan
     - 8 chains of 358 and 359 flops
   * - global route estimate
     - 23% usage, no overflow
   * - stage times
     - synthesis 27 s, floorplan 9 s, grid 1 s, scan 1 s, placement 223 to 271 s
   * - early sign-off
     - lock, placement (taps), sdc, constrained and exceptions pass

Worst setup paths at SS, from the placement report:

.. code-block:: text

   Startpoint: u_config_ring.west_end$_SDFFE_PN0P_
   Endpoint: tap_ul[33]$_SDFFE_PN0P_
      4    3.7   51.1   74.1   74.1 v u_config_ring.west_end$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     17   14.3   36.2   38.4  286.5 ^ place1361/Y (BUFx6f_ASAP7_75t_L)
     23   19.2   45.7   39.5  329.9 ^ place1360/Y (BUFx6f_ASAP7_75t_L)
                             784.8   data arrival time
                      -36.8  824.2   library setup time
                              39.4   slack (MET)

   Endpoint                               Required  Actual   Slack
   east_gradient_sum[10]$_DFF_P_/D        832.24  784.43   47.81 (MET)
   west_total_sum[15] (output)            551.00  336.71  214.29 (MET)

The worst path runs from the ``west_end`` mode bit through two buffers of 17
and 23 loads into the tap update (index select, clamp and write-or-update
mux), about 22 levels. The second is the one-cycle gradient add from the west
pins (design review R12), at +47.8 ps with an ideal clock. The third family is
the carry-propagate add of the 14-term product sum, at +54.2 ps.

Hold misses are at the aligner RAM inputs, whose Liberty asks for hold, and on
inputs with a minimum delay of 0. They are left to hold repair after the clock
tree.

Diagnosis and next step
-----------------------

The placed timing meets the period with an ideal clock, within 5% of the
period, as the trial netlist asked. The margin of about 40 ps is smaller than the skew that the
tree will add. Registering the decoded update enable of the tap bank would take
the mode-bit fan-out off the worst path, and is the first RTL change to make
if the tree's skew uses up the margin.

What was not checked: clock tree, routing, parasitics from extraction, the
fakeram models beyond their typical view (the macro timing is an estimate),
and IR drop beyond the flow's own estimate (0.86% at 45 mW, with an assumed
25% activity).
