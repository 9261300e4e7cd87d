Metal revision 2
================

Metal revision 2 adds the saturation flag ``STATUS[6]`` (Interface, section
Registers) to the routed layout of revision 1, from spare cells and metal
alone, and sets the revision field to 2. The RTL change is
``eco/revision_2_rtl.patch``, the layout change ``eco/revision_2.tcl``, and
the stage that applies it ``flow/eco_metal.tcl`` (``make eco2``). This record
covers how the patch was made and the trial runs that shaped it. The release
run is in "Release 1.2".

Sources of the new logic
------------------------

Synthesis named few of the nets that the flag needs, so each source was found
by random simulation of revision 1's netlist: the combinational logic was
evaluated from random register values, and each net was compared with the
RTL's expression for the signal (a range decision, a flit of the ring, an
index compare). The nets that matched are named in the patch by the cell
that drives them. A scratch script did the search and is not kept; the
equivalence check of sign-off is what proves the mapping.

The first search took phase bit 1 of the ring's one-hot phase register for
the address phase, because random register values include unreachable
phase codes. It is bit 2. The mistake reached a routed trial (below). Held
to reachable phase codes, the search confirms the address flit against the
``write_allowed`` multiplexer of revision 1 and the data flit against the
``pending_index`` enable, each with no mismatch.

Spares used
-----------

