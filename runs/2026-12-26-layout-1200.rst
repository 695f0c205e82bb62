Layouts at 833 ps
=================

The first layouts of release 1.3's base, built against the 833 ps constraints from commit 7133d28 on, on 4 threads.
Each line below names the change that the run tried and what the flow's final report, or the sign-off where named,
read. Setup is at the slow corner and hold at the fast one. The top's skew is its share (its own flops and each
partition's pin plus the partition's own delay) at the slow, fast and typical corners.

Partition
---------

The partition's RTL was not changed. Synthesized against 833 ps from RVT and LVT, it met 833 ps at the first layout,
but its outline, which follows the synthesized cell area, overran the die-area goal of 10,263 um2.

=================================================== ========= ============ ======== ======== ======= ====== =========
run                                                 commit    synth cells  die um2  setup    hold    SLVT   verdict
=================================================== ========= ============ ======== ======== ======= ====== =========
RVT and LVT, hold 5 ps past zero                    7133d28   20,525       10,605   +25.1    +4.7    6.7%   too large
 same, sign-off ``fmu_part_1200``                                                   +30.2    +1.5           goals fail
RVT, LVT and SLVT, hold 5 ps past zero (trial)                18,407       10,062   +22.9    +3.0    20.4%
RVT and LVT, synthesis aim 0.97 (trial)                       19,533       10,363   +29.3    +4.5    12.7%  too large
RVT, LVT and SLVT, hold 10 ps past zero             3833bc4   18,407       10,062   +23.7    +6.9    19.9%
 same, sign-off timing of ``fmu_part_1200``                                         +28.4    +7.0
=================================================== ========= ============ ======== ======== ======= ====== =========

The first partition's sign-off hold (+1.5 ps) read 3.2 ps under the flow's. The trials ran in build folders of their
own with synthesis settings given on make's command line. The partition with SLVT in synthesis was kept: it fits the
outline, uses a fifth of its cells in SLVT (under the 35% ceiling), and its least period is 809.3 ps at the slow corner
(the view's minimum-period arc).

Top
---

=========================================================== ============ ======== ======= ======================
run                                                         partition    setup    hold    skew (ps)
=========================================================== ============ ======== ======= ======================
one gate over the 256 output flops                          RVT, LVT     -39.3 after 3 ECO rounds
a gate for each output lane                                 RVT, LVT     -9.6 after 3 ECO rounds
and SLVT gates on the ten gates enabled from ports          RVT, LVT     +12.1    +9.9    46.3, 41.1, 42.5
and the partition's views with the hook and the timer's     RVT, LVT     +6.8     +9.7    42.0, 37.7, --
least period
 same, sign-off timing of ``fmu_1200``                                   +7.9     +9.7
closer M7 straps round the front row's feeds                SLVT         +24.0    +5.2    56.2, 56.7, 57.1
release 1.2's grid                                          SLVT         +22.7    +9.6    47.3, 50.1, 50.4
balance window 36 ps, partitions counted (closer straps)     SLVT         +10.0    +3.2    56.4, 57.0, 57.3
balance window 36 ps, partitions counted (release 1.2 grid)  SLVT         +22.7    +4.8    52.8, 51.0, 51.2
early sinks delayed by a hold cell, fast corner, 142 sinks  SLVT         +22.4    +3.5    93.9, 43.8, 53.5
early sinks delayed by a BUFx4, fast corner, 33 sinks       SLVT         +22.7    +3.2    47.0, 45.0, 44.4
early sinks at the slow or the fast corner, 37 sinks        SLVT         +22.7    +3.2    39.3, 45.0, 41.0
 and hold repaired 6 ps past zero in the ECO stage          SLVT         +22.7    +6.5    39.3, 45.0, 41.0
=========================================================== ============ ======== ======= ======================

The one gate of the output register was the top's last miss: the tree builder hung it about 290 ps ahead of its
flops, so ``out_ready`` had its 410 ps input delay and the gate's 64 ps setup within some 100 ps. With a gate a lane
the tree clocks each about 120 ps later (the gate's clock at 346 ps against 224 ps), and the SLVT gate's setup is
about 20 ps shorter.

The closer M7 straps took clock tracks again, as in release 1.1's trials. With release 1.2's grid and the smaller
partition, 98% of the top's flops lay within 30 ps at the slow corner and 36 ps at the fast one, and a few sinks at
each end set the skew: crossbar and FIFO flops and three partitions at the early end, and two leaf clusters of
``u_activity`` in the strip at the late end. Counting the partitions in the late-cluster balance only upsized more
buffers. A hold delay cell at each early sink took 15 ps at the fast corner and about 90 ps at the slow one. A BUFx4
of the tree's flavour scales as the tree does, and taking early sinks at either corner gave the kept result. The
early-sink buffers moved single flops, so scan hops from their neighbours set the worst hold (-2.7 ps in the first
ECO round), which the ECO rounds repair. The final report of the kept top:

.. code-block:: text

   slow     clk_core skew 39.3 ps, earliest 451.5 (g_part[4].u_part/clk_core), latest 490.8 (u_activity.hold_q[3]$_DFF_P_/CLK)
   fast     clk_core skew 45.0 ps, earliest 260.9 (u_collect.memory[549]$_DFF_P_/CLK), latest 305.9 (u_activity.hold_q[3]$_DFF_P_/CLK)
   typical  clk_core skew 41.0 ps, earliest 332.0 (g_part[4].u_part/clk_core), latest 373.0 (u_activity.hold_q[3]$_DFF_P_/CLK)
   worst slack max 22.7
   worst slack min 6.5

IR at 1.2 GHz
-------------

The sign-off's power and IR of ``fmu_1200`` on the first top with the RVT and LVT partition read 1.76% (VDD) and
1.82% (VSS). That run read the committed bump file, which still held release 1.2's die, so
its sources were not this layout's bumps. The bump count was then found to give 45 bumps on the smaller die, and both
were mended (commit 3f7488a). The closing run gives the drop of the kept layout.

Not run
-------

No layout here was signed off whole. The trials' figures come from the flow's final reports.
