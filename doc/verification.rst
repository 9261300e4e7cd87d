Verification
============

The design is verified against a reference model that is written from the
Interface chapter, independently of the RTL. The model is bit-exact and cycle
exact at every port, for one instance and for a row of abutted instances with
the chip's return register and a ring controller at the west end. It writes
the test cases, which hold the stimulus and the expected outputs of every
cycle. The testbench plays them and compares every output that the
specification defines in that cycle: data outputs where their valid bit is 1,
control outputs in every cycle once the reset has acted, and
``east_ring_data`` with every flit. It checks the ``TAPS`` and metal
revision fields of ``STATUS`` against the values that the cases were
generated for.

Each metal revision has its own cases. The committed bench and cases are
those of revision 1. Revision 2's cases stand in ``tests/cases/revision_2``,
and its bench is the committed one with ``eco/revision_2_bench.patch``
applied by ``make eco2-source``; sign-off runs them on the patched RTL and on
revision 2's netlists from ``signoff/tonbridge_sbr_revision_2.toml``.

Sign-off is the ``signoff`` command. It runs the bench on the RTL, on the
synthesised and on the final netlist, measures coverage and mutants, and
takes the power workload from the ``workload`` run.

Model and cases
---------------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``python3 model/gen_cases.py``
     - writes the ten cases into ``tests/cases/`` for the RTL's ``TAPS``
   * - ``python3 model/gen_cases.py --revision 2``
     - writes the same ten cases and ``saturation`` into
       ``tests/cases/revision_2/``, for metal revision 2
   * - ``python3 model/gen_cases.py --row FOLDER``
     - writes the row cases, which are too large to keep and are made when
       the row test runs
   * - ``cd model && python3 check_model.py``
     - self-check of the model: butterfly range over every input pair,
       rounding ties, saturation, and adaptation of a row of four in the model

Single-instance bench
---------------------

``tb/tonbridge_sbr_tb.sv`` runs one case for each plusarg. Each run has a
watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL`` and the cycle, port,
expected and actual value of the first mismatch.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - contents
     - review finding
   * - ``workload``
     - sustained traffic at skew 0 with taps written over the ring and full
       chain traffic; prints ``FIGURE output_samples_per_cycle`` and
       ``FIGURE latency_cycles``; the activity for power
     -
   * - ``skew``
     - skew writes of 0, 60, 61 and 63 with read-back, 60 on one path and 0 on
       the other, a skew change in traffic
     - R8
   * - ``extremes``
     - butterfly extremes at both parities, saturation, rounding ties
     - R3
   * - ``capture``
     - arming at different cycles, start on the next frame, two captures of
       different patterns over the same addresses, reads that meet a capture
       write, arming twice, state bits at the edges of a capture
     - R4, R9
   * - ``valid``
     - valid bits after reset at skew 60 and before enable, with west fields
       valid and invalid
     - R7
   * - ``resets``
     - resets from a random start, at the minimum length of one edge, in mid
       traffic, during a ring packet, a capture and a gradient stream, with an
       access in the first cycle after each reset
     -
   * - ``ring``
     - addressed and broadcast writes and reads of every register, counts,
       response replacement, gaps, abandoned packets, a second broadcast while
       one is pending, a write and an update on one tap at one edge
     -
   * - ``chain``
     - an inner instance: gradient words, totals, index learning, the hold of
       ``k`` cycles and the tap updates
     - R12 (function)
   * - ``ends``
     - a row of one, a west end alone and an east end alone: words in
       rotation, run, stop and step values, and ``MODE.west_end`` writes and
       new hop counts while a valid total arrives every cycle, which tell
       apart the cycles from which the update takes its index
     -
   * - ``soak``
     - constrained random traffic, ring packets and resets
     -
   * - ``saturation`` (revision 2)
     - ``STATUS[6]`` set by each of the four samples above and below the
       range, not set by sums that round to exactly 511 and -512 nor by
       words with ``north_valid`` 0, held, cleared by addressed and broadcast
       writes with several data values, set and cleared at one edge, cleared
       by a reset in mid-traffic, untouched by writes to every address that
       differs from ``STATUS`` in one bit or only above bit 5
     - F2

Row test
--------

