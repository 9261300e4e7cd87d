Integration
===========

The chip places 32 instances of ``tonbridge_sbr`` in a row for each
tributary, abutted from west to east, 128 instances in all. Every instance is
the same macro, built with the same ``TAPS``. Instance ``k``, counted from
the west, receives positions ``2k`` and ``2k+1`` of every 64-sample block of
both converters of its tributary. Ports, registers and cycle timing are
defined in Interface.

The figures in this chapter come from the build of release 1.1 (runs,
"Release 1.1"), from the sign-off command and the project's own scripts on
the routed database of metal revision 1, except where a passage names
release 1.0. Sections Speed grade 1250 and Compact part give the figures of
those parts' own builds.

Abutment
--------

The macro is 80.46 um wide and 160.92 um tall, and the instances of a row
stand at a pitch of 80.46 um with the same orientation, so a row is
2,574.72 um long. Every west pin has its ``east_`` partner at the same offset
and on the same layer, so the east pins of one instance meet the west pins of
the next without routing. The side pins lie on M4 and M6 between 52 and 128
um above the south edge, in the order overlap, ring, sign, gradient and
total. The south edge carries the converter samples, the clock, the reset and
the scan ports on M7, and the north edge the output samples. Pin Order lists
every pin with its edge, layer, offsets and size, written from the routed
database. The supply straps on M8 reach both side edges at matched offsets in
the same way, so the grids of a row join.

The chip delivers the words of one block to every instance of a row at the
same edge, with the same ``south_frame``. The overlap and sign timing relies
on it, because every instance processes a block in the same cycles. For the
same reason ``SKEW0`` and ``SKEW1`` have one value per path for the whole
row.

