Interface
=========

This chapter defines what is seen at the ports and in the registers of
``tonbridge_sbr``, cycle by cycle. It is the reference for the RTL, the
reference model and the testbench. The arithmetic and every number that a
test needs are given here once.

Instance ``k`` of a row of ``N`` instances (``N`` at most 32, counted from
the west) owns sample positions ``2k`` and ``2k+1`` of every block of ``2N``
positions (64 in a row of 32) on both converter paths. ``TAPS`` is the number
of taps of each FIR (3 to 7). Nothing at the ports depends on ``TAPS``, but
every instance of a row must have the same ``TAPS``, because the tap index of
the gradient chain depends on it.

Conventions
-----------

There is one clock, ``clk_core``, and every register changes on its rising
edge. Edges are numbered. An input is *sampled at edge e* when it is captured
by the register that the edge loads, and an output is *in cycle e* when it is
driven by a register loaded at edge ``e`` (it holds until edge ``e+1``).
Multi-bit values are two's complement. Signed samples are 8 bits and taps are
10 bits with 8 fraction bits (``0x100`` is 1.0).

``F`` is the number of western overlap fields that the FIR reads,
``F = ceil((TAPS-1)/2)`` (1 at ``TAPS`` = 3, 2 at 4 and 5, 3 at 6 and 7).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - meaning
   * - ``clk_core``
     - in
     - core clock, 1.125 GHz (888 ps), or 1.25 GHz (800 ps) in speed grade 1250; pin at the southwest corner
   * - ``rst_core_n``
     - in
     - synchronous reset, active low
   * - ``south_path0_sample[15:0]``
     - in
     - path 0 converter samples; ``[7:0]`` position ``2k``, ``[15:8]`` position ``2k+1``
   * - ``south_path1_sample[15:0]``
     - in
     - path 1 converter samples, packed as path 0
   * - ``south_frame``
     - in
     - frame marker, sampled with the samples; starts an armed capture
   * - ``scan_en``
     - in
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan chains, inserted after synthesis; ``scan_out`` is 0 in the RTL
   * - ``north_sample[39:0]``
     - out
     - four full-band samples of 10 bits (see Recombiner)
   * - ``north_valid``
     - out
     - ``north_sample`` holds a valid result
   * - ``west_overlap_path0[47:0]``, ``west_overlap_path1[47:0]``
     - in
     - aligned samples of positions ``2k-6`` to ``2k-1`` (see Overlap)
   * - ``west_overlap_valid[2:0]``
     - in
     - one valid bit per overlap field
   * - ``west_sign[11:0]``, ``west_sign_valid[2:0]``
     - in
     - subband signs of positions ``2k-6`` to ``2k-1`` (see Sign relay)
   * - ``west_gradient_sum[15:0]``, ``west_gradient_tap[3:0]``, ``west_gradient_hop[4:0]``, ``west_gradient_valid``
     - in
     - eastbound gradient word; ignored at the west end
   * - ``west_total_sum[15:0]``, ``west_total_tap[3:0]``, ``west_total_valid``
     - out
     - westbound total
   * - ``west_ring_data[15:0]``, ``west_ring_valid``, ``west_ring_start``
     - in
     - configuration ring flit
   * - ``east_overlap_path0[47:0]``, ``east_overlap_path1[47:0]``, ``east_overlap_valid[2:0]``
     - out
     - overlap to the east neighbour
   * - ``east_sign[11:0]``, ``east_sign_valid[2:0]``
     - out
     - sign relay to the east neighbour
   * - ``east_gradient_sum[15:0]``, ``east_gradient_tap[3:0]``, ``east_gradient_hop[4:0]``, ``east_gradient_valid``
     - out
     - eastbound gradient word
   * - ``east_total_sum[15:0]``, ``east_total_tap[3:0]``, ``east_total_valid``
     - in
     - westbound total from the east neighbour; ignored at the east end
   * - ``east_ring_data[15:0]``, ``east_ring_valid``, ``east_ring_start``
     - out
     - configuration ring flit to the east neighbour

The control outputs are ``north_valid``, ``east_overlap_valid``,
``east_sign_valid``, ``east_gradient_valid``, ``west_total_valid``,
``east_ring_valid`` and ``east_ring_start``. They are never unknown once a
reset has acted. ``scan_out`` is 0 in the RTL and carries chain data once
scan is inserted. The data outputs are specified only in cycles
where their valid bit is 1, except ``east_ring_data``, which is specified
whenever ``east_ring_valid`` is 1.

