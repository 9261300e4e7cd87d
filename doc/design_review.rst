Design review
=============

The plan was reviewed before design work, with only the requirements and the
plan as input. Each finding below is a case that fails under the plan as it
was first written, worked through step by step. The fixes are part of the
Specification and of Interface. A finding is covered by a run of the
top-level testbench (``workload``, ``skew``, ``extremes``, ``capture``,
``valid``, ``resets``, ``ring``, ``chain``), by the row test of four abutted
instances (``tests/row``), or by a run of the flow or of sign-off.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With the lagged gradient factor taken from the FIR inputs and a
       memoryless leakage of 0.1 each way (each input subband carries 0.1 of
       the other), ``LU[2]`` and ``UL[2]`` settle near -0.198 instead of -0.1.
       The leakage stays at -20 dB with the opposite sign.
     - serious
     - Both factors of every gradient are signs of the recovered subbands. A
       12-bit sign relay with three valid bits brings the signs of the western
       positions.
     - ``tests/row``, leakage case
   * - R2
     - A total passes instance 31 at ``c + 32`` and instance 0 at ``c + 63``,
       so instance 31 is always about three updates per cross tap ahead of
       instance 0. A broadcast write during adaptation leaves a lasting split
       of up to six steps.
     - serious
     - The gradient word carries a hop count. Instance ``k`` holds each total
       for ``k`` cycles, so every instance applies it at the same edge. Cross
       taps are written only by the procedure in Interface, section
       Procedures.
     - ``tests/row``, ``chain``
   * - R3
     - At an odd position with ``p0 = -128`` and ``p1 = 127``,
       ``floor((p0 - p1) / 2)`` is -128, and removing the sign gives +128,
       which does not fit in 8 bits.
     - minor
     - Odd positions subtract in the other order before the halving, which
       keeps both subbands in -128 to 127 (Interface, section Inverse
       transform).
     - ``extremes``
   * - R4
     - A broadcast arm reaches instance 31 thirty-one cycles after instance 0,
       so only 481 of the 512 captured cycles are common to the row.
     - minor
     - Arming only enables the capture, which starts at the next
       ``south_frame``. The broadcast countdown (L3) then arms every instance
       at the same edge.
     - ``capture``, ``tests/row``
   * - R5
     - A ring write reaches instance ``k`` at ``R + k``. With staggered
       updates, instances 0 to 15 end at ``V`` plus a step while instances 17
       to 31 end at ``V``.
     - serious
     - As R2. Cross-tap writes are made only with adaptation stopped and the
       chain drained.
     - ``tests/row``, ``ring``
   * - R6
     - Resetting instance 10 in mid-traffic drops the totals held in
       instances 11 to 31 and about 42 updates in flight, so instances 0 to 9,
       10, and 11 to 31 keep three tap sets.
     - serious
     - Interface, section Procedures, gives the recovery (stop adaptation,
       drain, rewrite the cross taps of the whole row).
     - ``tests/row``, ``resets``
   * - R7
     - After a reset at skew 60 the aligner gives unwritten entries for 61
       cycles, which go east unmarked. The neighbours keep ``north_valid``
       high for about 73 cycles of wrong output, and their gradients become
       unknown.
     - serious
     - Every overlap field has a valid bit, low in reset and until the
       aligner holds the new alignment, and the valid bits are ANDed into
       ``north_valid`` and the gradient.
     - ``valid``, ``resets``, ``tests/row``, four-state reset simulation
   * - R8
     - A skew of 63 gives a read address of ``waddr - 64``, which is
       ``waddr``, so one address is read and written at one edge.
     - serious
     - Skew writes above 60 store 60 and read back as stored.
     - ``skew``
   * - R9
     - The kit's RAM model ORs each write into the old word. A first capture
       of 0x5A reads back X1X11X1X from power-up, and a second capture of 0xA5
       then reads back 0xFF.
     - serious
     - The project models both macros itself, with a plain write and an
       undefined output in cycles without a read. The RTL registers read data
       in the cycle after the read.
     - ``capture``
   * - R10
     - The budget of the west inputs was overstated (see R12).
     - minor
     - As R12.
     - placed timing
   * - R11
     - ``SDFHx1`` (LVT, SS) takes 78 to 94 ps from clock to QN and 25 to 33 ps
       of setup, and skew and clock-path OCV were left out, so a stage
       planned at 740 ps of logic needs 949 ps.
     - serious
     - The stage budget is derived again (Specification, section Timing
       budget per stage). Products stay in carry-save form or get their own
       stage, and the spare latency can take a further stage.
     - placed timing at SS with scan flops, clock gates, OCV and uncertainty
   * - R12
     - The gradient add from the ``west_gradient_*`` pins has about 405 ps,
       against about 410 ps for a decode, a select among the taps and a 16-bit
       add.
     - serious
     - The select is made among registered gradients, and the addend is only
       a few bits wide. Synthesis keeps the select and the carry vectors
       apart, so that the select enters the last two gates.
     - placed timing of this path, and again after routing (+68.2 ps at SS
       in runs, "Closure after RTL freeze")
   * - R13
     - Sign-off wants every register on a port path within 44 ps of the mean
       clock arrival. A tree that meets 80 ps of skew with the centre early
       puts the east-edge registers about 65 ps late.
     - serious
     - Port registers are placed at the same tree depth and kept within 30 ps
       of the mean at SS and FF.
     - routed clock script
   * - R14
     - The kit's SRAM Liberty gives 1.345 pJ per clock edge, about 3 mW per
       clock pin at 1.125 GHz, and sign-off adds the specified 1.0 and 1.8 mW
       to that. Each register file draws about 7 mW, not 1.0 mW.
     - serious
     - The grid over and beside the macros is sized for the sum, and the
       capture memory clocks are gated while idle.
     - sign-off ``power`` and ``ir``
   * - R15
     - The chip's grid adds its own drop to the macro's 2%, so the cells see
       more than either limit.
     - serious, not adopted
     - The macro is one hardened level, and 2% is the specification's limit
       for it, measured from its own supply pins. Integration, section Power,
       leaves the chip's share to the chip.
     - sign-off ``ir``
   * - R16
     - In LVT, about 300 ps for the tree, 42 ps for a clock gate and 20 to 40
       ps for the trunk give 360 to 380 ps of insertion, over the 350 ps
       limit.
     - minor
     - SLVT clock buffers are allowed, and the gated branches are named to
       the tree builder.
     - routed clock script at SS

