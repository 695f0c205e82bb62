Partition trial synthesis and the slot count
============================================

The first synthesis of ``fmu_part`` at the slow corner set ``SURFACE_SLOTS``. The plan asked for the count within 2 to
4 that brings the partition nearest 25,000 cells.

======== ======= ========= =====================================
slots    cells   registers synthesis estimate at 909 ps
======== ======= ========= =====================================
2        11,307  1,966     met, +3 ps
3        14,358  2,475     met, +2 ps
4        17,675  3,114     missed, -50 ps (P2 -63 ps, P3 -66 ps)
======== ======= ========= =====================================

Four slots is nearest 25,000, so ``SURFACE_SLOTS`` is 4 and the block has 64 macros. The plan's partition estimate is
corrected to the synthesized figure rather than the design being padded.

At four slots the worst path ran from ``p2_set_factor`` to ``p3_record``, the set colour's multiply in the P3 blend,
and the P2 loop missed with it. The fix kept the arithmetic and moved selects out of the loops:

- The colour at bypass distance 2 is taken from P3's output register while the set is in P2, so P3 chooses only among
  its own forwarded colours, through a one-hot slot select.
- Coverage counts are worked out for the read and the forwarded records apart, and the forward choice is made after
  the counts.
- The tolerance sum moved beside the macro read, and the resolve sum was split in two.

With synthesis aimed 7% inside the period, the project's script then met 909 ps at the default effort with 67 ps to
spare (19,816 cells), against a 43 ps miss before. The estimate is synthesis's own, with a typical-only macro view, so
these figures are estimates. The blend factors were checked exhaustively against the specification's division, and the
partition's unit bench passed at 2, 3 and 4 slots after each change.