Reset
-----

``rst_core_n`` is sampled at every edge and passes through two registers
before it acts. The block is *in reset at edge e* when ``rst_core_n`` was
sampled low at edge ``e-2``. At an edge in reset every control register takes
its reset value, so every control output is 0 from the second edge after
``rst_core_n`` is first sampled low. An input sampled at an edge in reset is
ignored, which includes every valid bit at the west and east inputs and the
ring. The first input accepted after a reset is the one sampled two edges
after ``rst_core_n`` is first sampled high.

The minimum reset is one edge with ``rst_core_n`` sampled low. Every control
register, clock-gated ones included, is reset directly from the second reset
register, so one edge in reset clears all of them. No state needs more,
because datapath registers carry no reset and are marked by the valid bits
until they have flushed.

.. list-table:: Reset values
   :header-rows: 1

   * - state
     - after reset
   * - taps ``LL[0]``, ``UU[0]``
     - ``0x100`` (1.0)
   * - all other taps
     - 0
   * - ``SKEW0``, ``SKEW1``, ``MODE`` (so the instance is disabled), ``STEP``
     - 0
   * - capture
     - idle, not done; the capture memory keeps its contents
   * - pending broadcast operation, ring parser, held totals, gradient registers
     - empty
   * - learned instance index
     - unknown

A reset of one instance ``j`` affects the others only through the valid bits,
the chain and the ring. While it is in reset, its own and forwarded overlap
and sign fields are invalid, and its own fields stay invalid until it is
enabled again, so instances
``j+1`` to ``j+F`` lose ``north_valid`` for the blocks that use them and give
no gradient for them. A reset of the east end reaches instances 0 to ``F-1``
the same way, through the chip's return register. Words of the gradient chain
and totals that pass through the instance are lost, a ring packet in it is
lost, and a packet that it was forwarding arrives truncated at the east, where
its remaining flits are dropped (see Configuration ring). Row recovery is
given under Procedures.

Skew aligner
------------

Each path ``p`` has a 64-entry memory that is written every cycle with the
sample word captured at the south input register. ``SKEWp`` (0 to 60) delays
path ``p``. In steady state, the aligned word of path ``p`` in cycle ``a``
is the word sampled at the south pins at edge ``a - 3 - SKEWp``.

Let ``V_p`` be the later of the first edge out of reset and the edge at which
the last write of ``SKEWp`` took effect. The aligned word of path ``p`` in
cycle ``a`` is valid when ``a - V_p >= 3 + SKEWp`` and the block is not in
reset at edge ``a``. The own overlap field is valid when both paths are and
``MODE.enable`` is 1 in cycle ``a``. A
skew change therefore leaves ``3 + SKEWp`` invalid cycles on that path, during
which the aligner reads entries that are not part of the new alignment.

A write stores data bits ``[5:0]``, except that 61 to 63 store 60, and the
register reads back as stored. This keeps the read address away from the
write address. Bits ``[15:6]`` of the data are ignored.

Overlap
-------

The overlap bus of each path has three fields of two samples, packed as the
south samples.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - west input holds
     - east output holds
     - east valid bit
   * - 0
     - ``[15:0]``
     - positions ``2k-2``, ``2k-1`` (from ``k-1``)
     - own aligned positions ``2k``, ``2k+1``
     - own field valid
   * - 1
     - ``[31:16]``
     - positions ``2k-4``, ``2k-3`` (from ``k-2``)
     - west field 0 as registered
     - ``west_overlap_valid[0]`` as registered
   * - 2
     - ``[47:32]``
     - positions ``2k-6``, ``2k-5`` (from ``k-3``)
     - west field 1 as registered
     - ``west_overlap_valid[1]`` as registered

Every west input is registered once. The own field is on the east output in
the cycle of the aligned word. West field ``i`` that belongs to the block whose
own aligned word is in cycle ``a`` is sampled at edge ``a+1+i``. In a row, this
is what the west neighbour delivers, so all instances process a block in the
same cycles. At the west end, the chip returns the east end's overlap and
sign outputs through one register. These carry the east end's own positions
and those of its two western neighbours, of the previous block, and they
arrive in exactly this timing (one cycle of register against one block). In a
row of 32 they are positions 58 to 63.

