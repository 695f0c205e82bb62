FMU interface
=============

The FMU takes antialiasing sample sets for one 32x32 tile, merges each into the surface records of its pixel, and on a flush
returns the tile as resolved RGBA8 colour. This note gives what is seen at the ports and registers, in enough detail to
verify the block from outside. Where two requests can meet on one pixel, register or handshake, the outcome is stated, or
it is stated that the order is free.

The note covers two revisions, the base (revision 0x01) and its first metal revision (0x02). They are told apart by the
low byte of the ID register, and they differ only in how the resolve rounds.

Ports
-----

All inputs and outputs other than the clocks and resets are sampled and driven on the rising edge of their clock. An
output that rises or falls at an edge changes just after it, so the new value is first sampled at the next edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 909 ps (1.1 GHz)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk_core``
     - a beat of eight sample sets is offered
   * - ``in_ready``
     - out
     - 1
     - ``clk_core``
     - the FMU accepts the beat offered
   * - ``in_data``
     - in
     - 1024
     - ``clk_core``
     - lane i in bits [128i+127:128i]
   * - ``out_valid``
     - out
     - 1
     - ``clk_core``
     - a resolved beat is offered
   * - ``out_ready``
     - in
     - 1
     - ``clk_core``
     - the receiver accepts it
   * - ``out_data``
     - out
     - 256
     - ``clk_core``
     - lane i in bits [32i+31:32i]
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 5 ns, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - four-phase request
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - four-phase acknowledge
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``clk_reg``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is 1 after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional use
   * - ``scan_mode``
     - in
     - 1
     - both
     - test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 78
     - both
     - scan chains, 8 for each partition (bits 8p to 8p+7) and 14 for the top

A transfer on a stream takes place at a rising edge of ``clk_core`` at which valid and ready are both 1. The FMU never
needs a beat to be held once offered, and it holds ``out_valid`` and ``out_data`` steady until the beat is taken, except
at a core reset.

Sample sets
-----------

Each lane of a beat carries one sample set of 128 bits.

========= ====== ==========================================================================
bits      width  field
========= ====== ==========================================================================
[9:0]     10     pixel address in the tile, quad ordered (below)
[33:10]   24     depth at the pixel centre, unsigned, smaller is nearer
[49:34]   16     depth gradient dz/dx, two's complement
[65:50]   16     depth gradient dz/dy, two's complement
[87:66]   22     primitive ID
[95:88]   8      coverage, one bit for each sample
[127:96]  32     colour, R in [103:96], G in [111:104], B in [119:112], A in [127:120]
========= ====== ==========================================================================

For pixel (x, y) of the tile the address is {y[4:1], x[4:2], x[1], y[0], x[0]}. Bits [2:0] name the partition and bits
[9:3] the pixel inside it, so the eight pixels of two horizontally adjacent quads fall in eight different partitions.

A lane whose coverage is zero carries no pixel and is ignored. Any lane of a beat may name any pixel, and several lanes
may name one pixel or one partition.

Merge
-----

Each pixel keeps up to ``SURFACE_SLOTS`` (4 in this build) surface records, in depth order, nearest first. A record holds the depth,
gradients, primitive ID, coverage and colour of a surface. The coverage of a pixel's records never overlaps, and no stored
record has zero coverage. After a reset, a flush or a BIST run every pixel has no record.

Sample sets to one pixel are merged in the order in which they were accepted, and within a beat in lane order, lane 0
first. A sample set S with coverage C is merged into the records R[0] to R[n-1] of its pixel as follows. All arithmetic
is exact and unsigned unless stated.

1. **Tolerance.** ``T = ((|dz/dx| + |dz/dy|) >> SHIFT) + BIAS``, from S's own gradients and the DEPTH_TOL register. The
   absolute value of -32768 is 32768.
2. **Plane match.** R[i] matches when its primitive ID equals S's, or when ``|z(S) - z(R[i])| <= T``. The first matching
   record in depth order is taken, at index m.
3. **Merge on a match.** With w_r = popcount(coverage of R[m]) and w_s = popcount(C), each 8-bit colour channel of R[m]
   becomes floor((c_r * w_r + c_s * w_s) / (w_r + w_s)). The coverage of R[m] becomes its own ORed with the bits of C
   that no nearer record holds. Every record behind R[m] loses the bits of C. R[m] keeps its depth, gradients and
   primitive ID.
4. **Insert when nothing matches.** S goes in at position p, the number of records whose depth is less than or equal to
   z(S). (A set of equal depth always matches in step 2, since T is never negative.) Its coverage is the bits of C that no record
   ahead of it holds. Every record behind it loses the bits of C. If its coverage is zero, S is dropped.
5. **Cleanup.** Every record whose coverage has become zero is removed, and the others keep their order.
6. **Eviction.** If more than ``SURFACE_SLOTS`` records remain, the one with the fewest coverage bits after steps 3 to 5
   is removed, the new one included. Of equal counts the farthest goes.

