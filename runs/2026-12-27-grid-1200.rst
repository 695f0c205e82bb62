Top grid at 1.2 GHz
===================

Three layouts of the top, each from the grid stage to GDS and views at 833 ps on 3 threads, with release 1.3's
partition and its views unchanged. Each ran in a build folder of its own, seeded with release 1.3's layout, so that
only the grid stage and the stages after it ran again. Each was judged by the sign-off's power and IR run of
``fmu_1200`` (``--only power,ir``), by ``make check-skew`` on the routed and balanced top, and by the flow's final
report for setup at 833 ps and hold. The partition's own run (0.41% VDD, 0.39% VSS at 1.2 GHz) is release 1.3's.

Release 1.3's layout, rebuilt from its grid stage on 3 threads, gave the same final report as the closing run
(skew 39.3, 45.0 and 41.0 ps, setup +22.7 ps, hold +6.5 ps), so the layouts repeat, and each change below comes
from the grid.

Where the drop was
------------------

Release 1.3 reads 1.86% (VDD) and 1.78% (VSS) at the top at 1.2 GHz. Only 11 VDD nodes were over our aim of 1.80%
(12.6 mV), all at the east end of one channel row (y = 114.21 um) between the third and fourth front partitions::

    drop/VDD 1.8596 % (at most 1.9), 13 mV at clkbuf_2_0__f__06467_ (378.378, 114.21)
    drop/VSS 1.7823 % (at most 1.9), 12.5 mV at g_part[0].u_part (61.13, 104.905)

The cell there is a BUFx12f of the tree. Its rail has one VDD stack, at the core strap on the row's west end, and
the drop along that rail rises from 6.5 mV at the stack to 13.0 mV at the buffer, 6.6 um away, while the rails
above and below stay at 5.2 to 5.5 mV. Every channel row is fed from one stack a net, wherever the core's 10.8 um
pattern falls, and the farthest row ends lie 5.0 to 7.1 um from it. The next points were the feeds of the first and
third front partitions (12.25 mV VDD, 12.48 mV VSS), whose feed column lies 4 to 7 um from the nearest M7 strap of
its net. The measurements were taken from release 1.3's final DEF, SPEF and IR run by scratch scripts that were not kept.

Attempts
--------

**1. Rail joins at the channel row ends** (commit ``6d27a0e``, kept in the release). Where a row end lies more than a quarter of the M7 pitch
(2.7 um) from the nearest stack of a net, an M3 strap of that net (0.018 um, on a track over the end cap cells)
joins the ends of all its rails in the channel, one V2 cut a rail. That is 14 straps, each on one M3 track, in the
front and back runs of the three channels. The channels' worst drop fell from 13.02 to 7.17 mV (VDD) and from
11.36 to 7.16 mV (VSS), and the partition feeds set both rails. The skew share went 1.3 ps over 45 ps at the
fast corner::

    func   fast     skew     top                    46.3  within 50 ps
    fast     clk_core skew 46.3 ps, earliest 262.0 (u_collect.memory[553]$_DFF_P_/CLK), latest 308.3 (u_activity.hold_q[3]$_DFF_P_/CLK)

**2. Rail joins and a middle pair over two front partitions**. On top of the joins, each front
partition whose middle lies more than 3 um from a core strap of either net (the first and third) gets one M7 pair
of its own, 0.77 um each side of the middle, joined to its M6 pins and to M8. The pair's tracks were free in release
1.3's routing, 7.5 um or more from the clock's trunks. A grid with straps of its own takes the core's straps out of
the partition, so the grid lays them again. The drop fell to 1.41% and 1.46%, but the share went far over::

    func   fast     skew     top                    54.0  over 50 ps
    MISS clk_core skew 54.0 ps at the fast corner, over the top's share of 50 ps

**3. The channel straps moved to the middle of the rows**, in place of the joins and the pairs. In
each channel the part of each net's strap over the rows moves, with its stacks and M8 vias, to a pair in the middle
of the rows, so that every row end lies within 3.0 to 4.6 um of a stack of each net. The channel keeps two straps,
and the strap's ends in the strip and the top margin stay where they were. The channels' worst drop fell to
10.12 mV (VDD) and 9.26 mV (VSS), and the feeds set both rails again (1.75% and 1.78%). The share went over 45 ps
at every corner, and setup fell to +13.3 ps on ``in_data[984]`` into ``u_intake.pending[15]``::

    func   slow     skew     top                    45.9  within 50 ps
    func   typical  skew     top                    46.8  within 50 ps
    func   fast     skew     top                    47.6  within 50 ps

Its first run stopped at detailed placement on the flow's supply check, because the strap's pin shapes at the die
edge stayed behind (PSM-0069). Moving the pins with the strap then shorted the VDD pin to the port ``scan_out[66]``
on M7 at the north edge (router marker, 1 left). The strap now moves only over the channel's rows.