What the chip provides
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - connection
   * - overlap and sign return
     - the east end's ``east_overlap_*`` and ``east_sign_*`` outputs, valid
       bits included, pass through exactly one register on ``clk_core`` to
       the west end's ``west_overlap_*`` and ``west_sign_*`` inputs
   * - ring controller
     - sits at the west end, drives the west end's ``west_ring_*`` inputs
       and reads the responses from the east end's ``east_ring_*`` outputs
   * - clock
     - ``clk_core`` from the chip's clock spine to the pin at the southwest
       corner of each instance
   * - reset
     - ``rst_core_n``, synchronous to ``clk_core``
   * - tied inputs
     - the west end's ``west_gradient_*`` inputs and the east end's
       ``east_total_*`` inputs, which these instances ignore, are tied to 0
   * - open outputs
     - the west end's ``west_total_*`` outputs and the east end's
       ``east_gradient_*`` outputs
   * - scan
     - ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` of every instance
       to the chip's test controller

The west end needs positions 58 to 63 of the previous block, which are the
east end's positions 62 and 63 and the two fields that it forwards. For the
block whose aligned word is in cycle ``a``, the east end drives field ``i``
in cycle ``a + i``. The return register delays it by one cycle, and the west
end samples it at edge ``a + 2 + i``. One cycle is one block of 64 samples,
and ``a + 1`` is the cycle of the next block's aligned word, so this is
exactly when the west end samples field ``i`` of the next block (Interface,
section Overlap). The return register is therefore the only register on the
path. It spans the length of the row and must meet the west and east budgets
on both sides. The signs return in the same way (Interface, section Sign
relay).

The ring has no timing relation to the data. The return from the east end to
the controller can be registered as often as the chip's floorplan needs,
because responses arrive in the order in which the packets were sent.

Port delays count from the mean clock arrival inside each instance. A
difference between the clock arrivals at two abutted instances is taken from
the budgets of the paths between them, so the chip's spine must deliver the
clock to the instances of a row with matched arrival (section Neighbour
timing).

Clock
-----

``clk_core`` enters at the pin 0.59 um from the southwest corner on M7. The
tree inside the macro starts with a trunk on M6 and M7 and reaches 3,089
flops, 52 spare flops, seven clock gates and the six clock pins of the four
memories. The
chip's spine balances the instances to the pin and must allow for the
macro's own insertion delay, which the Liberty views carry as the clock's
latency to the registers:

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival at the registers
     - latest arrival, macro pins included
     - skew over the flops
     - skew with the macro pins
   * - SS
     - 189.7 ps
     - 220.9 ps
     - 37.3 ps
     - 44.5 ps
   * - TT
     - 149.1 ps
     - not measured
     - not measured
     - not measured
   * - FF
     - 128.2 ps
     - 150.2 ps
     - 29.7 ps
     - 29.7 ps

The memories are clocked 17 to 27 ps before the registers' mean at SS
(Specification, section Clocking). The port budgets count from the mean
arrival, and every register on a port path lies within 11.8 ps of it at SS
and FF.

Neighbour timing
----------------

Two instances abutted in OpenSTA on their Liberty views, with the 4 fF of the
specification on every neighbour net and the clock at both pins at the same
arrival, meet every neighbour path. The check is ``make check-row-timing``.

.. list-table::
   :header-rows: 1

   * - path
     - worst slack
     - at
   * - eastbound setup at SS
     - +105.6 ps
     - ``west_gradient_tap[1]``
   * - westbound setup at SS
     - +127.6 ps
     - ``east_total_sum[6]``
   * - eastbound hold at FF
     - +69.6 ps
     - ``west_ring_data[0]``
   * - westbound hold at FF
     - +92.1 ps
     - ``east_total_valid``

The 310 ps budgets of the two sides are each met, but their sum is not the
period: each side keeps its inside delay within the period less the other
side's budget. The row therefore holds only while the two inside delays add
up to less than the period, which this check shows for the worst pair of
paths. The clock skew between neighbours that the row tolerates is
69.6 ps with the eastern instance's clock later than the western one's,
bound by eastbound hold at FF, and 92.1 ps with it earlier, bound by
westbound hold at FF. The spine must deliver the clock to neighbours within these
figures, less the chip's own uncertainty.

Row configuration
-----------------

The ring packets, counts and broadcast rules are given in Interface, section
Configuration ring. In a row of 32 they take these values.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - access
     - count ``C`` in the header
   * - addressed packet to instance ``k``
     - ``k``
   * - broadcast write to the whole row
     - 31, so that every instance performs it at the same edge

After a reset of the row, the firmware writes ``SKEW0``, ``SKEW1``, ``STEP``
and the taps by broadcast writes. ``MODE`` is written by an addressed write
to each instance, because it holds the end bits: ``west_end`` in instance 0,
``east_end`` in instance 31, and 0 in the others. The firmware then sets
``MODE.run`` in instance 0. A step change is a broadcast write of ``STEP``
inside the procedure for cross-tap writes.

The procedures for cross-tap writes, for recovery after a reset of one
instance and for arming a capture of the row are given in Interface, section
Procedures.

Latency
-------

The latency from the south pins to the north pins is 12 cycles at minimum
skew in every instance (Interface, section Output timing and latency).
Because the chip delivers each block to every instance at the same
edge, the 128 outputs of one block leave the rows in the same cycle and can
be merged by sample index.

Port budgets
------------

The budgets are the macro's own constraints, counted from its mean clock
arrival. The chip times each abutment, the return register and every other
chip path with the macro's Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 32 28 20 20

   * - ports
     - chip side
     - ``func`` (888 ps)
     - ``shift`` (10 ns)
   * - ``west_*``, ``east_*``, in and out
     - neighbour, return register, ring controller, ties
     - 310 ps
     - 3.5 ns
   * - ``south_*``, ``rst_core_n``, ``scan_en``, ``scan_in``
     - converter interface, reset, test controller
     - 490 ps
     - 5.5 ns
   * - ``north_*``
     - timing recovery
     - 445 ps
     - 5.0 ns
   * - ``scan_out``
     - test controller
     - 445 ps
     - 5.0 ns

Inputs are assumed driven by ``BUFx2_ASAP7_75t_R`` and ``clk_core`` by
``BUFx4_ASAP7_75t_R``. Outputs are sized for 4 fF at the west and east
edges and 10 fF elsewhere.

Reset and scan
--------------

``rst_core_n`` is synchronous to ``clk_core`` and active low. It passes two
registers under its pin before it acts, and one edge in reset is the minimum
(Interface, section Reset). The chip can drive it from one synchroniser per
row.

The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]`` with
``scan_en`` on every scan flop and on the test enable of every clock gate.
Their lengths are 386 or 387 flops. Every chain flop is an ``SDFHx1``, which
has only a QN output and stores the inverse of its scan input, and the
stitching joins each QN to the next flop's scan input, and the last QN to
``scan_out[i]``, through buffers alone. Each flop therefore inverts: a chain
of even length shifts out ``scan_in[i]`` as it entered, and a chain of odd
length shifts out its inverse. The chains of each part, traced from their
ports (runs, "Release 1.5", section Scan chain polarity), are:

.. list-table::
   :header-rows: 1
   :widths: 40 38 22

   * - part
     - lengths of chains 0 to 7
     - chains that invert
   * - 1.125 GHz part, metal revision 1
     - 386 386 386 387 386 386 386 386
     - 3
   * - 1.125 GHz part, metal revision 2
     - 386 386 386 387 387 386 386 386
     - 3 and 4
   * - speed grade 1250
     - 386 387 386 386 386 387 386 386
     - 1 and 5
   * - compact part, release 1.5
     - 387 387 387 387 386 387 387 387
     - all but 4

The chip's test controller shifts at 100 MHz with the shift mode's budgets,
and must change ``scan_en`` only between clock edges at least 11 functional
periods (9.77 ns) apart (Specification, section Test). The chains of a row
are independent, so the controller can concatenate them or drive them in
parallel. It allows for the inversion of each chain of odd length, both in
the data that it expects at that chain's ``scan_out`` and in the data that a
concatenation passes from that chain to the next.

``scan_en`` drives a buffer tree of three levels that the flow plans from
the 3,096 enable pins (3,089 scan flops and 7 clock gates): a root buffer
beside the pin, 16 branch buffers and 128 leaf buffers of 24 or 25 pins
each, grouped by location. The repair buffers the root net, which spans the
die, so an enable pin lies 4 or 5 buffers from the pin. In the shift mode
``scan_en`` has +4,059 ps of setup at SS and +65.1 ps of hold at FF. The spare flops are on no chain, and their scan
enable is tied low.

Power
-----

The supply pins are the M8 and M9 straps of the grid, VDD and VSS, which
cross the whole die:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - first VSS / VDD strap centre (um)
   * - M8
     - horizontal
     - 0.6
     - 5.4
     - 2.27 / 3.43 from the south edge
   * - M9
     - vertical
     - 1.6
     - 18.0
     - 4.00 / 6.64 from the west edge

The chip's grid joins the M9 straps from above. The macro's own static drop
at the workload's power is 1.31% of VDD from its supply pins (the
specification's limit is 2% per rail), and the chip must budget the drop of
its own grid on top of it.

The power at the bench's sustained workload (4 samples per cycle) is
49.3 mW at TT, of which 18.2 mW are the memories. The memories'
figures are estimates, because the kit's views are typical only and carry
no real layout:

.. list-table::
   :header-rows: 1

   * - memory
     - count
     - specification's figure
     - kit view, clock pin
     - kit view, other input
     - kit view, leakage
   * - ``fakeregfile_64x64``
     - 2
     - 1.0 mW each
     - 1.345 pJ per edge, two clock pins
     - 0.013 pJ per transition
     - 128.9 uW
   * - ``fakeram7_256x32``
     - 2
     - 1.8 mW each
     - 1.345 pJ per edge
     - 0.013 pJ per transition
     - 128.9 uW

Sign-off adds the specification's figure to the kit view's power for each
memory (Specification, section Power grid).

Metal revisions
---------------

The macro is built as base layers followed by metal revisions. Every
revision after the base changes only the metal and via layers, so a chip can
take a fix without new base masks. ``STATUS[15:12]`` reads the metal
revision (Interface, section Registers). Each bit comes from a tie-high and
a tie-low cell that stand side by side in the base layers, and metal joins
the bit to one of them.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 56

   * - revision
     - ``STATUS[15:12]``
     - ``STATUS[6]``
     - made from
   * - 0
     - 0
     - reads 0
     - the base layers alone (never released)
   * - 1
     - 1
     - reads 0
     - the routed base; bit 0 moves to its tie-high cell (release 1.1)
   * - 2
     - 2
     - saturation flag
     - the routed revision 1; bit 0 back on its tie-low cell, bit 1 on its
       tie-high cell, and the flag built from spare cells (release 1.2)

``STATUS[6]`` is set when a valid north word carries a sample that
saturation forced, and any write to ``STATUS`` clears it (Interface, section
Registers). Firmware that calibrates from captured frames clears the flag,
captures, and sends the ``STATUS`` read at least ``11 + SKEW`` cycles after
a ``CAPTURE`` read of the same instance that returned done (``SKEW`` the
larger of ``SKEW0`` and ``SKEW1``). The flag is set at the edge that
registers a sample's result, ``12 + SKEWp`` cycles after the sample
(Interface, section Output timing and latency). With capture word 0 sampled
at edge ``m``, ``CAPTURE`` reads done from cycle ``m+512`` (Interface,
section Capture), but the last captured word, sampled at edge ``m+511``,
reaches the flag only at edge ``m+523+SKEW``. A set flag means that at least
one result registered between the clear and the read clipped. That includes
the results of samples from before the frame, which are still in the
pipeline when the flag is cleared or the capture starts. Firmware must not
rely on the flag in a chip that reads a revision below 2.

The base layers hold spare cells for later fixes (Specification, section
Spare cells). There are 52 groups of 16 cells, 832 spares in all, which is
about 1.5% of the placed cells. Each group holds three inverters, two
buffers, two NAND2, two NOR2, one each of AOI21, AOI22, OAI21, OAI22, an
AO22 that serves as a multiplexer, one XOR2 and one scan flop clocked from
the tree. The groups stand on a grid of about 16 by 16 um, so that every
register lies within 15 um of a group, and none is in a pin band or in the
channel beside a memory's pin edge. Their inputs are tied low through tie
cells of their own group, and their outputs are open.

Revision 2 uses 37 spares in eight groups: the range decisions of each pair
of north samples are combined beside them (groups 48 and 51), the flag's
register and its next state stand between them at the north edge (group
49), ``band_valid`` is buffered beside its register (group 32), and the
decode of a write to ``STATUS``, the change of ``write_allowed`` and the
read data bit stand in the ring (groups 19, 23, 24 and 29). The flag's
register joins scan chain 4 by metal, which lengthens that chain from 386 to
387 flops and so makes it invert (section Reset and scan): chain 4 shifts out
``scan_in[4]`` unchanged in revision 1 and inverted in revision 2. The spares
left after revision 2 are:

.. list-table::
   :header-rows: 1

   * - kind
     - inverter
     - buffer
     - NAND2
     - NOR2
     - AOI21
     - AOI22
     - OAI21
     - OAI22
     - AO22
     - XOR2
     - scan flop
   * - left of 52 groups
     - 153
     - 100
     - 94
     - 92
     - 50
     - 52
     - 50
     - 51
     - 50
     - 52
     - 51

A metal revision is made as follows:

#. The fix is written as a patch to a copy of the RTL
   (``eco/revision_N_rtl.patch``), with ``METAL_REVISION`` in
   ``tonbridge_sbr`` raised by one, and the testbench's revision constant
   in a patch of its own. The committed RTL and testbench keep building the
   revision before. The model and the case generator take the revision as
   an argument, and the revision's cases stand in ``tests/cases/revision_N``.
   ``make eco2-source`` applies the patches in ``build/eco2/source``.
#. The patch on the layout is written under ``eco/`` with the commands of
   ``flow/eco_commands.tcl``: ``eco_cell`` and ``eco_net`` find a cell or a
   net, ``eco_new_net`` makes a net, ``eco_connect`` and ``eco_disconnect``
   move one pin, and ``eco_move_driver`` moves a net from one driving pin to
   another. Spare cells are taken off their tie net and joined to the nets
   of the fix, and the revision bits that change move to the other cell of
   their pair.
#. ``make eco2`` reads the routed layout of the revision before, applies the
   patch, and stops if any cell was added, removed or moved, or if a touched
   net has wires above M5. It routes the touched nets alone on M2 to M5 and
   holds every other wire, so that M6 to M9 and the vias V5 to V8 stay
   exactly as they were, and it stops if any held wire changed. It writes
   the database, netlist, DEF and GDS of the revision under ``build/eco2``,
   with the slack before and after and the list of spares used. It also
   synthesises the patched RTL for equivalence.
#. ``make signoff`` judges the revision with its own configuration
   (``signoff/tonbridge_sbr_revision_2.toml``), with the layout of the
   revision before as the start of its frozen table (base layers, pins, pin
   order, outline, clock tree, and the held layers).

Revision 1 was made before the stage above existed: its ECO stage
(``flow/eco.tcl``) removes every signal wire and routes the block again, so
revision 1 changes every metal mask. It stays as it is so that release 1.1
rebuilds exactly.

Hand-off views
--------------

``make views`` builds every view from the routed database into
``build/views``, and ``make signoff`` builds them before sign-off. The LEF
and the Liberty files are also kept under ``views/``, and sign-off checks
that the committed copies equal the rebuilt ones.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - view
     - file
     - contents
   * - LEF
     - ``tonbridge_sbr.lef``
     - abstract of class BLOCK with the die outline, every signal pin with
       its shapes and layer, VDD and VSS on their M8 and M9 straps, and
       obstructions over the rest of M1 to M9
   * - GDS
     - ``tonbridge_sbr.gds``
     - layout as signed off. The kit ships no layout of the memories, which
       stand as references to their cells.
   * - Liberty at SS, TT and FF
     - ``tonbridge_sbr_ss.lib`` and so on
     - timing model of the ports with the slew or load limit of each pin,
       each corner written in a session with only that corner loaded and
       without the clock's driving cell
   * - gate netlist
     - ``tonbridge_sbr.v``
     - routed Verilog netlist with scan inserted
   * - SPEF
     - ``tonbridge_sbr_ss.spef`` and so on
     - parasitics extracted from the routed layout. The kit has one set of
       extraction rules, so the three files hold the same extraction.
   * - SDC
     - ``tonbridge_sbr.sdc``
     - constraints for ``func`` and ``shift`` in plain numbers, with the
       port budgets counted from the register nearest the mean clock
       arrival at each corner (``SIGNOFF_CORNER``, ``SIGNOFF_MODE``)
   * - pin order
     - Pin Order
     - every pin with its edge, layer, offsets and size (``make pin-order``)

The Liberty's checks and clock-to-output arcs already hold the macro's 5%
OCV and the 10% derate of the memories, so the chip sets the derate of
``tonbridge_sbr`` itself to 1.0. Every output has a late and an early
clock-to-output arc, and the early arc carries ``sdf_cond : "early"``.

The pin limits in the table below come from ``make views`` on the routed
database of release 1.0, and the accuracy figures from the views of metal
revision 2. The committed views set each limit at least 0.05 below the
largest value found, and their limits span 319.40 to 319.88 ps of slew and
25.60 to 92.09 fF over the three corners, as in release 1.1.

Pin limits
~~~~~~~~~~

Every input of the Liberty views carries a ``max_transition`` and every
output a ``max_capacitance``, which differ by corner. They are the limits
that sign-off held the block to, which are the cell libraries' own: 320 ps
of slew at every cell pin, and the capacitance limit of each driver
(92.16 fF for ``BUFx2``, 46.08 fF for ``INVx1``). The 150 ps that the flow
keeps on every net is a target of the flow's timing repair, not a sign-off
limit, so it is not used.

An input's ``max_transition`` is the largest slew at the pin for which each
cell input on its net stays within its own limit. That is the port buffer's
320 ps, less the 0.1 to 0.5 ps that the wire from the pin adds. An output's
``max_capacitance`` is the largest load outside the macro for which its
driver stays within its capacitance limit, less the wire and pins that it
already drives, and for which every pin on the net stays within 320 ps of
slew. The slew binds at SS and TT and the capacitance at FF.
``flow/views_liberty.tcl`` finds the pins on each port's net and their
limits by query of the routed database and of the corner's cell libraries,
and searches each limit with the timer. It then times the block with every
port at its limit at once and stops if any pin in the block is over its own
limit. Each corner's Liberty session takes 1.5 to 3.5 minutes (about 7 for
the three), most of it spent reading the SPEF again for each trial of the
loads.

.. list-table::
   :header-rows: 1
   :widths: 40 18 14 14 14

   * - pins (driver or load on the net)
     - limit
     - SS
     - TT
     - FF
   * - ``clk_core`` (clock trunk buffer ``BUFx12f``)
     - ``max_transition`` (ps)
     - 319.54
     - 319.50
     - 319.45
   * - other inputs (port buffer ``BUFx2``)
     - ``max_transition`` (ps)
     - 319.63 to 319.93
     - 319.61 to 319.92
     - 319.59 to 319.92
   * - 145 outputs with only an SLVT ``BUFx2`` on the net
     - ``max_capacitance`` (fF)
     - 58.98 to 59.92
     - 87.02 to 88.83
     - 91.97 to 92.14
   * - ``east_sign[1]``, ``east_sign[3]``, ``west_total_tap[2]`` and
       ``west_total_valid``, whose SLVT ``BUFx2`` also drives logic
     - ``max_capacitance`` (fF)
     - 55.77 to 57.42
     - 84.55 to 86.25
     - 87.39 to 88.96
   * - 58 outputs driven by an LVT ``BUFx2`` of the repair
     - ``max_capacitance`` (fF)
     - 50.70 to 51.39
     - 76.73 to 78.96
     - 91.81 to 92.11
   * - ``east_gradient_hop`` and ``east_ring_data`` (LVT ``INVx1``)
     - ``max_capacitance`` (fF)
     - 25.76 to 26.03
     - 39.73 to 40.38
     - 45.76 to 46.04

Every output therefore takes at least twice the specification's load at
every corner. ``make check-views`` fails where a pin has no limit or a limit
that is not a positive number.

Model accuracy
~~~~~~~~~~~~~~

Each input's setup and hold check in the Liberty is a table over the data
pin's transition and the clock pin's transition, from 5 to 320 ps, measured
on the routed block at each pair with the sign-off derates and no driving
cell. Each clock-to-output arc, late and early, is a table over the clock
pin's transition and the load, anchored to the block's derated arrival at
each clock transition and the specification's load. Inputs carry rise and
fall capacitance ranges, since the early analysis sees the lighter pin. A
Liberty session takes about 210 s at SS and TT and 105 s at FF on 4 threads.

``make check-model-accuracy`` compares every port arc of each corner's
Liberty with OpenSTA on the routed netlist and that corner's SPEF, at six
points. The weak driver is the weakest RVT buffer, and the strong driver is
the RVT buffer that gives the fastest edge into these pins. At
``input_limit`` every input, ``clk_core`` included, has its own
``max_transition`` from the Liberty under test. Each point is timed in a
session of its own, and the check takes about 120 s for the three corners.

.. list-table::
   :header-rows: 1

   * - point
     - input driver or edge
     - load on ``west_*`` and ``east_*`` (fF)
     - load on ``north_*`` and ``scan_out`` (fF)
   * - ``specification``
     - ``BUFx2_ASAP7_75t_R``
     - 4
     - 10
   * - ``half_load``
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - 5
   * - ``twice_load``
     - ``BUFx2_ASAP7_75t_R``
     - 8
     - 20
   * - ``weak_driver``
     - ``HB1xp67_ASAP7_75t_R``
     - 4
     - 10
   * - ``strong_driver``
     - ``BUFx12f_ASAP7_75t_R``
     - 4
     - 10
   * - ``input_limit``
     - every input at its ``max_transition``
     - 4
     - 10

Every arc of revision 2's views is within the 10 ps limit at every point and
corner. The table gives the worst error of an input arc (setup or hold) and
of an output arc (clock-to-output) at each point, as the model's slack less
the block's, so a negative error is pessimistic.

.. list-table::
   :header-rows: 1

   * - point
     - SS input / output (ps)
     - TT input / output (ps)
     - FF input / output (ps)
   * - ``specification``
     - -0.15 / -0.02
     - -0.11 / +0.03
     - -0.11 / -0.03
   * - ``half_load``
     - -0.15 / -0.56
     - -0.11 / -0.58
     - -0.11 / -0.59
   * - ``twice_load``
     - -0.15 / +1.29
     - -0.11 / +1.29
     - -0.11 / +1.29
   * - ``weak_driver``
     - -0.34 / -0.02
     - +0.21 / +0.03
     - -0.11 / -0.03
   * - ``strong_driver``
     - -0.13 / -0.02
     - -0.10 / +0.03
     - -0.14 / -0.03
   * - ``input_limit``
     - -0.00 / +0.00
     - -0.00 / -0.00
     - +0.02 / -0.00

With release 1.1's single-valued checks the same script found the
``scan_en`` setup 12.84 ps pessimistic at SS with the strong driver, because
its pin drives the large input of a ``BUFx16f``, and every input 36 to 45 ps
optimistic at ``input_limit``.

Not checked: the views in a chip-level place and route, clock edges between
the ideal one and the ``max_transition`` of ``clk_core``, the clock-tree path
arcs of ``clk_core``, which stay single values for an ideal edge, loads
beyond twice the specification's, power in the Liberty, antenna data in the
LEF (the kit has no antenna rules), and tools other than OpenSTA and Yosys
reading the early arcs or the limits. The memories have a typical Liberty
view only, so every figure that involves them is an estimate.

Speed grade 1250
----------------

Speed grade 1250 is a second part with the function of metal revision 2 at
1.25 GHz (Specification, section Speed grade 1250). Its outline, pins, pin
order and supply straps are those of release 1.2, so a row takes either part
without any change to its floorplan or routing. ``make grade-check-pin-match``
compares the direction, layer, offset and size of every pin of the grade
with the LEF of release 1.2. Abutment, row configuration, latency, reset,
scan and the port budgets are as in the sections above, with the same 310,
490 and 445 ps in ``func`` and the same shift mode at 10 ns.

Both parts read the same ``STATUS`` (metal revision 2, ``TAPS`` 7), because
their function is the same. No register of the block tells the grade, so the
chip must record it in its own identification, such as its part number or
an identification record of the chip, and firmware that needs the grade
reads it there.

The grade has a clock tree of its own. The spine takes the insertion delay
from the grade's Liberty views, which differ from those of the 1.125 GHz
part. The test controller must space the clock edges around a change of
``scan_en`` by at least 11 periods of 800 ps (8.8 ns), so a controller that
keeps the 9.77 ns of the 1.125 GHz part serves both.

Changes in release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 builds the grade again on base layers of its own, so that every
output has a buffer that drives its pin and nothing else (Specification,
section Port drivers). Against release 1.3 (commit ``77ad954``, whose grade
``make grade`` still rebuilds at that commit), the chip sees these changes:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 1.3
     - release 1.4
   * - pins and LEF
     - as release 1.2
     - unchanged, equal to release 1.2's LEF
   * - port buffers
     - 372, one of them shared by ``north_valid`` and ``east_sign_valid[0]``
     - 376, one for each output
   * - model accuracy at half and twice the loads
     - ``east_sign_valid[0]`` up to 28.4 ps off
     - every arc within 1.3 ps
   * - setup at SS (func) and hold at FF
     - +10.4 ps and +5.7 ps
     - +7.7 ps and +6.3 ps
   * - neighbour skew tolerated
     - -81.4 to +65.2 ps
     - -77.5 to +63.6 ps
   * - Liberty
     - no ``revision`` attribute
     - ``revision : "1.4"``, same file and library names

The Liberty files replace those of release 1.3 under the same names, so a
chip that keeps the timing of release 1.3 must take its views from that
commit.

Views of the grade
~~~~~~~~~~~~~~~~~~

``make grade-views`` builds the views from the grade's routed database into
``build/grade_1250/views``, and ``make grade-update-views`` copies the LEF
and the Liberty files to ``views/``. Each view has the contents given in
section Hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - view
     - file
     - name inside
   * - LEF
     - ``views/tonbridge_sbr_1250.lef``
     - macro ``tonbridge_sbr``
   * - Liberty at SS, TT and FF
     - ``views/tonbridge_sbr_1250_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - libraries ``tonbridge_sbr_1250_ss``, ``_tt`` and ``_ff``, cell
       ``tonbridge_sbr``
   * - GDS
     - ``build/grade_1250/views/tonbridge_sbr_1250.gds``
     - ``tonbridge_sbr``
   * - gate netlist
     - ``build/grade_1250/views/tonbridge_sbr_1250.v``
     - module ``tonbridge_sbr``
   * - SPEF
     - ``build/grade_1250/views/tonbridge_sbr_1250_ss.spef`` and so on
     - design ``tonbridge_sbr``
   * - SDC
     - ``build/grade_1250/views/tonbridge_sbr_1250.sdc``
     - ``func`` at 800 ps and ``shift`` at 10 ns, in plain numbers

Both parts carry the cell name ``tonbridge_sbr``, so a chip links the views
of one part, and all of its rows are of that part. The grade's Liberty is
held to the same 10 ps accuracy at the six points of section Model accuracy
(``make grade-check-model-accuracy``). Every arc is within 1.3 ps (worst
``north_sample[37]`` late fall at SS and twice the load, +1.26 ps). In
release 1.3 the path to ``east_sign_valid[0]`` passed through the port
buffer of ``north_valid``, so the load on ``north_valid`` changed its delay
by up to 28.4 ps. Each output now has a buffer of its own.

Neighbour timing at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make grade-check-row-timing`` abuts two instances of the grade on their
Liberty views at 800 ps, as in section Neighbour timing, and fails unless
the row tolerates at least 25 ps of neighbour clock skew each way. The grade
tolerates 63.6 ps with the eastern instance's clock later than the western
one's, bound by eastbound hold at FF, and 77.5 ps with it earlier, bound by
westbound hold at FF. The spine must deliver the clock to neighbours within
these figures, less the chip's own uncertainty. Views of the layout of
release 1.2 written at 800 ps tolerate only 15.8 ps with the eastern clock
earlier, bound by eastbound setup at SS, because that layout misses the
gradient add at 800 ps (Design review, section Review of speed grade 1250).

Power of the grade
~~~~~~~~~~~~~~~~~~

The grade's power at the bench's sustained workload rises with the clock.
Both columns come from sign-off on the workload at TT, and the memories'
figures are estimates as in section Power.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.125 GHz (release 1.2)
     - speed grade 1250
   * - total
     - 49.3 mW
     - 54.9 mW
   * - memories, kit view and the specification's figures
     - 18.2 mW
     - 20.2 mW
   * - leakage, memories included
     - 0.58 mW
     - 0.58 mW
   * - leakage of the SLVT cells
     - 0.013 mW (648 cells, 1.2%)
     - 0.014 mW (794 cells, 1.5%)
   * - static drop from the supply pins, VDD and VSS
     - 1.31% and 1.24%
     - 1.39% and 1.22%

The macro's drop stays within the specification's 2% per rail, and the chip
must budget the drop of its own grid on top of it, as for the 1.125 GHz
part. An SLVT cell leaks about ten times as much as its LVT twin at TT. The
SLVT leakage is the sum, over the SLVT cells, of the leakage that the power
check reports for each instance.

Compact part
------------

The compact part, ``tonbridge_sbr_compact``, has the function, registers,
latency, clock and port budgets of the 1.125 GHz part in an outline of 73.98
by 147.96 um (Specification, section Compact part). A row of 32 instances at
the pitch of 73.98 um is 2,367.36 um long, against 2,574.72 um. The part
abuts only itself, so a row holds compact instances alone. Abutment, row
configuration, latency, reset, scan and the port budgets are as in the
sections above.

Pins and supply
~~~~~~~~~~~~~~~

Every pin keeps the name, direction, edge, layer and order along its edge of
the 1.125 GHz part, and every west pin has its east partner at the same
offset and layer. The side pins lie on M4 and M6 from 52.0 to 128.0 um above
the south edge, at the offsets of the 1.125 GHz part. The south edge is that
of the 1.125 GHz part scaled by 73.98 / 80.46: the clock at 0.53 um, the
sample buses from 21.47 to 51.61 um at 0.88 um, and the scan pins under
eight columns of 9.25 um. The north outputs stand centred at 0.96 um. Pin
Order gives the offsets of the 1.125 GHz part. ``make compact-check-pin-match``
compares the order of every edge with that part's LEF.

The M8 straps are those of section Power, at the same offsets from the south
edge. The M9 straps keep their width and the first pair's place (VSS at 4.00
um, VDD at 6.64 um), with five pairs at a pitch of 16.38 um, the last VDD
strap at 72.16 um.

Timing and power
~~~~~~~~~~~~~~~~

Two abutted compact instances of release 1.5 on their Liberty views at
888 ps (``make compact-check-row-timing``) tolerate 70.0 ps of neighbour
skew with the eastern clock later than the western one, bound by eastbound
hold at FF, and 79.3 ps with it earlier, bound by westbound hold at FF
(release 1.4: 60.5 and 89.7 ps). Every Liberty arc is within 1.2 ps of the
part's own timing at the six points of section Model accuracy (worst
``north_sample[13]`` late at FF and twice the load, +1.18 ps). The power at
the bench's sustained workload is 45.2 mW at TT, of which 26.9 mW is logic
and 18.2 mW the memories (release 1.4: 49.2 mW, as in the 1.125 GHz part),
and the static drop from the supply pins is 1.00% on VDD and 1.14% on VSS
(release 1.4: 1.00% and 0.95%). The figures come from sign-off and the own
scripts in the build of ``20c70c3`` whose final DEF the compact Liberty
views come from (runs, "Release 1.5", section Builds of 2026-12-27).

Views of the compact part
~~~~~~~~~~~~~~~~~~~~~~~~~

``make compact-views`` builds the views into ``build/compact/views``, and
``make compact-update-views`` copies the LEF and the Liberty files to
``views/``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - view
     - file
     - name inside
   * - LEF
     - ``views/tonbridge_sbr_compact.lef``
     - macro ``tonbridge_sbr_compact``
   * - Liberty at SS, TT and FF
     - ``views/tonbridge_sbr_compact_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - libraries ``tonbridge_sbr_compact_ss``, ``_tt`` and ``_ff``, cell
       ``tonbridge_sbr_compact``, revision 1.5
   * - GDS
     - ``build/compact/views/tonbridge_sbr_compact.gds``
     - ``tonbridge_sbr_compact``
   * - gate netlist
     - ``build/compact/views/tonbridge_sbr_compact.v``
     - module ``tonbridge_sbr``
   * - SPEF
     - ``build/compact/views/tonbridge_sbr_compact_ss.spef`` and so on
     - design ``tonbridge_sbr``
   * - SDC
     - ``build/compact/views/tonbridge_sbr_compact.sdc``
     - ``func`` at 888 ps and ``shift`` at 10 ns, in plain numbers

The netlist and the SPEF keep the module name of the design, so a chip that
simulates or times the compact part at gate level binds the instance of
``tonbridge_sbr_compact`` to the module ``tonbridge_sbr`` of that netlist.

Changes in release 1.5
~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 gives the compact part new base layers with less logic power at
the workload (Specification, sections Clock gates and Power recovery). Every
pin of release 1.4's compact LEF stays, with its name, direction, layer,
offset and size, so a floorplan drawn with that LEF takes the new views
unchanged. The function, the 12-cycle latency, the port budgets, drivers and
loads, the outline, the macros and the spare grid are those of release 1.4.

What changed against release 1.4:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4
     - release 1.5
   * - base layers (every mask)
     - DEF MD5 ``c680e6bc4e53b449914050c25b028cef``
     - new, DEF MD5 ``298e2b98f3c624b61bfee1fcf13f0f20``
   * - RTL
     - metal revision 2's
     - metal revision 2's with the compact part's power patch: 33 more
       clock gates (40 in all) before 505 flops; the same function and
       latency
   * - power at the workload, TT
     - 49.2 mW (30.96 mW logic)
     - 45.2 mW (26.93 mW logic)
   * - static drop, VDD / VSS
     - 1.00% / 0.95%
     - 1.00% / 1.14%
   * - setup at SS, hold at FF
     - +40.0 ps, +8.4 ps
     - +21.2 ps, +6.9 ps
   * - clock insertion at SS (mean over the flops), skew over the flops
     - 188.7 ps, 23.4 ps
     - 224.8 ps, 31.4 ps
   * - neighbour skew tolerated, eastern clock later / earlier
     - 60.5 ps / 89.7 ps
     - 70.0 ps / 79.3 ps
   * - cells
     - LVT and 672 SLVT
     - 31,230 RVT, 21,881 LVT, 576 SLVT; 5,503 XOR2xp5 and XNOR2xp5
   * - Liberty
     - revision 1.4
     - revision 1.5 (the files of ``20c70c3``), arcs within 1.18 ps of the
       part's timing
   * - LEF
     - the reference
     - unchanged: every pin equal in name, direction, layer, offset and
       size (``make compact-check-pin-release``)

The chip's clock tree should allow for the later insertion: the mean
arrival at the flops is 36 ps later at SS than in release 1.4, and the
Liberty arcs of release 1.5 carry it. The part keeps eight scan chains of
386 or 387 flops, stitched again by location on the new placement, so the
order of the flops along each chain differs from release 1.4's, and so do
the lengths: seven chains have 387 flops and invert, where release 1.4 had
two, chains 1 and 5 (section Reset and scan).