Later review of the plan
------------------------

The plan as fixed above was reviewed again. These cases and their fixes are
already part of Interface.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A stop of adaptation applied as a mode bit in every instance reaches
       instance ``k`` at ``R + k``. Instance 31 applies about 31 more updates
       than instance 0, and the row keeps two tap sets.
     - serious
     - ``MODE.run`` acts only at the west end, which then starts no words,
       and every instance applies all totals in flight. Cross-tap writes are
       and step changes are made by broadcast writes with a countdown, which
       every instance performs at the same edge, while adaptation is stopped
       and drained.
     - ``chain``, ``tests/row``
   * - L2
     - At lag 0 the gradients of ``LU[0]`` and ``UL[0]`` are the same
       product. With one-sided leakage of 0.2, both settle near -0.1, which
       leaves half the leakage and adds leakage to the clean subband.
     - serious
     - Only ``LU[0]`` adapts at lag 0. ``UL[0]`` keeps the value that the
       calibration firmware writes.
     - ``tests/row``, one-sided leakage case
   * - L3
     - A broadcast arm reaches instance ``k`` at ``R + k``. When the frame
       edge falls between, instances on either side of it capture different
       frames, and the firmware cannot tell.
     - serious
     - The broadcast countdown makes every instance arm at the same edge.
     - ``tests/row``, ``capture``, ``ring``

Changes made by the specification
---------------------------------

The specification changed the plan in three more places. Each change was
reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 20 33 22 20

   * - id
     - change
     - case worked through
     - outcome
     - covered by
   * - C1
     - The frame marker is not stored in the aligner.
     - A capture at ``SKEW0`` = 60 must still start on the word whose
       ``south_frame`` is 1 at the pins. The capture takes the marker from the
       input register and stores raw words, and no unit reads an aligned
       frame.
     - No fault. The aligner stores 16 bits per path.
     - ``capture``, ``skew``
   * - C2
     - Every register, not only ``CAPTURE``, can be written by a broadcast
       write with a countdown.
     - A broadcast sent with ``C`` = 20 into a row of 32 reaches instances 21
       to 31 with counts that have wrapped to 31 down to 21, so they perform
       it 32 cycles after the rest. A second broadcast that arrives while one
       is pending is not performed.
     - Minor. The procedures send ``C`` of at least ``N - 1`` and space
       their data flits by at least ``C + 2`` cycles.
     - ``ring``, ``tests/row``
   * - C3
     - A packet has four flits, with the read response in the fourth.
     - With the response in the third flit, a capture-data read whose address
       flit is registered at edge ``A`` must fill the flit registered at
       ``A + 1``, but the memory reads at ``A + 1`` and its data is
       registered at ``A + 2``.
     - With four flits the response is registered at ``A + 2`` or later, and
       the read data is held across idle cycles between flits.
     - ``ring``, ``capture``

