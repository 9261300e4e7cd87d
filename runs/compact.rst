Compact part
============

The compact part is the function of metal revision 2 at 888 ps in an outline
of 73.98 by 147.96 um (10,946 um2), 15% less than the 12,947.6 um2 of the
1.125 GHz part, with the limits, budgets, uncertainty and derates of that
part and the outline goal at 11,000 um2.

First measurement
-----------------

The routed base layers of the 1.125 GHz part (``build/flow``, the layout of
releases 1.2 and 1.3) were read by ``scripts/report_area.tcl`` on
``5_place.odb``, ``7_groute.odb`` and ``6_final.odb``, against the
synthesised netlist, with the global-route log for the usage by layer.

Global routing carries the load on M2 and M3. M4 and M5 are at 13% and 24%,
and M6 and M7 are almost empty, so a smaller outline has room above M3.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              304755        106383           34.91%             0 /  0 /  0
   M3              405683        208661           51.43%             0 /  0 /  0
   M4              311490         41307           13.26%             0 /  0 /  0
   M5              306803         72739           23.71%             0 /  0 /  0
   M6              229205          6397            2.79%             0 /  0 /  0
   M7              237845          2739            1.15%             0 /  0 /  0

At placement the multiplier array (``u_matrix_fir.output_position``, 53% of
the cell area) and the FIR sums (``u_matrix_fir.position_sum``, 19%) are the
densest units, but no bin of 10 by 10 um goes above 0.650 against the target
density of 0.64, and the core as a whole stands at 0.557. The array is not
confined to the middle third: it holds 74% of the cells in the channels of
the macro row. After the clock tree the densest bins lie along the west edge
from 50 to 130 um (0.67 to 0.77), because 716 of the 1,770 hold buffers stand
within 10 um of the west input pins. About 1,400 um2 of rows in the
north-east and north-west corners are left almost empty.

From synthesis (5,744.8 um2) to routing (6,383.0 um2) the flow adds 638.2
um2, 11.1%:

.. list-table::
   :header-rows: 1

   * - kind
     - count
     - area (um2)
   * - scan flops, in place of the synthesised flops
     - 3,090
     - +225.2
   * - repair buffers
     - 2,744
     - +241.8
   * - synthesis buffers removed by the repair
     - 2,014
     - -166.2
   * - hold buffers
     - 1,770
     - +129.0
   * - spares and their ties
     - 936
     - +101.6
   * - clock tree
     - 238
     - +58.4
   * - port buffers
     - 356
     - +26.0
   * - scan-enable tree
     - 145
     - +18.1
   * - resized cells and scan-out buffers
     -
     - +4.4

The 5.5 points of the core that the flow adds take the compact part from
63.7% at synthesis to about 70%, which sets its placement density (0.66) and
its ceiling of placed utilization (74%).

Placement and global route
--------------------------

The part was built by ``make compact`` with the flow files of ``9a4814e``
(the first build). Its first placement, from the same files before the fix
below, stopped in the spare groups:

.. code-block:: text

   Error: place.tcl, 14 spares: no free place for a group within 24.00 um of (73.50, 0.41)

The south pins stand closer in the narrower outline, so their keep-out bands
merge into one from 19.1 to 54.2 um and leave gaps of 2.6 um between the
others, and the channels beside the macros are 3.2 um narrower. A group in
four rows is 2.7 um wide, so no group could stand within the 14 um of
coverage of the south-east corner under the east capture memory. Groups may
now take up to six rows in the compact part (``spare_group_max_rows``; four
in the other parts, whose spare grid is unchanged). The second placement
gave 46 groups on a grid of 5 by 10 at 14.80 by 14.74 um and 4 more for
coverage, with the farthest row point 13.33 um from a group.

.. code-block:: text

   spares: 46 groups on a grid of 5 by 10 at 14.80 by 14.74 um, 4 added for coverage; farthest row point 13.33 um from a group