``tests/row/run.sh`` builds four abutted instances with Verilator, generates
the row cases with the model, and compares every output of every instance in
every cycle. It prints one line for each case and a closing line of passed
and failed cases.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - case
     - contents
     - review finding
   * - ``adapt_mutual``
     - leakage of 0.1 each way, ``UL[0]`` written to the calibration value;
       ``LU[0]`` settles near the cancelling value and the subbands' cross
       correlation falls toward zero
     - R1
   * - ``adapt_one_sided``
     - leakage of 0.2 one way and none back
     - later review, case 2
   * - ``procedure``
     - taps equal in every instance through a tap write by the procedure, a
       stop and resume, and a step change
     - R2, R5, later review, case 1
   * - ``recovery``
     - reset of an inner instance at the minimum length in mid traffic, then
       the recovery procedure
     - R6
   * - ``neighbour``
     - reset of a neighbour at skew 60; the receivers' ``north_valid``
     - R7
   * - ``capture``
     - one broadcast arm; every instance captures the same frame
     - R4, later review, case 3

Every case also checks that the latency is the same in every instance.

Project checks of the flow
--------------------------

The flow's own checks hold the placed design to the floorplan and scan
targets and the constraints to the design. Each is run once on a deliberately
broken input in continuous integration and must fail there.

Own sign-off scripts
--------------------

``make signoff`` runs the ``signoff`` command and then the project's own
scripts on the same routed database and views. Each script has a negative
test that feeds it a deliberately bad input and passes only if the script
fails.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - target
     - what it checks
     - negative test
   * - ``check-scan``
     - traces the eight chains in the routed netlist and shifts a pattern
       through every chain in Icarus at 100 MHz, then a capture edge, and
       asserts that the clock edges around each change of ``scan_en`` are at
       least 11 functional periods apart; a spare flop that a metal revision
       uses must be on a chain, the others tied
     - a flop or clock gate with its enable tied off, a stopped clock, a
       broken chain, a shift clock of 8.88 ns, a spare flop whose enable is
       not tied, a spare flop listed as used that no chain holds
   * - ``check-reset-x``
     - four-state simulation in Icarus, no control output unknown after
       reset, four seeds
     - ``north_valid`` and ``east_ring_valid`` left unknown, a reset copy
       left open
   * - ``check-clock``
     - insertion, skew, port registers against the mean arrival and the slew
       at every tree pin, at SS and FF
     - a late port register, a late root, a slew limit, an unrouted tree, a
       missing database
   * - ``check-slvt``
     - share of SLVT cells
     - 38% of the cells swapped to SLVT, a missing database
   * - ``check-pin-match``
     - the LEF view against the routed database: every port once with the
       same shapes, and every east pin the mirror of its west partner
     - a moved, a missing and an extra pin
   * - ``check-views``
     - each Liberty reads in OpenSTA and Yosys, and the hand-off SDC reads
       with the netlist and the Liberty alone in both modes at every corner
     - a Liberty cut short, with a renamed pin or with a pin's limit left
       out, with an input's checks or an output's arcs not tables over both
       transitions, an SDC that sources a file
   * - ``check-model-accuracy``
     - every port arc of each corner's Liberty within 10 ps of the routed
       netlist's own timing at that corner, with the specification's driver
       and loads, half and twice the loads, a weaker and a stronger driver,
       and every input, ``clk_core`` included, at its ``max_transition``
     - an arc moved by 11 ps at every point, single-valued checks on one
       input, a clock without a limit, a dropped arc, a file cut short
   * - ``check-spares``
     - the spare groups on the routed database: count (1 to 2% of the
       placed cells), mix, tie-offs and open outputs, keep-outs, the four
       metal revision pairs, and the farthest register from a group
       (at most 15 um)
     - a group removed, half the groups removed, a spare input on a signal,
       a spare output loaded, a group in the pin band or a pin channel, five
       central groups moved away, a revision cell removed, a spare flop's
       enable on ``scan_en``, a missing database, and in the list of the
       spares that a revision uses a spare still tied, an unknown spare and a
       missing list
   * - ``check-row-timing``
     - two abutted Liberty models meet every neighbour path, and the
       tolerated neighbour skew
     - an output made 400 ps slower, an early arc 200 ps faster, an
       unmatched pin