Field 2 is read only at ``TAPS`` = 6 and 7. At lower ``TAPS`` its input pins
stay, so that every instance abuts the same neighbour, and they are unread.

Inverse transform
-----------------

For each position ``n`` of a block, with ``p0`` and ``p1`` the aligned samples
of the two paths, the lower and upper subbands are:

.. list-table::
   :header-rows: 1

   * - position
     - lower ``L``
     - upper ``U``
   * - even
     - ``(p0 + p1) >>> 1``
     - ``(p0 - p1) >>> 1``
   * - odd
     - ``(p0 + p1) >>> 1``
     - ``(p1 - p0) >>> 1``

``>>>`` is an arithmetic shift of the 9-bit sum, so the halving rounds toward
minus infinity. At an odd position, subtracting in the other order removes the
alternating sign before the halving. Both subbands then lie in -128 to 127 for
every pair of inputs.

Matrix FIR
----------

For each own position ``n`` (``2k`` and ``2k+1``), with all samples from the
same block:

.. code-block:: text

   yL[n] = sum over j = 0 .. TAPS-1 of ( LL[j] * L[n-j] + LU[j] * U[n-j] )
   yU[n] = sum over j = 0 .. TAPS-1 of ( UL[j] * L[n-j] + UU[j] * U[n-j] )

The sums are exact, in units of 2^-8, and fit in 21 bits. The result in cycle
``o`` is computed with every tap as held in cycle ``o - 5``, so a tap written
or updated at edge ``u`` is first used by the result in cycle ``u + 5``.

Recombiner
----------

.. list-table::
   :header-rows: 1

   * - bits of ``north_sample``
     - sample
   * - ``[9:0]``
     - ``yL[2k] + yU[2k]``
   * - ``[19:10]``
     - ``yL[2k] - yU[2k]``
   * - ``[29:20]``
     - ``yL[2k+1] + yU[2k+1]``
   * - ``[39:30]``
     - ``yL[2k+1] - yU[2k+1]``

Each sum ``v`` (2^-8 units) is rounded half away from zero to an integer,
``sign(v) * floor((|v| + 128) / 256)``, and saturated to -512 to 511.

Output timing and latency
-------------------------

The result of the block whose own aligned word is in cycle ``a`` is on
``north_sample`` in cycle ``a + 9``. At minimum skew (both ``SKEWp`` 0),
samples sampled at the south pins at edge ``m`` give their result in cycle
``m + 12``: the latency is 12 cycles in every instance. With skew, the latency
of path ``p`` grows by ``SKEWp``.

``north_valid`` in cycle ``a + 9`` is 1 when the own field in cycle ``a`` and
the west overlap fields 0 to ``F-1`` sampled at edges ``a+1`` to ``a+F`` were
valid, and the block was not in reset at any edge from ``a`` to ``a + 9``.
The own field's valid bit includes ``MODE.enable``, so a disabled instance
gives no valid result. The
block accepts new samples in every cycle and gives four output samples in
every cycle.

Sign relay
----------

The sign of a subband output is its most significant bit (1 for negative). The
sign bus has three fields of four bits:

.. list-table::
   :header-rows: 1

   * - bit in field
     - sign of
   * - 0
     - ``yL`` at the field's even position
   * - 1
     - ``yL`` at the field's odd position
   * - 2
     - ``yU`` at the field's even position
   * - 3
     - ``yU`` at the field's odd position

Fields, positions, forwarding and valid bits follow the overlap table
(``[3:0]``, ``[7:4]``, ``[11:8]``). The own field of a block is on
``east_sign`` in the same cycle as its result on ``north_sample``, with
``east_sign_valid[0]`` equal to ``north_valid``. West sign field ``i`` of the
block whose result is in cycle ``o`` is sampled at edge ``o+1+i``.

Adaptation
----------

Only the cross taps adapt, by sign-sign LMS toward zero correlation between
the recovered subbands. ``UL[0]`` does not adapt, because at lag 0 its
gradient equals that of ``LU[0]``, and adapting both would add leakage to a
clean subband when the leakage is one-sided. It keeps the value that the
calibration firmware writes. The adapted taps are numbered by a tap index
``i``:

.. list-table::
   :header-rows: 1

   * - index ``i``
     - tap
     - gradient term at own position ``n``
   * - ``0`` to ``TAPS-1``
     - ``LU[i]``
     - ``sL(n) * sU(n-i)``
   * - ``TAPS`` to ``2*TAPS-2``
     - ``UL[i-TAPS+1]``
     - ``sU(n) * sL(n-j)``, ``j = i-TAPS+1``

``sL(n)`` and ``sU(n)`` are +1 or -1 by the sign of ``yL[n]`` and ``yU[n]``
(zero counts as +1). The local gradient of tap ``i`` for a block is the sum of
its term over ``n = 2k`` and ``2k+1``, which is -2, 0 or +2. It is stored in a
gradient register at edge ``o + 4``, where ``o`` is the cycle of the block's
result. It is 0 unless the block's own sign field and all of the west sign
fields 0 to ``F-1`` sampled for it were valid, and it is 0 when the block is
in reset at any edge from ``o + 1`` to ``o + 4``.

Gradient chain
--------------

The west end is the instance with ``MODE.west_end`` set. While ``MODE.run``
is 1 in the cycle before an edge, it starts one word at that edge: tap index
``r`` from a rotation counter, which is 0 after reset and steps through 0 to
``2*TAPS-2`` with every word started and then wraps, sum equal to its
own gradient register of tap ``r``, hop 1 and valid 1. It ignores its west
gradient inputs. Every other instance registers the word from its west inputs
at every edge, adding the value of its own gradient register for the tap
that the word names (held in the cycle before the edge) and incrementing the
hop count modulo 32. The output word is on the east outputs in the cycle
after the edge. The sum is 16 bits and wraps, which a row of 32 never
reaches. A word whose valid bit is 0 stays invalid, and its other fields are
unspecified. The sum of a word whose tap index is above ``2*TAPS-2`` is
unspecified. The west end reads its gradient registers and the rotation
counter as held in the cycle before the edge, as the other instances do. The
path from the west pins through the gradient select and the adder to the register
is one cycle by architecture.

Instance ``k`` therefore receives hop ``k``. Each instance other than the west
end learns its index from the hop of every valid word that it registers. The
west end's index is 0 and always known. At other instances the learned index
is unknown after reset until the first valid word.

Totals
------

The east end (``MODE.east_end`` set) returns its own outgoing word as the
total: its ``west_total`` outputs carry the sum, tap and valid bit of its
chain register (the register that drives its east gradient outputs), and it
ignores its east total inputs. The west total outputs follow ``MODE.east_end``
as held in the same cycle. Every other instance
registers the total from its east inputs at every edge and drives its west
total outputs from that register.

A word started by the west end at edge ``c`` is in the east end's chain
register at edge ``c + N - 1``, and instance ``k`` registers the total at edge
``E_k = c + 2N - 2 - k`` (the east end at ``c + N - 1``). Instance ``k`` holds
the total for ``k`` cycles and applies it at edge ``E_k + k + 1 = c + 2N - 1``,
the same edge in every instance:

.. code-block:: text

   tap = clamp(tap - step * sgn(total), -512, 511)      sgn(0) = 0
   step = 1 << STEP

Exactly: at edge ``e`` an instance applies the total that it registered at
edge ``e - 1 - k``, where ``STEP`` is the value held in cycle ``e - 1`` and
``k`` is the instance's index as held in cycle ``e - 2``: 0 if
``MODE.west_end`` is set, and otherwise the learned index. Nothing is applied
when that index is unknown, when the total's valid bit is 0, when its tap
index is above ``2*TAPS-2``, or when the instance is in reset at any edge
from ``e - k`` to ``e``. Every instance of the row therefore applies the same
updates at the same edges and keeps one set of taps. Taking the index from
cycle ``e - 2`` keeps the west pins and the ring out of the update's select,
and matters only in the cycles in which ``MODE.west_end`` or the learned
index changes.

Configuration ring
------------------

The ring runs west to east through every instance and carries flits of 16
bits. A flit is a cycle with ``ring_valid`` 1, and ``ring_start`` is read
only in such a cycle. A packet is a header flit with ``ring_start`` 1
followed by three more flits with ``ring_start`` 0. Idle cycles may fall
between flits. A flit with ``ring_start`` 1 always begins a new packet, and a
packet that it interrupts is abandoned. A write is performed once its data
flit has been registered, even if its packet is abandoned later.