At placement the cells fill 0.679 of the free rows (6,168.8 um2 in
9,085.5 um2) and 67.8% of the core. Global routing overflowed on no layer,
so it wrote no congestion report. M2 and M3 carry 42% and 56%, 7 and 5
points more than in the 1.125 GHz part.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              250428        104382           41.68%             0 /  0 /  0
   M3              337052        190154           56.42%             0 /  0 /  0
   M4              258169         44116           17.09%             0 /  0 /  0
   M5              256842         69282           26.97%             0 /  0 /  0
   M6              192577          5510            2.86%             0 /  0 /  0
   M7              201115          3733            1.86%             0 /  0 /  0
   Total          1496183        417177           27.88%             0 /  0 /  0

Setup at SS in the flow's stage reports, against the same stages of the
1.125 GHz part (base layers), in ps:

.. list-table::
   :header-rows: 1

   * - stage
     - 1.125 GHz part
     - compact part
   * - placement (ideal clock)
     - +62.4
     - +68.2
   * - clock tree, after repair
     - +31.4
     - +35.1
   * - global route, after repair
     - +11.2
     - +19.1
   * - detailed route (flow's estimate)
     - +30.9
     - +32.3
   * - sign-off
     - +35.0
     - +37.8

The compact part kept the offsets of the 1.125 GHz part from placement to
routing within 8 ps at each stage, so it was routed without a change.

Routing and sign-off
--------------------

Detailed routing ended with no violation (8,495 in the first iteration). The
stage times were placement 277 s, clock tree 78 s, global route 342 s and
detailed route 1,520 s. Sign-off of the first build on its routed database
(``signoff run signoff/tonbridge_sbr_compact.toml``, before its views were
built) passed every check except ``rebuilt`` and ``record``:

.. code-block:: text

   slack setup/func/SS | 0.037799 ns (at least 0), west_gradient_tap[0] to east_gradient_sum[9]$_DFF_P_/D
   slack hold/func/FF | 0.006253 ns (at least 0), u_total_hold.ahead_enable[406]$_SDFF_PN0_/QN to u_total_hold.ahead_negative[25]$_DFF_P_/SI
   ir drop/VDD | 1.0036 % (at most 2), 7.02 mV at hold6463 (42.417, 31.86)
   ir drop/VSS | 0.97786 % (at most 2), 6.85 mV at clock_macro_buffer_0 (42.444, 32.13)
   power total | 49.2 mW on the run test=workload, mode func, corner TT
   goals die_area_um2 | 10946 (at most 11000)

The limiting setup path is the gradient add from the west pins, as in the
1.125 GHz part, and the limiting hold path a scan shift path at FF. The
drop is lower than the 1.31% of the 1.125 GHz part, because the M9 pairs
stand 16.38 um apart instead of 18 um.

South pin order
---------------

The own pin-match check on the views of the first build, with the order of
the 1.125 GHz part's LEF as reference, failed on the south edge:

.. code-block:: text

   FAIL pin order: 14 of the 52 pins on the south edge are out of the reference's order, first at position 6 holds south_path0_sample[0] in the LEF and scan_in[2] in the reference LEF

The ends of the eight scan chains stand under eight columns of the die
width, and the two sample buses either side of the centre at a fixed pitch
of 0.96 um, so the two sets interleave. On the narrower die the columns
moved 6.5 um less than the buses' ends, and seven scan pins traded places
with a sample pin. Each layer alone kept its order. The floorplan stage now
lays out the south edge on the width of the 1.125 GHz part and scales every
offset to the die (73.98 / 80.46), so the order is that of the 1.125 GHz
part and the samples stand 0.88 um apart. The base layers of the 1.125 GHz
part and the grade, whose width is 80.46 um, are unchanged. A scratch
rebuild of the base layers with the flow of ``9a4814e`` gave a DEF identical
to that of release 1.3.

The second build (``50d33a7``) placed and routed as the first, within a few
ps at each stage:

.. list-table::
   :header-rows: 1

   * - stage, setup at SS / hold at FF (ps)
     - first build
     - second build
   * - placement
     - +68.2 / -14.3
     - +56.8 / -14.2
   * - clock tree, after repair
     - +35.1 / +9.7
     - +34.4 / +10.9
   * - global route, after repair
     - +19.1 / +9.5
     - +17.4 / +9.7
   * - detailed route (flow's estimate)
     - +32.3 / +6.3
     - +39.5 / +8.4
   * - sign-off
     - +37.8 / +6.3
     - +40.0 / +8.4
