Top: added cells and IR margin
==============================

Runs ``2026-12-25-top-cells-1`` to ``-6``, layouts of the top only, each from the floorplan to the final database on 4
threads, with the partition unchanged. The figures are the flow's own final report and ``make cell-breakdown``, and for
runs 4 and 6 a power-and-IR run of the sign-off command (``--only power,ir``) on the layout. The flow changes landed as
commits ``dbe7677``, ``2878a45`` and ``8c05da2``.

Where the cells came from
-------------------------

The top had 16,550 cells after synthesis and 59,833 in its final netlist (taps and tie cells aside). The breakdown of
that layout, by the flow step that added each cell::

  class                                      cells       um2  where
  design repair: slew                        11916    1033.5  strip 8908, channels 2645, margins 363; added at routed 11552
  hold repair, func, port                    10240     872.5  strip 10232; added at cts 4101, routed 6139
  hold repair, shift, scan hop                8587     715.6  strip 5501, channels 2967; added at cts 3834, routed 4753
  setup repair                                7487     675.2  strip 5593, channels 1558; added at placed 6557, cts 774
  hold repair, func, functional               1793     143.5  strip 1303, channels 481; added at routed 1756
  clock tree                                  1557     205.1  strip 862, channels 651, margins 44
  port buffers                                1274     111.4  strip 1108, margins 166
  scan_en tree                                 505      51.9  strip 365, channels 129

Three causes lay behind most of them:

- **Noise cures.** The router's repair after global routing reported 12,284 nets "into or over blocks that need
  sharper edges" and buffered 12,724 nets, where only one slew and 1,161 wire-length misses were found. No limit asks
  for this. It is now turned off in the router's hook file (tools/).
- **Hold against estimates, with padding.** An ``in_data`` bit had six hold buffers in series on its stem. On the
  final extraction that path met hold by 51 ps at the fast corner and 124 ps at the slow one. At the tree stage the
  estimate placed the intake flops 76 ps after the reference register at the slow corner, and the port delays had been
  read before any wire was estimated, so their reference register was picked on ideal wires. Hold repair also padded
  ends that already met its 5 ps margin (one failing end gave 1,140 buffers on the extracted route). Hold is now
  repaired only on the extracted route, pads no end that meets its margin, and the constraints are read again after
  each extraction so that the port delays follow the mean clock arrival on the real wires.
- **Buffers kept from placement.** Timing-driven placement kept 6,557 buffers that it had put on nets while the cells
  were still spreading. It now only weights the nets, and the repair after placement buffers the spread netlist.

Hold buffers on a shared stem also cost setup: with hold repaired on the extracted route alone, five buffers went onto
the stem of ``in_data[732]``, which also feeds the late path to ``u_intake.pending[5]``, and setup fell to +6.8 ps.
Hold repair now keeps 20 ps of setup slack, which puts its buffers on the branch to the hold end.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells (added)
     - setup, hold (ps)
     - skew slow/typ/fast (ps)
   * - before
     - layout of commit ``e9730e0``
     - 59,833 (43,283)
     - +36.4, +9.5
     - 47.4/42.9/43.5
   * - 1
     - noise cures off, hold pads no end that meets
     - 37,197 (20,647)
     - +4.6, +5.1
     - 49.7/45.1/41.4
   * - 2
     - hold only on the extracted route, placement keeps no buffers, constraints read again after extraction
     - 30,351 (13,801)
     - +6.8, +4.9
     - 41.8/31.6/32.9
   * - 3
     - hold repair keeps 20 ps of setup slack
     - 30,351 (13,801)
     - +23.2, +4.9
     - 41.8/31.6/32.9
   * - 6
     - and the back row's M7 straps every 5.4 um
     - 30,203 (13,653)
     - +26.1, +4.9
     - 42.7/30.6/33.3

Run 6's breakdown::

  setup repair                                3367     226.2  strip 2575, channels 721; added at cts 2905, routed 462
  hold repair, func, port                     2956     251.5  strip 2949; added at cts 74, routed 2882
  design repair: slew                         2673     289.8  strip 2036, channels 589; added at placed 2659
  hold repair, shift, scan hop                1718     136.1  strip 1120, channels 598; added at routed 1606
  port buffers                                1443     126.2  strip 1239, margins 204
  clock tree                                  1419     193.4  strip 923, channels 495
  scan_en tree                                 187      15.2  strip 147, channels 40

The top now adds fewer cells than synthesis gave it. What remains is physical: about three hold buffers on each
``in_data`` bit, since the intake's flops sit behind two clock gates and are clocked about 40 ps (fast) and 75 ps
(slow) after the mean arrival that the input budget starts from, and scan hops between flops of different leaf
clusters. The scan chains were not restitched by clock cluster, which would cut the second kind further.

IR margin
---------

The sign-off's IR analysis feeds each partition at the middle of its M6 supply pins. The worst drop of the old layout
sat there: 1.84% VDD at p7 and 1.76% VSS at p4 (12.9 and 12.3 mV), with the outer columns near 1.6 to 1.8% and the
inner ones near 0.9 to 1.1%. We tried three grids over the partitions:

.. list-table::
   :header-rows: 1

   * - run
     - M7 over the partitions
     - worst drop VDD, VSS
     - skew slow (ps)
   * - before
     - core straps every 10.8 um, all joined to the M6 pins
     - 1.84% (p7), 1.76% (p4)
     - 47.4
   * - 4
     - every 5.4 um in a grid of each column, but only that grid's straps joined to the M6 pins
     - 1.75% (p5), 1.61% (p6)
     - 42.5
   * - 5
     - every 5.4 um over all eight, all joined
     - not run
     - 65.0
   * - 6
     - every 5.4 um over the back row, all joined; the front row as before
     - 1.71% (p3), 1.67% (p0)
     - 42.7

In run 5 the straps over the front row took M7 tracks from the clock of the channels, where the ``u_activity`` flops
stand. The ECO stage's clock balance then sped up a chain of six buffers for four late flops at the fast corner, which
left ``u_activity.count_q[19]`` 65 ps early at the slow corner. The front row keeps its old straps, and the back row,
which nothing crosses, takes the dense ones. From run 6's power-and-IR run::

  PASS  ir           2 of 2 items passed, 808 s
  VDD g_part[3] 11.97 mV 1.709%   g_part[7]  8.72 mV 1.246%
  VSS g_part[0] 11.69 mV 1.669%   g_part[4]  7.41 mV 1.059%

The aim of 1.75% is met on both rails. The front row's outer partitions now set the drop. Their grid is the old
one, and denser M7 there would need the clock and the back row's buses moved first.