The new set's own count w_s counts C before any bit is taken from it.

Resolve
-------

On a flush the FMU returns the tile as 128 beats of eight pixels. Beat k carries the pixels of addresses 8k to 8k+7, lane
i the address 8k+i. Each channel of a pixel is taken from the coverage-weighted sum

  S = sum over records of c * popcount(coverage) + c_clear * (8 - popcount(all coverage))

where c_clear is the channel of CLEAR_COLOR.

.. list-table::
   :header-rows: 1

   * - revision
     - channel
   * - 0x01
     - floor(S / 8)
   * - 0x02
     - floor((S + 4) / 8), rounded to nearest, so a remainder of 4 rounds up

S is at most 2,040, so the channel never exceeds 255. A pixel with no record resolves to CLEAR_COLOR exactly in both
revisions. The blend of a merge rounds down in both. The tile is empty after the resolve.

Register port
-------------

The register port is a four-phase handshake in the ``clk_reg`` domain. The requester raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` steady, and keeps them so until it sees ``reg_ack`` at 1. It then lowers
``reg_req`` and waits for ``reg_ack`` to fall before it starts the next request. Between two requests ``reg_req`` is 0
at one rising ``clk_reg`` edge at least, so that the port sees each request end. ``reg_rdata`` holds the read value
while ``reg_ack`` is 1 after a read. ``reg_ack`` changes only at rising edges of ``clk_reg``, so the requester needs no
synchronizer. ``reg_ack`` rises at the third ``clk_reg`` edge after the first edge that samples ``reg_req`` at 1, or at
the fourth where a synchronizer takes an extra edge, and falls in the same way after ``reg_req`` falls. A write held by
a flush or BIST run, and a DEPTH_TOL write, wait in addition (see Where requests meet).

============= ============ ====== ======================== ============================================================
address       name         access reset                    bits
============= ============ ====== ======================== ============================================================
0x00          ID           R      0x464D5501 or 0x464D5502 identification, bits [7:0] the revision
0x01          CTRL         W      0                        bit 0 FLUSH, bit 1 BIST_START, written as 1 to act; reads 0
0x02          STATUS       R      0                        bit 0 FLUSH_BUSY, bit 1 BIST_BUSY, bits [15:8] BIST_DONE,
                                                           bits [23:16] BIST_FAIL, one bit for each partition
0x03          CLEAR_COLOR  RW     0                        colour of uncovered samples, channels as in a sample set
0x04          DEPTH_TOL    RW     0                        bits [15:0] BIAS, bits [19:16] SHIFT, other bits read 0
other         none         R      0                        reads 0, a write has no effect and is acknowledged
============= ============ ====== ======================== ============================================================

A write to ID or STATUS, and the CTRL bits above bit 1, have no effect, and the write is acknowledged. A write of
CTRL with FLUSH at 1 starts a flush. One with BIST_START at 1 and FLUSH at 0 starts a BIST run. With both at
1 only the flush starts. The acknowledge of a CTRL write comes once the flush or BIST run has started, not when it ends.

Flush
-----

A flush starts at the ``clk_core`` edge at which the core performs the CTRL write, and from that edge ``in_ready`` is 0.
Every sample set accepted before it is merged, and then the tile is resolved and returned on ``out_*``. ``out_valid``
rises at the tenth ``clk_core`` edge after the start when no sample set is in flight, and at most 40 edges after it.
A flush that starts before the tenth ``clk_core`` edge after a core reset release (the eleventh where the first edge
does not sample the release cleanly) counts from that edge.
``in_ready`` stays 0, and STATUS.FLUSH_BUSY stays 1, until the last of the 128 beats has been taken. Both change at the
second ``clk_core`` edge after the one that takes the last beat, unless a held CTRL write starts the next operation.
There ``in_ready`` rises, and a STATUS read that the core performs at that edge or later returns FLUSH_BUSY at 0.

Every beat accepted before the first resolved beat belongs to the tile, and every beat accepted after the last resolved
beat belongs to the next tile. With ``out_ready`` held at 1 the 128 beats leave in 128 consecutive cycles. When
``out_ready`` is 0 the resolve waits, and no beat is lost or repeated. Once the first beat is offered, ``out_valid`` stays
1 until the last beat has been taken.

BIST
----

A BIST run tests all the macros (64 with four slots) at once with March C- (six elements, ten operations a word). It
starts at the ``clk_core`` edge at which the core performs the CTRL write, and from that edge ``in_ready`` is 0 and
STATUS.BIST_BUSY is 1. Sample sets accepted before are merged first. ``in_ready`` is released 1,290 core cycles after
the start when no sample set is in flight. Sets in flight add the cycles that they take to merge. A run that starts
before the tenth ``clk_core`` edge after a core reset release (the eleventh where the first edge does not sample the
release cleanly) counts from that edge. At the end
STATUS.BIST_DONE has a bit set for each partition, STATUS.BIST_FAIL a bit for each partition in which any macro returned
a wrong bit, BIST_BUSY falls and ``in_ready`` is released. A STATUS read that the core performs at the edge that releases
``in_ready``, or later, returns BIST_BUSY at 0. The run overwrites the macros, so the tile is empty afterwards. BIST_DONE
and BIST_FAIL are cleared when the next run starts and at a core reset.

Sustained rate
--------------

With ``out_ready`` at 1, no flush or BIST run in progress, and every beat naming eight different partitions in its eight
lanes, ``in_ready`` stays 1 and a beat is accepted in every cycle: eight sample sets a cycle. A beat in which several
lanes name one partition takes one cycle for each lane that the partition receives, and beats that follow can share
those cycles. Each partition takes one sample set a cycle.

Resets
------

Both resets are asynchronous, active low, and may be asserted and released at any time. Each must stay low for at least
20 ns, four ``clk_reg`` periods and 22 ``clk_core`` periods, with both clocks running. That length lets the
synchronizers of both domains, the core pipeline and both halves of the register handshake see the reset. After power-up
both resets must be applied once before either is used alone.

.. list-table::
   :header-rows: 1

   * - event
     - core side
     - register port
   * - ``rst_core_n`` low
     - ``in_ready`` and ``out_valid`` fall at once, without a clock edge. Sample sets in flight are lost, the tile is
       emptied, a flush or BIST run is abandoned and the registers take their reset values.
     - ``reg_ack`` is 0 from the fourth rising ``clk_reg`` edge after the assertion until the core is out of reset
       (the third, where the first edge samples the assertion cleanly). An acknowledge seen before that belongs to an
       access completed before the reset and carries its data. That access is complete. It is not performed again, even
       where ``reg_req`` is still held after the release, and no acknowledge rises until the next request.
   * - ``rst_core_n`` released
     - ``in_ready`` rises at the fourth ``clk_core`` edge after the release, or at the fifth where the first edge does
       not sample the release cleanly. A beat offered from the first cycle after the release is either accepted and
       merged once, or refused.
     - A request that was still waiting for its acknowledge at the reset is served once the core is out of reset, on
       the registers' reset values. A write that was in progress is performed then, so it is never lost.
   * - ``rst_reg_n`` low
     - Unaffected. Traffic, flush and BIST go on.
     - ``reg_ack`` falls at once and ``reg_rdata`` clears. A write in progress is performed once or not at all (the
       order is free). The requester must start afresh after the release.
   * - ``rst_reg_n`` released
     - Unaffected.
     - A request may start in the first ``clk_reg`` cycle after the release, or be held through it. A request held
       through the release is a new access. The port takes ``reg_req`` from the fourth rising ``clk_reg`` edge after the
       release on (two synchronizer edges and one registered reset edge), and the acknowledge then comes as many edges
       later as in steady state.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two lanes of one beat to one pixel
     - merged in lane order, the lower lane first
   * - two lanes of one beat to one partition, different pixels
     - both merged, one cycle apart; the result is as if in lane order
   * - sample sets to one pixel in consecutive or near cycles
     - each is merged against the result of the one before, whatever the distance
   * - a set that matches no record when all slots are full
     - inserted, then the record with the fewest visible samples is evicted, possibly the new one
   * - a set behind records that already hold all its samples
     - dropped, as it owns no visible sample
   * - coverage ties in eviction
     - the farthest of the tied records is evicted
   * - equal depth of a new set and a record
     - always a plane match, since the tolerance is never negative
   * - zero coverage
     - the lane is ignored
   * - a flush or BIST start with sample sets in flight
     - the sets accepted before the start are merged first
   * - a CTRL write while a flush or BIST run is in progress
     - held, as every write is (below); it then starts its operation
   * - FLUSH and BIST_START in one write
     - only the flush starts
   * - ``out_ready`` low during a resolve
     - the resolve waits; beats leave in order, none lost or repeated
   * - a register write while a flush or BIST run is in progress
     - the acknowledge is held until the flush or BIST run has ended, and the write then takes effect; reads are
       served at once
   * - a DEPTH_TOL write with sample sets in flight
     - the write waits until every set accepted before the request has entered its partition, and then takes effect. It
       is performed 1 to 17 ``clk_core`` cycles later than a write to another register would be (1 when no set waits in
       the intake), and ``reg_ack`` follows it as for any write. ``in_ready`` and the stream are as they would be
       without the write. Sets accepted before the request are merged with the old tolerance, sets accepted after the
       acknowledge with the new one, and which is free for sets accepted while the write is being acknowledged
   * - a reset of one domain in mid-traffic or in a register transfer
     - as in the reset table