The interface chapter was then reviewed against the requirements and the plan
alone. Each fault below was shown by a case and is fixed in the chapter.

.. list-table::
   :header-rows: 1
   :widths: 5 45 10 25 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - After a reset cuts a packet in instance ``j``, the flits of the next
       packet that ``j`` forwards complete the cut packet in ``j+1``, which
       takes an addressed ``MODE`` write as a broadcast one.
     - serious
     - A flit that belongs to no open packet is dropped.
     - ``resets``, ``ring``
   * - I2
     - A broadcast write of a step field in ``MODE`` gives every instance the
       same end bits.
     - serious
     - The step has its own register, ``STEP``; ``MODE`` is written only by
       addressed writes.
     - ``ring``, ``tests/row``
   * - I3
     - Under adaptation a tap changes every cycle, and nothing said which
       value a result uses.
     - serious
     - The result in cycle ``o`` uses the taps held in cycle ``o - 5``.
     - ``chain``, ``workload``
   * - I4
     - An instance reset alone comes back with skew 0 and unity taps while its
       neighbours run at skew 10, and gives valid results from mixed blocks.
     - serious
     - ``MODE.enable``, 0 after reset and written last by the recovery,
       gates the own valid bits and gradients.
     - ``valid``, ``tests/row`` recovery
   * - I5
     - The recovery rewrote only the cross taps, so direct taps stayed at
       their reset values.
     - serious
     - Every tap of the row is rewritten, from values read after the drain.
     - ``tests/row`` recovery
   * - I6
     - The cycles of armed, running and done were open, so a read could meet
       the last capture write on the single-port memory.
     - serious
     - Exact cycles for the states; a read whose memory cycle meets a capture
       write returns 0.
     - ``capture``
   * - I7
     - A tap read at the edge of an update had two outcomes in the text.
     - serious
     - A read sees an update at edge ``A`` and not one at ``A+1``.
     - ``ring``
   * - I8
     - The east end learns its index at the edge at which it registers the
       first total, and could skip that update.
     - serious
     - The index is taken in the cycle before the apply edge.
     - ``ends``, ``tests/row``
   * - I9
     - A minimum reset of four edges was stated with a reason that adds up to
       three, so a test at that length proved nothing.
     - minor
     - The minimum is one edge, since every control register, gated ones
       included, is reset directly.
     - ``resets``
   * - I10
     - Broadcast writes closer than ``C + 1`` cycles are dropped in the
       western instances and performed in the eastern ones.
     - minor
     - The procedure spaces data flits by ``C + 2`` cycles.
     - ``tests/row`` procedure
   * - I11
     - A reset at the edge after a block's result cleared that block's
       gradient in the RTL but not in the text.
     - minor
     - The gradient is cleared by a reset at any edge from ``o+1`` to
       ``o+4``, as ``north_valid`` is.
     - ``resets``

Changes after freeze
--------------------

Changes to the RTL after the freeze of release 1.0 are listed here with the
case that calls for each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - A metal fix is made to a chip of release 1.0. Every register reads as
       it did before the fix, so the calibration firmware of a chip with 128
       instances cannot tell a fixed chip from one without the fix.
     - serious
     - ``STATUS[15:12]`` holds a metal revision of four bits. Each bit is
       joined by metal to one cell of a tie-high and tie-low pair that the
       base layers hold side by side (``sbr_metal_revision``). This is a
       change of the RTL after freeze. The base layers read 0 and the first
       metal revision reads 1.
     - every testbench run (``STATUS`` read after reset), ``ring``
   * - F2
     - The calibration firmware sets its gains from captured frames. When the
       recombiner clips, the frames look plausible and the gains come out
       wrong, and no register tells the firmware that a sample was forced to
       ``0x1FF`` or ``0x200``.
     - serious
     - ``STATUS[6]`` is a sticky saturation flag, set by a valid north word
       that saturation forced and cleared by any write to ``STATUS``. It is
       made in metal revision 2 from spare cells, and the revision field then
       reads 2. The RTL change is a patch applied to a copy, so that the
       committed RTL still builds revision 1, where the bit reads 0.
     - ``saturation`` at metal revision 2, equivalence of revision 2