Results
-------

Drop from the sign-off's IR run of ``fmu_1200`` (report.json, check ``ir``). Skew is the top's share from ``make
check-skew`` (func_CORNER.log, line ``skew top``), and in brackets the flat skew. Setup at 833 ps and hold are the
flow's final report (``worst slack max`` and ``worst slack min``). Both drops at 1.25 times full load add the
partition's 0.41% and 0.39%.

=============================== ============ ============ ===================== ===================== ======= ======
layout                          VDD          VSS          top share slow, typ,  flat skew (ps)        setup   hold
                                                          fast (ps)                                   (ps)    (ps)
=============================== ============ ============ ===================== ===================== ======= ======
release 1.3                     1.86%        1.78%        41.6, 42.5, 45.0      50.7, 48.9, 49.4      +22.7   +6.5
1. rail joins                   1.75%        1.78%        41.5, 43.1, **46.3**  50.3, 49.5, 49.6      +23.1   +6.6
2. joins and middle pairs       1.41%        1.46%        **50.4, 51.9, 54.0**  58.9, 58.3, 58.6      +30.0   +6.3
3. channel straps moved         1.75%        1.78%        **45.9, 46.8, 47.6**  55.0, 53.2, 54.3      +13.3   +6.4
=============================== ============ ============ ===================== ===================== ======= ======

At 1.25 times full load the drops add to 2.70% and 2.71% (attempts 1 and 3) and 2.27% and 2.31% (attempt 2), against
3%. Power in the IR run read 580.2, 580.3 and 581.2 mW (580.2 mW in release 1.3). The IR maps are
runs/img/grid-1.4-attempt1_ir.png to runs/img/grid-1.4-attempt3_ir.png, drawn as ``make ir-maps`` draws them.

Why the skew moved
------------------

In every layout the latest sink is ``u_activity.hold_q[3]``, at the end of eleven buffers and about 1 mm of wire
from the clock port, and the earliest are collection, crossbar or partition pins in the strip. The new shapes of
attempts 1 and 2 lie on no track that the path's nets used in release 1.3, and attempt 3's VSS strap in the first
channel covers only a 1.5 um jog of ``clknet_leaf_0_clk_core``. The global router assigned some of their long
segments to other layers instead, and M4 has about 20 ohm a micron against 12 on M6 and M7. Routed length by layer
(um), from the final DEFs:

================================ ============================ ============================== ==========================
net                              release 1.3                  attempt 2                      attempt 3
================================ ============================ ============================== ==========================
``clknet_1_0__f_clk_core``       M4 0.3, M6 131.8, M7 84.3    M4 49.9, M6 82.2, M7 85.4      M4 3.6, M5 15.9, M6 126.9,
                                                                                             M7 72.8
``clknet_4_0_0_clk_core``        M4 35.1, M6 30.0, M7 91.5    M4 5.0, M6 60.6, M7 88.8       M4 0.6, M6 64.8, M7 93.4
``clknet_6_2_0_clk_core``        M5 17.0, M6 19.7, M7 30.5    M5 0.2, M6 20.2, M7 47.6       M5 0.4, M6 20.9, M7 47.4
================================ ============================ ============================== ==========================

The sink arrived 2.4 ps (attempt 1), 11.0 ps (attempt 2) and 2.1 ps (attempt 3) later at the fast corner, and the
ECO stage's balance, whose thresholds are fixed, left the spread where the routing put it. Release 1.3 met the
45 ps share by 0.0 ps at the fast corner, so any grid that changes the global router's capacity can move it over.
The earlier notes blamed straps that take the clock's tracks. These runs point instead at the layer that the router
gives the trunk's long nets.

What failed and what is open
----------------------------

- No attempt held the top's share at 45 ps or less at every corner. Attempt 1 comes closest (46.3 ps at the fast
  corner, within the check's 50 ps share) and meets the drop aim on both rails. Attempt 2 breaks the 50 ps share.
- Attempts 2 and 3 were built on a trial branch that did not land; their scripts are described above. Attempt 1
  is in the release's grid stage.
- Not tried: keeping the long nets of the top's tree on M6 and M7, which may make the skew less dependent on the
  grid. That is a change to the clock's routing, not to the grid.
- Attempt 2's gain at the feeds rests on the analysis feeding each partition at the middle of its M6 pins. In
  silicon the partition's current enters along all its pins, so a strap over the middle helps less than the
  analysis shows.
- Only the power and IR checks of the sign-off ran on these layouts. DRC, LVS, timing, the grid check and the
  rebuilt bump file check did not run. The new M3 straps, the middle pairs and the moved straps are unchecked by the
  sign-off's DRC. The router left no markers after routing and after the ECO stage in all three.
- ``make check-skew`` ran at 909 ps (its default); skew does not depend on the period. Setup at 833 ps comes from
  the flow's own report, not the sign-off.