37 spares in eight groups, read from the routed database of revision 2.
Nets named ``_NNNNN_`` are those of revision 1.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - spare
     - cell
     - pins and the logic they build
   * - ``spare_g48_nand2_0``
     - NAND2x1
     - A ``_42926_`` (sample 0 not above), B ``_42969_`` (sample 1 not above); Y ``saturation_above_01``
   * - ``spare_g48_nor2_0``
     - NOR2x1
     - A ``_42922_`` (sample 0 below), B ``_42966_`` (sample 1 below); Y ``saturation_not_below_01``
   * - ``spare_g48_inv_0``
     - INVx2
     - A ``saturation_not_below_01``; Y ``saturation_below_01``
   * - ``spare_g48_nor2_1``
     - NOR2x1
     - A ``saturation_above_01``, B ``saturation_below_01``; Y ``saturation_in_range_01``
   * - ``spare_g51_*`` (4)
     - as g48
     - the same for samples 2 and 3 (``_43008_``, ``_43047_``, ``_43005_``, ``_43044_``); Y ``saturation_in_range_23``
   * - ``spare_g32_buf_0``
     - BUFx2
     - A ``_00471_`` (``band_valid`` inverted); Y ``saturation_band_invalid``
   * - ``spare_g49_mux_0``
     - AO22x1
     - A1 ``saturation_in_range_01``, A2 ``saturation_in_range_23``, B1 and B2 ``saturation_band_invalid``; Y ``saturation_not_clipped``
   * - ``spare_g49_aoi21_0``
     - AOI21x1
     - A1 ``saturation_not_clipped``, A2 ``saturation_hold_n_north``, B ``saturation_reset``; Y ``saturation_next``
   * - ``spare_g49_flop_0``
     - SDFHx1
     - D ``saturation_next``, QN ``saturated_n``, CLK unchanged, SE ``scan_enable_leaf_116_out``, SI ``_02072_`` (chain link ahead of ``u_matrix_fir.output_position[1].tap[6].held_uu[7]``, whose SI now takes ``saturated_n``)
   * - ``spare_g49_buf_0``
     - BUFx2
     - A ``saturated_n``; Y ``saturated_n_south``
   * - ``spare_g19_nor2_0``
     - NOR2x1
     - A ``_03149_``, B ``_00627_`` (``write_a_index`` bits 5 and 2 inverted); Y ``status_write_index_a``
   * - ``spare_g19_nand2_0``
     - NAND2x1
     - A ``status_write_index_a``, B ``_40640_`` (bits 1 and 0 low); Y ``status_write_index_b``
   * - ``spare_g19_nand2_1``
     - NAND2x1
     - A ``_00629_``, B ``_00628_`` (bits 4 and 3 inverted); Y ``status_write_index_c``
   * - ``spare_g19_nor2_1``
     - NOR2x1
     - A ``status_write_index_b``, B ``status_write_index_c``; Y ``status_write_index`` (``write_a_index`` = 0x24)
   * - ``spare_g23_*`` (4)
     - NAND2x1, NOR2x1
     - the same compare of ``pending_index`` (``_40689_``, ``_00582_``, ``_40691_``, ``_41113_``, ``_40692_``); Y ``status_pending_index``
   * - ``spare_g29_nand2_1``
     - NAND2x1
     - A ``_38431_`` (data flit), B ``_37995_`` (count 0); Y ``status_data_flit_n``
   * - ``spare_g29_nor2_0``
     - NOR2x1
     - A ``status_data_flit_n``, B ``_40586_`` (broadcast while one is pending); Y ``status_write_flit``
   * - ``spare_g29_nor2_1``
     - NOR2x1
     - A ``_37996_``, B ``_40583_`` (opcode bits); Y ``status_write_packet``
   * - ``spare_g29_oai22_0``
     - OAI22x1
     - A1 and A2 ``status_write_packet``, B1 and B2 ``_43544_`` (``write_allowed``); Y ``status_not_allowed_write``
   * - ``spare_g24_nand2_0``
     - NAND2x1
     - A ``status_write_index``, B ``status_write_flit``; Y ``status_write_addressed_n``
   * - ``spare_g29_aoi21_0``
     - AOI21x1
     - A1 ``_40599_`` (``write_b_valid``), A2 ``status_pending_index``, B ``saturated_n_south``; Y ``saturation_hold_broadcast``
   * - ``spare_g29_oai21_0``
     - OAI21x1
     - A1 ``status_write_addressed_n``, A2 ``status_not_allowed_write``, B ``saturation_hold_broadcast``; Y ``saturation_hold_n`` (the flag set and not cleared, inverted)
   * - ``spare_g29_buf_0``
     - BUFx2
     - A ``saturation_hold_n``; Y ``saturation_hold_n_north``
   * - ``spare_g24_buf_0``
     - BUFx2
     - A ``_00011_`` (the ring's reset copy, inverted); Y ``saturation_reset``
   * - ``spare_g24_nand2_1``
     - NAND2x1
     - A ``_38008_`` (address bits 5 to 0 = 0x24), B ``_37987_`` (register space); Y ``status_selected_n``
   * - ``spare_g24_inv_0``
     - INVx2
     - A ``write_allowed_next_base`` (revision 1's ``write_allowed`` multiplexer, moved off its net); Y ``write_allowed_next_base_n``
   * - ``spare_g24_oai21_0``
     - OAI21x1
     - A1 ``status_selected_n``, A2 ``_38428_`` (address flit inverted), B ``write_allowed_next_base_n``; Y ``_04053_`` (``write_allowed``'s D, which now also loads 1 for ``STATUS``)
   * - ``spare_g29_nand2_0``
     - NAND2x1
     - A ``_37993_`` (address flit), B ``_37997_`` (read to this instance); Y ``status_read_targeted_n``
   * - ``spare_g24_nor2_0``
     - NOR2x1
     - A ``status_selected_n``, B ``status_read_targeted_n``; Y ``status_read``
   * - ``spare_g24_nor2_1``
     - NOR2x1
     - A ``_37920_`` (``capture_wait``), B ``saturated_n_south``; Y ``saturation_readable``
   * - ``spare_g24_mux_0``
     - AO22x1
     - A1 ``status_read``, A2 ``saturation_readable``, B1 and B2 ``read_data_next_6_base`` (revision 1's read multiplexer of bit 6, moved off its net); Y ``u_config_ring.read_data_next[6]``

Three cells have two pins on one net (the AO22 and OAI22 serve as a 2-input
OR, NAND or AND-OR), so that no used spare keeps an input on a tie net.
The revision field moves bit 0 from the tie-high cell back to its tie-low
cell and bit 1 from its tie-low cell to its tie-high cell. The mix was
enough: no group ran short of a kind, and the eight groups used hold 91 of
their 128 cells still unused.

Trial runs
----------

All trials started from revision 1 of the release 1.1 build, with 8
threads.

The first RTL patch cleared the flag on any write whose low six address bits
were 0x24, since ``write_index`` holds only those bits. The revision 2 bench
caught it before any layout (``saturation`` case, a write to ``0x064``
followed by a read of ``STATUS``). In the fix ``STATUS`` is writable in
revision 2, so ``write_allowed`` carries the register-space decode, and the
flag clears on the hits of port a and port b like every other register.

The first routed trial put the flag's register in the ring (group 24). The
stage's own extraction gave:

.. code-block:: text

   before  setup_wns_slow_ps 30.6   hold_wns_fast_ps 11.1
   after   setup_wns_slow_ps -22.6  hold_wns_fast_ps 11.1

   _65782_/Y (OA21x2)            765.8   range decision of sample 3
   spare_g51_buf_0/Y (BUFx2)     868.3   24.3 fF, 122.7 ps slew, 130 um to group 23
   spare_g23_aoi21_0/Y (AOI21x1) 987.0
   spare_g24_flop_0/D           1039.5   required 1016.9

The range decisions arrive about 770 ps into the 888 ps cycle at SS, so the
set path cannot also cross the block. The register moved to group 49,
between the two pairs of samples, and the ring's early signals (the clear,
the reset) travel north, and the flag south, through spare buffers. The
second trial then gave setup +30.5 ps (SS) and hold +11.1 ps (FF), and its
sign-off failed only where the swapped flit nets showed: gate-level runs of
``ring``, ``soak`` and ``saturation`` read ``STATUS[6]`` as 0 where the model
had 1, and equivalence found ``write_allowed``, ``read_data[6]`` and
``east_ring_data[6]`` different. The third trial, with the flits mended, passed
equivalence (6 of 6), the RTL comparison (7 of 7), gate-level simulation
(22 of 22) and the frozen table (13 of 13), with setup +35.0 ps and hold
+11.1 ps in sign-off's own timing.

The stage
---------

``flow/eco_metal.tcl`` works on the database in one session. It copies
every wire before the first extraction, since extraction reorders each wire
and drops the router's 86,513 patch rectangles. After the patch it stops
if a touched net has a shape above M5, makes every other signal net special
with a copy of its shapes as special wires, and removes the touched nets'
wires. It then routes those nets globally and in detail on M2 to M5, and
puts the held wires back. Four tool traps were met on the way, each in a
failed run: the router stops on held nets' guides above M5 (DRT-0155), so
they are dropped; with the start's pin access points kept, the router
crashes while writing its own, so they are computed again; the router's
write-back drops special wires, so the held wires are detached first; and
extraction drops patches, as above. The kit's fillers draw only their M1
rails and implants, so new wires pass over them and every filler stays;
the stage stops if a filler draws on M2 or above.

On a development patch of 11 nets it held 53,362 nets byte-identical in the
DEF, left M6 to M9 and V5 to V8 identical over every net, and took 233 s. A
patch that moved a spare input onto a net with M6 wires stopped the stage,
and a copy of the stage that removed one held net's wire after routing
failed on that net and on M6 and V5. Revision 1's stage, which now sources
the patch commands from ``flow/eco_commands.tcl``, was rebuilt on the base of
release 1.1 and gave an identical DEF, netlist and report.

Not checked: the held clock nets' double-spacing rule is seen by the router
only as default-spacing obstacles, so a new wire may stand closer to a clock
wire than that rule intends (sign-off's DRC passes); every touched net is
routed again in full, including the ``scan_en`` leaf net that the flag's
register joins; in the result, held nets carry no global-route guides.