Review of speed grade 1250
--------------------------

The plan of speed grade 1250 (Specification, section Speed grade 1250) was
worked through in the same way, with the routed layout of release 1.2 timed
at 800 ps and the flop and cell figures of the kit's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - Timed at 800 ps, the routed layout of release 1.2 fails 65 endpoints
       at SS with a TNS of about -0.98 ns. The gradient add misses by about
       53 ps, because its budget falls from about 405 to about 317 ps. About
       54 product and partial-sum endpoints of the matrix FIR miss by up to
       39 ps, because every stage loses 84 ps of logic and keeps about 534
       to 558 ps.
     - serious
     - The grade has base layers of its own, synthesised for 800 ps and
       closed by the flow's sizing, buffering and SLVT swap. SLVT scan flops
       at both ends of every setup path under the repair margin give back 18
       to 23 ps of logic per stage. The pipeline, the latency of 12 cycles
       and the registered select of the gradient add stay.
     - runs, "Speed grade 1250", First measurement, and sign-off ``slack``
       of the grade (+10.4 ps at SS)
   * - G2
     - With every cell of the 56 multipliers and their sums in SLVT, 79% of
       the cells are SLVT (41,796 of 53,115 in a synthesis with the
       hierarchy kept), and the products alone make 56%, against the
       specification's 35%.
     - serious
     - SLVT goes only to the cells of failing paths, by the repair's Vt
       swap, and to the scan flops at their ends. The cap leaves room for
       about 19,000 SLVT cells.
     - own SLVT script on the grade (``grade-check-slvt``,
       1.5%)
   * - G3
     - At 800 ps two abutted instances of release 1.2, on views of its
       layout written at that period, tolerate neighbour skew from -15.8 to
       +39.4 ps, the eastern clock against the western one. Eastbound setup
       at SS keeps only 15.8 ps at equal arrival, so with the eastern clock
       25 ps earlier it misses by 9.2 ps.
     - serious
     - The grade closes the gradient add, whose west pins carried the worst
       eastbound neighbour path at 888 ps, within its own 310 ps budget,
       and the row check of the grade fails below 25 ps of tolerated skew
       either way.
     - own row-timing script on the grade's views
       (``grade-check-row-timing``, -81.4 to +65.2 ps)
   * - G4
     - At FF an SLVT ``SDFHx1`` gives QN 5 to 6 ps sooner than the LVT one
       (27.4 to 31.5 against 32.6 to 37.5 ps at a 20 ps clock edge and 1.44
       to 2.88 fF) and needs 1 to 3 ps more hold (6.8 to 6.9 against 4.1 to
       5.6 ps at 20 to 40 ps of data slew). A short path between two swapped
       flops loses 6 to 9 ps of hold slack, and SLVT cells on it shorten it
       further, against the +11.1 ps that release 1.2 keeps at FF.
     - serious
     - Hold repair runs again after the flop swap in the clock tree and
       global routing stages, so it sees every SLVT cell, with 15 ps of
       margin in both. Routing took 10 ps of hold from the memories' write
       data in the grade's first build, which set the margin at global
       route. Sign-off times hold at SS, TT and FF as for the 1.125 GHz
       part.
     - sign-off ``slack`` of the grade (+5.7 ps
       at FF)
   * - G5
     - At 1.25 GHz the dynamic power rises by 11%, and the specification's
       SRAM figures rise to 1.12 and 2.0 mW. The workload then draws about
       54.7 mW instead of 49.3 mW, over the 45 mW for which the grid was
       sized, and the static drop rises from 1.31% to about 1.45%.
     - minor
     - None needed. The grid of the 1.125 GHz part keeps the drop within the
       2% limit, and the grade keeps that grid, so its supply straps still
       match at both side edges.
     - sign-off ``power`` and ``ir`` of the grade
       (1.39% at 54.9 mW)

Review of the compact part
--------------------------

