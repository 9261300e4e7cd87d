Runs
====

Every run that decided something, failed ones too. Slack is at the slow corner
(SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for hold, in ps, with
5% OCV and the specification's uncertainty. Before the clock tree the clock is
ideal.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - die area (um2)
   * - First synthesis at TAPS 5
     - working tree before ``196dc94`` (TAPS 5)
     - placement
     - +39.7
     - 0
     - -9.7
     - not run
     - not run
     - 32,979
     - 9,856
   * - Placement at TAPS 7
     - ``494626e``
     - placement
     - +39.4
     - 0
     - -14.0
     - 0 (estimate)
     - not run
     - 48,637
     - 12,602
   * - Tap update decoded a cycle early
     - the commit that makes it
     - placement
     - +35.3
     - 0
     - -14.0
     - 0 (estimate)
     - not run
     - 49,661
     - 12,948
   * - Clock tree and routing, first pass
     - ``6dd7c66`` with the first clock tree and routing stages
     - GDS
     - +7.1
     - 0
     - +7.7
     - 0
     - 0
     - 50,734
     - 12,602
   * - Routed layout of the early tap-update decode
     - ``0dd4c7e`` with the clock tree and routing stages
     - GDS, sign-off (all but ``record`` pass)
     - +5.8
     - 0
     - +6.6
     - 0
     - 0
     - 51,800
     - 12,948
   * - Sign-off at RTL freeze
     - ``709661e``
     - GDS, SIGNOFF PASS
     - +5.9
     - 0
     - +6.5
     - 0
     - 0
     - 51,800
     - 12,948
   * - Closure 1: registered index, kept add select
     - ``a558959``
     - global route (stopped)
     - +6.0 (tree)
     - 0
     - +13.8 (tree)
     - not run
     - not run
     - 51,840
     - 12,948
   * - Closure 2: east total in the last gate, repair margins
     - ``1b902a0``
     - GDS, sign-off (all but ``record`` pass)
     - +23.1
     - 0
     - +10.4
     - 0
     - 0
     - 51,602
     - 12,948
   * - Closure 3: own west total select
     - ``90cb21f``
     - GDS, SIGNOFF PASS, own scripts pass
     - +24.6
     - 0
     - +7.6
     - 0
     - 0
     - 51,948
     - 12,948
   * - Closure 4: index from cycle e-2, 150 ps slew limit
     - ``0b09ac5``
     - GDS, SIGNOFF PASS, model accuracy and scan check fail
     - +30.3
     - 0
     - +11.8
     - 0
     - 0
     - 53,031
     - 12,948
   * - Closure 5: port buffers kept beside the pins
     - ``d9d6143``
     - GDS, SIGNOFF PASS, own scripts pass
     - +30.5
     - 0
     - +11.5
     - 0
     - 0
     - 53,173
     - 12,948
   * - Release 1.0, clean clone
     - ``d9d6143``
     - GDS, views, SIGNOFF PASS, own scripts pass
     - +30.5
     - 0
     - +11.5
     - 0
     - 0
     - 53,173
     - 12,948
   * - ECO route trial on the layout of release 1.0, test patch, touched nets' wires removed
     - working tree before ``8fd98f0``
     - ECO detailed route, stopped after its first pass with 1,335,210 markers
     - not measured
     - not measured
     - not measured
     - not run
     - 1,335,210 markers
     - 53,173
     - 12,948
   * - ECO route trial on the layout of release 1.0, test patch, every signal wire removed
     - working tree before ``8fd98f0``
     - ECO GDS, sign-off frozen table only (pass, 27,250 nets rerouted)
     - +33.3 (flow)
     - 0
     - +11.9 (flow)
     - not run
     - 0
     - 53,173
     - 12,948
   * - Release 1.1 candidate: spares, scan enable tree marked dont_touch, metal revision 1
     - ``ee52486``
     - ECO GDS, SIGNOFF FAIL (electrical: scan_enable_branch_11/A at 350.6 ps of slew, at most 320), views stopped on the same pins
     - +35.8
     - 0
     - +11.1
     - 0
     - 0
     - 53,825
     - 12,948
   * - Release 1.1, clean clone: base layers at metal revision 0, then metal revision 1 by ECO
     - ``96389d0`` (flow), views from ``9d40702``, sign-off at ``97e60a6``
     - ECO GDS, views, SIGNOFF PASS, own scripts pass but model accuracy (open)
     - +35.0
     - 0
     - +11.1
     - 0
     - 0
     - 53,828
     - 12,948
   * - Metal revision 2, first routed trial: flag register in the ring
     - working tree before ``46eed97``
     - ECO stage (routes touched nets only), stage timing
     - -22.6 (stage)
     - -22.6
     - +11.1 (stage)
     - not run
     - 0
     - 53,828
     - 12,948
   * - Metal revision 2, second trial: flag register at the north edge
     - ``46eed97``
     - ECO GDS, SIGNOFF FAIL (gatesim, equiv, rtl: address and data flit nets swapped)
     - +35.0
     - 0
     - +11.1
     - not run
     - 0
     - 53,828
     - 12,948
   * - Metal revision 2, third trial: flit nets mended
     - ``7eb8eab``
     - ECO GDS, sign-off equiv, rtl, gatesim, frozen, slack and bench pass
     - +35.0
     - 0
     - +11.1
     - not run
     - 0
     - 53,828
     - 12,948
   * - Release 1.2, clean clone: base layers, metal revision 1, metal revision 2 by the ECO stage that holds untouched wires
     - ``817b0a2`` (flow and views), sign-off at ``d6b3f4f``
     - ECO GDS of both revisions, views, SIGNOFF PASS for both configurations, ``--release`` PASS for revision 2, own scripts pass
     - +35.0
     - 0
     - +11.1
     - 0
     - 0
     - 53,828
     - 12,948
   * - Speed grade 1250, first measurement: the routed layout of release 1.2 timed at 800 ps
     - ``f6a2b23`` (constraints), layout of ``d6b3f4f``
     - timing only, SS on the release's extraction
     - -57.5
     - -1,094.2
     - +11.1 (release 1.2 at FF)
     - not run
     - not run
     - 53,828
     - 12,948
   * - Speed grade 1250, first build: the flow at 800 ps with the RTL of metal revision 2
     - ``f6a2b23``
     - GDS, sign-off in a scratch copy: every check passes but ``record``
     - +11.6
     - 0
     - +1.5
     - 0
     - 0
     - 54,175
     - 12,948
   * - Speed grade 1250, second build: SLVT scan flops on paths under the margin, hold margin 15 ps at global route
     - ``650a93e``
     - GDS, views, sign-off: every check passes but ``record``; own scripts pass
     - +10.4
     - 0
     - +5.7
     - 0
     - 0
     - 54,228
     - 12,948
   * - Release 1.3, clean clone: the 1.125 GHz part (base layers, metal revisions 1 and 2) and speed grade 1250 side by side
     - ``1a46dc9`` (flow and views), revision 2's configuration at ``c20bcaf``, sign-off at ``77ad954``
     - GDS of every layout, views of both parts, SIGNOFF PASS for the three configurations, own scripts pass but the grade's model accuracy (open)
     - +10.4 (grade), +35.0 (part)
     - 0
     - +5.7 (grade), +11.1 (part)
     - 0
     - 0
     - 54,228 (grade), 53,828 (part)
     - 12,948
   * - Compact part, first measurement: the routed 1.125 GHz part read for area
     - layout of ``77ad954`` (base layers)
     - reading only (``scripts/report_area.tcl``)
     - +35.0 (sign-off of release 1.3)
     - 0
     - +11.1
     - 0 (M2 34.9%, M3 51.4%)
     - 0
     - 53,828
     - 12,948
   * - Compact part, first placement: spare groups found no place under the east capture memory
     - working tree before ``9a4814e``
     - placement stopped
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 10,946
   * - Compact part, first build: groups of up to six rows
     - ``9a4814e``
     - GDS, sign-off: every check passes but ``rebuilt`` and ``record``; the own pin-order check fails on the south edge
     - +37.8
     - 0
     - +6.3
     - 0 (M2 41.7%, M3 56.4%)
     - 0
     - 53,737
     - 10,946
   * - Compact part, second build: the south edge laid out on the base width and scaled
     - ``50d33a7``
     - GDS, views, sign-off: every check passes but ``rebuilt`` and ``record``; own scripts pass
     - +40.0
     - 0
     - +8.4
     - 0 (M2 42.0%, M3 56.9%)
     - 0
     - 53,869
     - 10,946
   * - Speed grade 1250, development build of release 1.4: an output buffer of its own on every output
     - ``9a4814e``
     - GDS, views, sign-off passes; own scripts pass, model accuracy within 1.26 ps
     - +7.7
     - 0
     - +6.3
     - 0
     - 0
     - 54,235
     - 12,948
   * - Release 1.4, clean clone: the 1.125 GHz part, speed grade 1250 and the compact part side by side
     - ``96a58d3`` (flow and views), sign-off at ``c6d6ad8``
     - GDS of every layout, views of every part, SIGNOFF PASS for the four configurations, own scripts pass
     - +40.0 (compact), +7.7 (grade), +35.0 (part)
     - 0
     - +8.4 (compact), +6.3 (grade), +11.1 (part)
     - 0
     - 0
     - 53,869 (compact), 54,235 (grade), 53,828 (part)
     - 10,946 (compact), 12,948
   * - Compact part, power recovery, first flow build: BUFx6f LVT below the root, XOR2xp5 and RVT swaps
     - working tree of ``4b2923e`` with the flow of ``b72ad86`` without the clock gates
     - global route: the repair stopped on a net into a port buffer (RSZ-3006)
     - +19.7 (tree)
     - 0
     - +13.6 (tree)
     - 0
     - not run
     - 53,617 (tree)
     - 10,946
   * - Compact part, power recovery, second flow build: slew check on the swaps
     - working tree of ``4b2923e`` with the flow of ``b72ad86`` without the clock gates
     - detailed route, no violation; own estimate 27.84 mW routed
     - +15.9 (route)
     - 0
     - +9.1 (route)
     - 0 (M2 41.9%, M3 56.7%)
     - 0
     - 53,666
     - 10,946
   * - Release 1.5, first release build, clean clone: every part with the compact part's power recovery
     - ``b72ad86``
     - the 1.125 GHz part, revisions 1 and 2 and the grade SIGNOFF PASS with DEFs identical to release 1.4; compact part FAIL (slack, rebuilt), row timing and scan checks fail, logic power 26.83 mW
     - -3.7 (compact)
     - -4.9 (compact, two endpoints)
     - +9.8 (compact)
     - 0
     - 0
     - 53,654 (compact)
     - 10,946
   * - Compact part, development build on a clean clone: port paths kept, clock gates LVT, then the swap back of the final stage
     - ``c077459``, final stage of ``9928b63``
     - final and views; its sign-off and own checks were stopped by a restart of the machine and not repeated on this build
     - -2.8 (route), +19.2 (final)
     - 0 (final)
     - +6.2 (final)
     - 0 (M2 42.9%, M3 54.5%)
     - 0 router violations
     - 53,687
     - 10,946
   * - Release 1.5, second release build, clean clone: every part from an empty build folder
     - ``c6d3156``
     - all four configurations SIGNOFF PASS, every own script passing; DEFs of the other parts identical to release 1.4; compact logic power 26.93 mW
     - +19.2 (compact)
     - 0
     - +6.2 (compact)
     - 0
     - 0
     - 53,687 (compact)
     - 10,946
   * - Release 1.5, polarity build of 2026-12-26 in the repository: every part from an empty build folder
     - ``0c107fd`` (flow and views of ``c6d3156``)
     - the 1.125 GHz part, revisions 1 and 2 and the grade SIGNOFF PASS with the release's DEFs; compact part FAIL on ``rebuilt`` alone, final DEF ``298e2b98...`` instead of the release's ``bb03ecae...``
     - -1.6 (compact, route), +21.2 (compact, final)
     - 0
     - +6.9 (compact)
     - 0
     - 0
     - 53,687 (compact)
     - 10,946
   * - Builds of 2026-12-27, first: clean clone after the kit's recipe was made safe for parallel makes
     - ``3e1b0d7``
     - kit unpacked once; grade SIGNOFF PASS; compact final DEF ``298e2b98...``; the ECO stage of revision 1 killed for memory by a routing run beside the build, make status 2
     - -1.6 (compact, route), +21.2 (compact, final)
     - 0
     - +6.9 (compact)
     - 0
     - 0
     - 53,687 (compact)
     - 10,946
   * - Builds of 2026-12-27, compact global and detailed routing again from the first build's clock tree
     - ``3e1b0d7``
     - global route database differs in bytes, its DEF and guides identical; routed DEF identical to the build's
     - -1.6 (route)
     - -1.6 (route)
     - +6.9 (route)
     - 0
     - 0 router violations
     - 53,687
     - 10,946
   * - Builds of 2026-12-27, second: clean clone with the compact Liberty rebuilt from ``298e2b98...``
     - ``20c70c3``
     - all four configurations SIGNOFF PASS, ``rebuilt`` 0 entries differ for the compact part, every own script passing, make status 0 in 7,734 s; DEFs of the other parts identical to release 1.4; compact logic power 26.93 mW
     - +21.2 (compact)
     - 0
     - +6.9 (compact)
     - 0
     - 0
     - 53,687 (compact)
     - 10,946
