Metal ECO stage trials, 2026-12-26
==================================

Scratch layouts of both levels of the release 1.2 base, each followed by the metal-only ECO stage with the rounding
change list (``eco/fmu_part_round.tcl``) and the revision field (``eco/fmu_revision.tcl``), made while the stage and the
base's spare cells were written, from scripts that were committed as they settled (e5 at ``7473894``; e1 to e4 ran
on scripts in between commits). They are not the recorded base: the base's own record run starts from commit
``c02c84b``. Figures are from the flow's own extraction and reports, not from the sign-off.

What decided the design
-----------------------

The first trial bound the 120 gates of the rounding (30 a channel, five deep behind the old D nets) to spares on a base
without the ECO margin. The colour registers' paths had 81 ps of slack, since synthesis had built the output stage's
11-bit add as a ripple of full adders, and the changed paths missed by up to 876 ps::

   u_resolve.color[31]$_DFFE_PP_/D  1029.3 1905.2 -875.9 (VIOLATED)
     3   26.6  296.3  184.7  895.8 v _23744_/Y (AO32x1_ASAP7_75t_R)
     1    9.9  197.5  157.4 1053.1 ^ spare_g18_nand2x1_0/Y (NAND2x1_ASAP7_75t_L)

A synthesis-only margin of 450 ps on the partition's output registers took those paths to 350 ps and more after
layout, for 146 cells. The binding was then the limit: the nearest-spare rule left one channel's gates up to 85 um
apart. Late gates first, the wire refinement and the timing refinement followed. The trials also found the spare tie
cell and net sharing one name, which the sign-off's netlist reader refuses.

.. list-table::
   :header-rows: 1

   * - trial
     - base and binding
     - worst changed path, slow corner
   * - e1
     - no margin, LVT spares, nearest spare
     - -875.9 ps
   * - e2
     - 450 ps margin, SLVT spares with x2 gates, nearest spare
     - -312.6 ps
   * - e3
     - as e2, carries at most five gates deep, late gates first, wire refinement
     - +21.2 ps
   * - e4
     - as e3, with base nets weighted as late nets
     - -3.0 ps
   * - e5
     - as e4, with the timing refinement (6 moves)
     - +30.9 ps

Last trial (e5)
---------------

- Partition: 120 spares used of 375 (XOR2x2 32, NOR2x2 18, NAND2x2 15, NOR2x1 14, NAND2x1 13, XNOR2x2 12, INVx2 10,
  AOI21x1 4, INVx1 2), 34 um on average from the logic that they join, 196 nets routed again, 0 router markers. The
  partition's own setup and hold read +23.6 and +6.6 ps, as on the base.
- Top: bits 0 and 1 of the revision field moved to their other tie cells, 2 nets routed again, 0 router markers.
  Setup +30.9 ps and hold +8.8 ps.
- The top's own skew read 52.9 ps at the slow corner (46.4 fast), over its 50 ps share.

Top skew
--------

The latest flops of the top are the crossbar's lane registers behind their transport gates. Lane 6's gate stands at
(274, 44) um and its tree reaches flops 100 um away along the strip, through a BUFx6f 62 um from the gate's buffer. Four
trials from the same routed top (slow / fast corner skew of the top's share):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - skew, ps
   * - s0
     - the base as above
     - 52.9 / 46.4
   * - s1
     - the ECO's clock balance upsizes buffers of flops 36 ps late in place of 42
     - 51.3 / 49.1
   * - s2
     - the tree builder held to 20 ps in place of 30 (the same tree came out: 21.9 ps before routing)
     - 52.9 / 46.4
   * - s3
     - the balance marks flops late at the slow corner too (22 buffers upsized)
     - 56.2 / 54.5
   * - s4
     - the top laid out without its spare groups (from synthesis)
     - 41.8 / 49.2

Upsizing a leaf loads the branch above it, and s3 made the latest flop later. None of these is kept. The partition's
slew fix (commit ``4dd836e``) then changed its timing views, and the top rebuilt on them (commit ``a46e2ee``) read 49.0
ps slow, 40.9 ps fast and 37.2 ps typical, within its share but with 1 ps to spare at the slow corner. A tree limit
of 20 ps and a clock wire estimate on M5 gave the same tree on that top too.

Not checked here: the sign-off on these layouts, the own checks, and the GDS layers that the revision changes.