The plan of the compact part (Specification, section Compact part) and of
release 1.4 was worked through across operation, limits and budgets, with
the routed layouts of release 1.3 and the first synthesis of the part.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - Rebuilding the grade replaces released views under the same names,
       and its +5.7 ps of hold at FF was closed on the layout of release
       1.3.
     - serious
     - Every output of the grade gets a buffer of its own that drives only
       its pin (Specification, section Port drivers), so the grade gets new
       base layers in release 1.4. Its pins stay equal to the LEF of release
       1.2, its Liberty names release 1.4 in its ``revision`` attribute,
       and Integration lists what changed against release 1.3.
     - sign-off ``slack`` and ``rebuilt`` of the grade, and its own
       model-accuracy check (+7.7 ps setup, +6.3 ps hold, ``rebuilt`` passes; every arc within 1.26 ps)
   * - C2
     - CI would take about 27 minutes against its aim of 20 (1,252 s at
       release 1.3, plus about 390 s for the compact part's steps).
     - serious
     - The three flows through placement and the function checks run side
       by side. The compact part's design and bench are revision 2's, which
       CI already checks, so only its layout steps are added.
     - a clean CI run, timed per step (15 of 15 in 697 s at ``c843e06``)
   * - C3
     - At the 18 um M9 pitch and offsets of the 1.125 GHz part only four
       strap pairs fit in 73.98 um, and the east 12.5 um, with the east
       capture memory, has no supply pin and is fed over M8 from one side,
       for 2.3 to 3.4 times the drop of an interior span.
     - serious
     - The M9 pitch is derived from the width (16.38 um), so five pairs fit
       with the last as near the east edge as in the 1.125 GHz part.
     - sign-off ``ir`` of the compact part (1.00% VDD, 0.95% VSS)
   * - C4
     - The first synthesis fills 63.4% of the core, and the floorplan check
       compares with a fixed 54%, so the CI floorplan check would fail.
     - serious
     - The part's own starting utilization is a setting of its section
       (63.7%, from the first synthesis of revision 2), and the check reads
       the setting.
     - the floorplan check on the compact part with its negative test
       (pass at 63.7%; its off-target case fails)
   * - C5
     - About 5,970 um2 of movable cells in about 8,990 um2 of free rows give
       a density of 0.66, above the 0.64 of the 1.125 GHz part, and routed
       utilization comes to about 70%, at that part's ceiling.
     - minor
     - The placement density (0.66) and the placed-utilization ceiling
       (74%) are set from the part's own figures.
     - the compact part's placement record (runs, "Compact part") (density 0.68 at placement, 69.8% routed)
   * - C6
     - The testbench, the sign-off and the row script use the module
       ``tonbridge_sbr``.
     - minor
     - The views' cell name is given when they are written, and the row
       and model-accuracy scripts read it from the same setting
       (``view_cell``).
     - row timing and model accuracy on the compact part's views (-89.7 to +60.5 ps; every arc within 1.22 ps)
   * - C7
     - The 1.125 GHz part gives ``east_sign_valid[0]`` a buffer of its own
       beside its pin, and its views are within 1.29 ps at half and twice
       the loads.
     - minor
     - None needed. Its base layers are frozen and rebuild identical.
     - the 1.125 GHz part's own model-accuracy check (every arc within 1.29 ps in release 1.4)

Review of the power recovery plan
---------------------------------

The plan of release 1.5 (Specification, section Power recovery) was worked
through across operation, limits and budgets before any idea was tried,
with release 1.4's sign-off power of the compact part by instance.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - The plan's estimates added to 2.5 mW against the 3.16 mW that the
       goal needs.
     - serious
     - The ideas listed before work started add to at least 3.5 mW, each
       with its estimate.
     - the power record's first entry (runs, "Power recovery of the compact
       part", Ideas and their estimates: 4.02 mW) and its table of each
       idea's estimate beside its measured figure (4.03 mW saved)
   * - P2
     - Of the 3.20 mW of the 2,490 repair buffers only 0.65 mW is their
       internal power; the switching of the nets that they drive stays, and
       each removed buffer needs a larger driver, so about 0.3 to 0.4 mW is
       there.
     - serious
     - The buffering idea (e) was estimated with the larger driver and the
       sinks' slower edge counted, at 0.320 mW. It was not tried, since the
       other ideas met the goal.
     - the power record's figure for the buffering change (estimate
       0.320 mW; the repair buffers fell from 3.195 to 2.779 mW in release
       1.5 as a side effect of the other changes)
   * - P3
     - Every xp cell is excluded, so the drive-1 cells are already the
       smallest; 4,427 drive-2 cells have no smaller size, and XOR2x1 gains
       nothing over XOR2x2 because of its input load.
     - serious
     - XOR2xp5 and XNOR2xp5 for the compact part alone on paths with slack
       (Specification, section Power recovery), with routing and DRC read on
       them.
     - the compact part's sign-off ``drc``, ``routing`` (0 router
       violations with 5,503 xp5 cells) and ``power`` (the XOR and XNOR
       cells from 5.154 to 3.997 mW)
   * - P4
     - An RTL change cannot leave the frozen parts identical while the
       compact part shares the revision 2 copy.
     - serious
     - A patch and copy of the compact part's own (``eco/compact_power.patch``
       on a copy of revision 2, with a design description of its own).
     - the DEFs of the base layers, both metal revisions and the grade
       rebuilt identical (runs, "Release 1.5"); the compact part's
       sign-off ``design``, ``bench``, ``coverage``, ``mutants`` and
       ``equiv``
   * - P5
     - An estimate that annotates activity by pin name from another build
       moves buffer power by 0.2 mW, the clock tree and hold buffers don't
       exist at placement, and the flow reads SS and FF libraries only.
     - serious
     - The own estimate annotates the ports, flops and synthesised cells by
       name, lets the timer carry activity through the inserted buffers,
       reads the TT libraries, and judges ideas on the tree and the hold
       buffers only from the clock-tree stage on.
     - the comparison with sign-off's ``power`` on release 1.4's routed
       database (30.986 against 30.964 mW)
   * - P6
     - The plan's breakdown by kind included the macros' kit view.
     - minor
     - Fixed in the plan: logic power is 15.21 mW internal, 15.69 switching
       and 0.06 leakage.
     - the power record's measurement by kind
   * - P7
     - Of 496 flops whose outputs hardly move, 274 are already gated; the
       candidates are the 697 on a running clock (1.14 mW).
     - minor
     - Fixed in the plan; the clock gates of the RTL patch take the hold
       line (420 flops) and 85 other quiet flops (rows CP1 to CP5).
     - the power record's quiet flops (695 at 1.14 mW at 0.35 transitions
       per cycle with the spares) and the sequential power of release 1.5
       (6.80 to 5.97 mW)
   * - P8
     - A smaller clock buffer's slower edge raises every flop's clock-pin
       energy (about 0.15 mW from 30 to 60 ps of slew), which the clock tree
       idea must pay.
     - minor
     - The clock tree idea's estimate counts the slower edge (0.126 mW of
       0.831 mW), and the leaf buffer was chosen by trials on the own
       estimate after the tree was built.
     - the power record's clock tree trials (0.675 mW for BUFx8 LVT) and
       the clock power of release 1.5 (2.99 to 2.14 mW)
   * - P9
     - ``view_revision`` is one setting for the grade and the compact part,
       so writing 1.5 would rewrite the grade's Liberty and fail its
       ``rebuilt``.
     - minor
     - Each part has a release setting of its own: the compact part's
       Liberty states 1.5 and the grade's stays 1.4.
     - the grade's sign-off ``rebuilt`` and the compact part's ``rebuilt``
       in the release build of release 1.5