.. list-table:: Packet
   :header-rows: 1

   * - flit
     - contents
   * - 0, header
     - ``[15:14]`` opcode (0 write, 1 read, 2 and 3 ignored), ``[13]`` broadcast,
       ``[12:8]`` count, ``[7:0]`` 0
   * - 1, address
     - register address
   * - 2, data
     - write data; ignored by reads
   * - 3, response
     - read data, filled in by the target; forwarded unchanged by writes

Every instance registers each flit from its west inputs once and forwards it
east in the next cycle, with three changes. The header's count is decremented
modulo 32. The target of a read replaces the response flit's data with the
value read. A flit with ``ring_start`` 0 that belongs to no open packet (after
a reset, or after a packet's three flits) is dropped, so that the rest of a
packet cut by a reset can't be taken as part of the next one. A packet is
open from its header until its third flit after it. Instance ``k`` therefore sees count ``C - k`` modulo 32, where
``C`` is the count sent into the west end.

An addressed packet (broadcast 0) has one target, the instance that receives
count 0. A write takes effect at the edge after the edge ``D`` at which its
data flit is registered. A read returns the value that the register holds in
cycle ``A``, where ``A`` is the edge at which the address flit is registered.

A broadcast write (broadcast 1) acts in every instance. An instance that
receives count ``c`` performs it at edge ``D + 1 + c``. With ``C`` at least
``N - 1``, every instance of the row therefore performs it at the same edge.
With ``c`` above 0, the write is pending in cycles ``D+1`` to ``D+c``. Each
instance holds one pending broadcast write. A broadcast write whose data flit
is registered at an edge ``D'`` is not performed when another broadcast write
is pending in cycle ``D'``. Every instance of a row ends a pending write at
the same edge, so the data flits of two broadcast writes must enter the west
end at least ``C + 1`` cycles apart, or the second is performed only in some
instances. Broadcast reads are forwarded and not performed.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - address
     - name
     - contents
   * - ``0x000`` + 8f + j
     - tap
     - tap ``j`` of FIR ``f`` (0 ``LL``, 1 ``LU``, 2 ``UL``, 3 ``UU``): ``[9:0]``,
       read sign-extended to 16 bits; ``j >= TAPS`` reads 0 and ignores writes
   * - ``0x020``
     - ``SKEW0``
     - ``[5:0]`` skew of path 0, 0 to 60; a write above 60 stores 60
   * - ``0x021``
     - ``SKEW1``
     - skew of path 1, as ``SKEW0``
   * - ``0x022``
     - ``MODE``
     - ``[0]`` west_end, ``[1]`` east_end, ``[2]`` run (acts at the west end
       only), ``[3]`` enable (own results, signs and gradients valid)
   * - ``0x023``
     - ``CAPTURE``
     - write: ``[0]`` 1 arms a capture; read: ``[0]`` armed, ``[1]`` running,
       ``[2]`` done
   * - ``0x024``
     - ``STATUS``
     - read only: ``[4:0]`` index (0 at the west end, and 0 while unknown),
       ``[5]`` index known (1 at the west end), ``[6]`` saturated (metal
       revision 2 on), ``[11:8]`` ``TAPS``, ``[15:12]`` metal revision; a
       write clears ``[6]``
   * - ``0x025``
     - ``STEP``
     - ``[1:0]`` adaptation step, ``1 << STEP`` LSB per update
   * - ``0x400`` to ``0x7FF``
     - capture data
     - read only: ``[9:1]`` of the address is the capture cycle ``i``,
       ``[0]`` selects bits ``[15:0]`` or ``[31:16]`` of its word

Other addresses read 0 and ignore writes. Unused bits read 0.

The metal revision in ``STATUS[15:12]`` is set only by the metal layers. Each
of its bits is joined by metal to one cell of a tie-high and tie-low pair that
the base layers hold side by side. The field reads 0 in the base layers and 1
in this release, and it changes with every metal revision, so that firmware
can tell the revisions of a chip apart. Metal revision 2 moves bit 0 back to
its tie-low cell and bit 1 to its tie-high cell, so the field reads 2.

From metal revision 2, ``STATUS[6]`` tells the calibration firmware that the
recombiner clipped. It is set at the edge that registers a north output word
with ``north_valid`` 1 in which saturation forced at least one of the four
samples to ``0x1FF`` or ``0x200``, because its rounded sum lay above 511 or
below -512. A sum that rounds to exactly 511 or -512 does not set it, and
neither does a word with ``north_valid`` 0. The flag then holds until a ring
write to ``STATUS`` is performed in this instance, addressed or broadcast and
with any data, at the edge where such a write to a writable register would
take effect. Reset clears it. In metal revisions 0 and 1 the bit reads 0 and
a write to ``STATUS`` does nothing.

Capture
-------

A write of ``CAPTURE[0]`` = 1 performed at edge ``W`` arms the capture when
it is idle or done in cycle ``W-1``, and clears done. It does nothing when the
capture is armed or running in that cycle. A write of 0 does nothing. Once armed, the capture starts with
the first word sampled at the south pins, at or after the arming edge, whose
``south_frame`` is 1. It stores that word and the next 511, each as
``{south_path1_sample, south_path0_sample}``, then becomes done. Capture cycle
``i`` goes to memory ``i mod 2`` at address ``i div 2``. Because arming by a
broadcast write happens at the same edge in every instance, every instance of
a row captures the same frame.

Let ``W`` be the edge at which the arming write is performed and ``m`` the
edge at which capture word 0 is sampled at the south pins (``m >= W``). Word
``i`` is written at edge ``m+1+i``. ``CAPTURE`` reads armed in cycles ``W``
to ``m``, running in cycles ``m+1`` to ``m+511``, and done from cycle
``m+512`` until the next arming.

A read of capture data whose address flit is registered at edge ``A``
returns 0 when a capture word is written at edge ``A+1`` (``A`` from ``m`` to
``m+511``), and the capture continues undisturbed. Otherwise it returns the
stored word. Capture data that no completed capture has written since power-up
are unknown, and a test reads only words of a completed capture. After a reset the capture is idle and the memory keeps
what was written, so data of an interrupted capture are unspecified until
the next capture is done.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - ring write and total update on one tap at one edge
     - the write wins and that update is lost in this instance; a broadcast
       write does the same in every instance, so the row stays equal
   * - addressed write and broadcast write on one register at one edge
     - the broadcast write wins
   * - ring read of a tap updated near the read
     - an update at edge ``A`` is seen, one at ``A+1`` is not
   * - read of capture data that meets a capture write
     - returns 0; the capture is not disturbed
   * - capture armed twice
     - a second arm while armed or running does nothing; after done it starts
       a new capture, which overwrites the memory
   * - skew written above 60
     - stores 60
   * - skew changed in traffic
     - that path's aligned words are invalid for ``3 + SKEWp`` cycles
   * - ``MODE`` changed with words in flight
     - acts at its edge; words in flight can be lost or counted twice, so
       ``MODE`` is written only as Procedures give
   * - second broadcast write while one is pending
     - forwarded, not performed
   * - packet abandoned after its data flit
     - the write is still performed
   * - saturation and a write to ``STATUS`` at one edge
     - ``STATUS[6]`` is set, so no saturation is lost

Procedures
----------

Cross-tap writes and step changes, in a row of ``N``:

#. Clear ``MODE.run`` at the west end by an addressed write.
#. Wait ``2N + 8`` cycles after that write is performed, so that every word
   started has been applied.
#. Write the taps or ``STEP`` by broadcast writes with a count ``C`` from
   ``N-1`` to 31, their data flits at least ``C + 2`` cycles apart.
#. Set ``MODE.run`` at the west end again.

``MODE`` is written only by addressed writes, because its end bits differ
between instances.

Recovery after a reset of one instance: stop adaptation and wait as above,
read every tap from an instance that was not reset, rewrite the reset
instance's ``SKEW0``, ``SKEW1`` and ``STEP`` and its ``MODE`` with enable 0,
rewrite every tap of the row (direct and cross) by broadcast writes, then
set ``MODE.enable`` in the reset instance and resume. Until then the row can
hold more than one set of taps, and the disabled instance gives no valid
results, so it can't pass wrong data with its skew or taps at their reset
values.

A capture of the row is armed by one broadcast write of ``CAPTURE`` with
``C = N-1`` or more.