Power changes of the compact part
---------------------------------

Release 1.5 changes the RTL of the compact part for power. The changes form
a patch of the part's own on top of metal revision 2 (Specification, section
Compact part), so the base layers, both metal revisions and speed grade 1250
keep their RTL. Each change is called for by the sign-off of the compact part
in release 1.4, whose power at TT by instance, with the workload's activity,
shows about 697 flops on the running clock that rarely change (1.14 mW).
Flop counts and powers below are from that sign-off. Rows CP6 to CP14 are the
changes of the part's flow, which its own section of the settings selects.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - CP1
     - The westbound total's hold line (``sbr_total_hold``) shifts 30 stages
       of 13 update enables and a sign at every edge, 420 flops that take
       0.74 mW, while an instance of index ``k`` reads only stage ``k-1``.
       Clocking only the stages below the index fails when the index rises
       under traffic (``MODE.west_end`` cleared, or a new hop at the west
       inputs): the instance then selects a stage that was not clocked and
       applies a stale total. The ``ends`` case changes the index under
       totals and fails on such a design.
     - serious
     - The hold line is a ring of 30 slots behind a write pointer that
       counts from 0 to 29. Each slot has its own clock gate, open only while
       the pointer is at the slot or in reset, and index ``k`` (2 to 31)
       reads the slot ``k-1`` places behind the pointer. The slot ``d``
       places behind the pointer holds the total registered ``d`` edges ago,
       for ``d`` from 1 to 30, as stage ``d`` of the shift register does, and
       neither depends on the index. Every index and every change of it
       therefore selects the same total, and the update enables at the tap
       bank are those of revision 2 in every cycle. Reset opens every gate
       and clears every slot, as it cleared every stage. The signs have no
       reset in either design and differ after a reset only in slots whose
       update enables are 0, where the tap bank does not use the sign. One
       slot of 14 flops is clocked at an edge. With 30 gates at about
       0.43 uW each (the idle gates of release 1.4) and a pointer of five
       flops, about 0.69 mW is expected to be saved.
     - the locked testbench on the patched copy (``chain`` holds every
       index, ``ends`` changes ``MODE.west_end`` and the index under totals),
       the compact part's ``design``, ``bench``, ``coverage``, ``mutants``
       and ``equiv``, and its four-state reset check
   * - CP2
     - The configuration ring's parser, address, read-data and
       pending-broadcast registers (58 flops, 0.080 mW) are clocked at every
       edge, but the ring carries a flit in only 5.6% of the workload's
       cycles.
     - minor
     - One clock gate for the group, open in reset, while a flit is
       registered, while a capture read waits for its data and while a
       broadcast write is pending. Every next-state term of the group needs
       one of these, so with the gate closed no register of the group would
       change, and the function is unchanged. About 0.07 mW is expected to
       be saved.
     - ``ring``, ``capture`` and ``soak``, and the compact part's
       ``mutants``
   * - CP3
     - The capture's state and count (13 flops, 0.018 mW) change only from
       an arm to the end of a capture.
     - minor
     - One clock gate, open in reset, on an arm and in the states armed and
       running. Idle and done keep state and count until an arm.
     - ``capture`` and ``resets``
   * - CP4
     - The skew aligner's two settle counters (12 flops, 0.017 mW) rest at
       63 from 63 edges after a skew write until the next one.
     - minor
     - One clock gate for both, open in reset, on a skew write and while
       either counter is below 63.
     - ``skew`` and ``valid``
   * - CP5
     - About 190 other quiet flops on the running clock (0.28 mW) stay on
       it.
     - minor
     - None. The product and Booth digit registers of the matrix FIR (60
       flops, 0.09 mW) are quiet only because the workload's fixed taps
       leave some bits constant, and they have no enable. The 50 spare flops
       (0.07 mW) are the flow's spare cells, not RTL. Valid and reset bits,
       port registers and the hold line's output register are read in every
       cycle. The learned index is enabled by a valid word at the west
       inputs, which comes in 96% of the cycles, and the rotation counter (4
       flops) would save about 5 uW, too little for a gate and a clock
       branch of its own.
     - release 1.4's sign-off of the compact part (``power``, by instance)
   * - CP6
     - The clock tree's 199 leaf and branch buffers are BUFx12f SLVT, the
       costliest buffer of the kit at a leaf load, and take 2.99 mW with
       their nets (release 1.4's sign-off, ``power``). Insertion was
       212.3 ps and skew 20.1 ps at SS, far inside 350 and 80 ps.
     - minor
     - The compact part's tree is built of BUFx8 LVT below the root
       (``clock_buffers`` in the part's section of the settings). Trials on
       release 1.4's placement gave 0.68 mW less with BUFx8 LVT and 0.77 mW
       less with BUFx6f LVT (runs, "Power recovery of the compact part",
       section Clock tree leaves); BUFx6f LVT was taken first and replaced
       by BUFx8 LVT after CP11.
     - the compact part's own clock script and sign-off ``clocks``,
       ``slack`` and ``power``
   * - CP7
     - 7,063 XOR2x2 and XNOR2x2 take 5.15 mW, and 6,377 of them had more
       than 100 ps of setup slack at SS after the tree. The kit's
       XOR2xp5 and XNOR2xp5 take 0.31 against 0.78 fJ a transition with
       almost the same input load, but every xp cell is dont_use in the
       flow, for pin access.
     - minor
     - After the tree's setup repair, the compact part swaps them by slack
       in batches of 300 (``flow/power_swap.tcl``), keeping a swap only if
       every pin holds the margin at SS (``power_swap_margin``, 50 ps in
       release 1.5) and the outputs stay under 100 ps of slew. The cells stay dont_use for the repairs, which size a swapped
       cell back where they need speed.
     - the compact part's sign-off ``routing``, ``drc``, ``slack`` and
       ``power``; detailed routing with the cells ended clean in the second
       flow build (runs, section Second flow build)
   * - CP8
     - Every other cell with slack is LVT, which takes 5 to 13% more
       internal energy than RVT. RVT is dont_use in every part.
     - minor
     - The same swap gives every other LVT cell with the margin its RVT twin,
       flops included, in batches of 1,000 (clock gates excepted, CP13). RVT stays
       dont_use for the repairs. The part reads the RVT libraries of every
       group (``flow_vts``), as do its Liberty views and its own checks.
     - the compact part's sign-off ``slack``, ``electrical`` and
       ``power``, and its own model-accuracy check
   * - CP9
     - The first flow build with the swaps stopped in global routing's
       repair (RSZ-3006): a repair buffer swapped to BUFx2 RVT gave 157.8 ps
       of slew at a port buffer's input, and the port buffers are
       dont_touch, so the net could not be buffered. 1,621 pins were over
       the 150 ps limit after the swaps.
     - serious
     - A swap stands only if the cell's outputs keep their slew under
       100 ps at SS (``power_swap_max_slew``), a third below the limit for
       the wire to the farthest load.
     - the compact part's global routing and sign-off ``electrical``
   * - CP10
     - A swap drops the estimated parasitics of the cell's nets, so slack
       read right after a swap leaves out their wires. The first swap
       script kept 6,990 XOR swaps that read +46.5 ps on a path which read
       -22.3 ps once the parasitics were estimated again.
     - serious
     - The swaps are made a batch at a time, the parasitics are estimated
       after each batch, and every swap of the batch whose pins fall under
       the margin is undone before the next.
     - setup after the tree's repair in the flow's stage report, and
       sign-off ``slack``
   * - CP11
     - The first release build (``b72ad86``) missed setup by 3.7 ps at SS.
       The reference register of the port budgets hung behind a BUFx6f
       branch with 18 loads and 103.9 ps of slew, so its arrival, and every
       input budget with it, moved by about 50 ps between the stages;
       global routing read -27.1 ps and its repair did not hold.
     - serious
     - BUFx8 LVT, which drives twice the load, below the root, and a swap
       margin of 50 ps (``2f8c71f``).
     - the compact part's sign-off ``slack`` and own clock script
   * - CP12
     - In the same build ``west_total_sum[11]`` took 677 ps from the clock
       at SS against 466 ps, and the own row check of two instances missed
       westbound setup by 55.4 ps at zero skew: the swaps had spent the
       slack that the port budgets leave inside the part, which the
       neighbour needs.
     - serious
     - The cells on the paths of the west and east ports, up to and
       including the first registers, keep their masters
       (``power_swap_keep_ports``, ``d373e2d`` and ``a29d20f``; 1,270 cells
       on the release build).
     - the compact part's own row-timing check (-78.9 to +69.4 ps on the
       release build, -79.3 to +70.0 ps on the build of ``20c70c3``)
   * - CP13
     - In the same build the clock gates became ``ICGx1_ASAP7_75t_R``, for
       which the own scan simulation has no model, so the scan check and
       its negative tests stopped.
     - serious
     - Clock gates keep their LVT masters (``c077459``).
     - the compact part's own scan check
   * - CP14
     - On the development build of ``c077459`` detailed routing ended clean
       but the flow's extraction read -2.8 ps at SS on the capture
       read-back, a path of RVT cells that the swaps had left at 50 ps after
       the tree.
     - serious
     - The final stage gives every RVT cell of a routed path under 10 ps at
       SS its LVT twin, whose layout is the same, and times again
       (``flow/power_swap_back.tcl``, ``9928b63``): 15 cells, +19.2 ps.
     - the compact part's sign-off ``slack`` (+19.2 ps on the release
       build, +21.2 ps on the build of ``20c70c3``), ``drc`` and ``lvs``
