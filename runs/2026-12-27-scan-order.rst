Scan order by clock gate
========================

Each partition has eight scan chains of at most 500 flops. Until now they were stitched only by location after the
first global placement, in vertical strips, so a chain ran through every unit in its strip. In release 1.3's routed
partition 1,590 of the 3,343 flop-to-flop hops joined flops of different clock gates, and they carried 785 of the 795
hold cells on such hops (806 with the eight port hops). Inside one gate the common clock path of launch and capture
reaches the gate or the leaf buffer, so pessimism removal takes the derates off. Across gates it reaches only the
root, and the 5% early and late derates on 60 to 70 ps of unshared tree stay in the hold check. With the 10 ps hold
margin of the route stage, about half of those hops got a delay cell. Crossing a leaf inside one gate cost 3 cells
on 337 hops, and the sign of the arrival difference mattered little, since a partition's flops arrive within 15 ps.

The runs were built at 833 ps on 3 threads in a build seeded with release 1.3's closing layout. The figures of release
1.3 come from the same layout as it was seeded.

Fix
---

The clock tree stage now stitches the chains again, after the tree is built and the constraints are read with
propagated clocks, and before setup repair (``flow/fmu_part/scan_order.tcl``, called from ``flow/fmu_part/cts.tcl``).
Each chain, taken in order of its scan input along the south edge, starts at the free flop nearest that input and
takes its share of 418 or 419 flops one gate at a time. Inside a gate the path is grown by nearest neighbour and then
shortened by reversals of up to 200 flops. When a gate runs out, the chain goes on to the nearest free flop clocked at
least 5 ps earlier at the fast corner, else the nearest not clocked later, else the nearest. The chains keep their
ports, port buffers and flops. The stage traces every chain back from its scan output, stops on an open chain, a flop
reached twice or a flop on no chain, and writes ``cts/scan_chains.txt``, which ``make check-scan`` now reads. The
trace was seen to fail once on a database with the first scan input of chain 3 left open (``scan chain 3 is open``).

The first layout cut one sequence of gates into eight pieces, as the plan describes. It left 20 hold cells on scan
hops, but chains started up to 88 um from their scan inputs, and one port hop failed hold::

  copy_record[2][23]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  211.43  198.07  -13.36 (VIOLATED)
     30.6  189.7 v input2220/Y (BUFx2_ASAP7_75t_SL)

The scan input's buffer drove 11.7 fF of wire to a copy flop clocked 35 ps after the mean arrival, from which the
input's hold budget counts. After the tree it was an RVT buffer with 51 ps of delay, and after the route stage's
repairs an SLVT buffer with 32 ps, and the hold repair had not padded the path. The second layout builds each chain from
its own scan input, as described above, and its port hops are short.

Results
-------

The partition is judged on its routed layout at 833 ps. Hold cells are counted by tracing every SI pin back to the
launching flop, and wire lengths are Manhattan distances between cell centres (the scratch scripts in
``measure/`` of the scan branch's build). Power is the block's full load from ``make power-report`` and ``make power-breakdown``, with release
1.3's top netlist and SPEF and the new partition netlist and SPEF.

========================================== ============== ============== ==============
figure                                     release 1.3    first layout   second layout
========================================== ============== ============== ==============
hops across gate groups                    1,590          24             24
hold cells on scan hops (port hops)        806 (11)       20 (6)         24 (11)
buffers on scan hops, breakdown's rule     812            28             34
hold cells in the partition (``hold*``)    1,992                         1,300
hop wire, flop to flop                     8,605 um                      6,737 um
wire from last flop to scan output         115 um                        713 um
hops over 20 um                            2                             23
instances in the final netlist             24,339                        23,667
design area                                5,478 um2                     5,436 um2
setup, router, slow, 833 ps                +23.7 ps       +16.0 ps       +20.2 ps
hold, router, slow and fast                +9.1, +6.9 ps  -13.4, -6.9 ps +26.0, +9.7 ps
setup and hold, sign-off ``fmu_part_1200`` +28.4, +7.0 ps                +29.0, +9.1 ps
scan-hop power, eight partitions, 909 ps   0.553 mW                      0.005 mW
scan-hop power, eight partitions, 833 ps   0.601 mW                      0.005 mW
block full load, 909 ps (aim 116.8 mW)     117.60 mW                     116.41 mW
block full load, 833 ps (aim 127.4 mW)     127.98 mW                     126.69 mW
========================================== ============== ============== ==============

Lines from the reports of the second layout::

  scan order: 3343 hops, 24 between gates (0 into a later clock), 6726 um of hops, the longest 122.2 um, 854 um to and from the ports
  figures: period_ns=0.833 setup_slack_ns=0.029023 hold_slack_ns=0.009072
  scan shift: PASS, 8 chains of 418 to 419 flops
  scan shift: PASS, 78 chains of 80 to 469 flops
  full load at 909 ps, standard cells and clock tree of the block: 116.41 mW, within the aim of 116.8 mW
  full load at 833 ps, standard cells and clock tree of the block: 126.69 mW, within the aim of 127.4 mW
    buffers on scan hops        0.202 mW    0.2%  3218 cells

The scan-hop class of the partitions fell by 0.548 mW at 909 ps and 0.596 mW at 833 ps, as the plan expected. The
block fell by 1.19 and 1.29 mW. The rest comes from the partitions' other classes (hold 3.671 to 3.551 mW, repair
5.590 to 5.452, logic 27.068 to 26.955 at 909 ps) and from the top's cells at the partition pins (0.175 mW), which
follow the new partition's own repair. That part is the spread between two layouts, not a gain of the lever, and it
may not repeat. The partitions' ``hold*`` cells not on scan hops rose from 1,186 to 1,276 a partition, though
their power fell.

Sources: ``build/fmu_part/cts/cts.log``, ``build/fmu_part/final/final.rpt`` (lines 12 to 20),
``build/signoff_l2_1200`` (sign-off ``--only slack,electrical``, ``fmu_part_1200``), ``build/power_breakdown/breakdown.txt``
(lines 4, 20, 42, 43) and ``build/checks_1200/power_breakdown/breakdown.txt`` (the same lines), in the scan branch's build.
Release 1.3's figures are from runs/power/breakdown-1.3-1100.txt and -1200.txt and the seeded
``final.rpt``.

Not done, or open
-----------------

- The chains now end where their share runs out, up to 174 um from their scan outputs, so eight flops drive a long
  wire to the scan output's buffer at the pin (713 um in all, against 115 um). A trial on release 1.3's placement that
  grows each chain from both of its ports cut that wire by 418 um but lengthened the hops by as much and added six
  hops between gates, so it was not built. The total wire switched in function still falls by about 1,270 um.
- 23 hops are over 20 um (the longest 122 um) against 2 in release 1.3. Every such wire loads a flop's output in
  function. Setup at 833 ps did not get worse at sign-off.
- The long port wire of the first layout shows a hazard of the route stage that remains: a setup or power repair
  after hold repair can speed up a scan input's buffer and undo hold on its hop.
- Hold repair still stops on its buffer limit in its first pass (675 cells, ``RSZ-0508``), as in release 1.3.
- Only ``slack`` and ``electrical`` of ``fmu_part_1200`` were run. The whole sign-off, ``fmu_part`` at 909 ps, the
  equivalence proof of the new final netlist and the other own checks were not run. Both power reports fail in this
  build only because it holds no sign-off runs to compare with.
- The top was not rebuilt. The power figures and the top's scan shift use release 1.3's top netlist and SPEF with the
  new partition. The top's 2,946 cells on scan hops are untouched.
- The partition's GDS changes, so ``make signoff`` will stop on the base record until ``make base-record`` is run for
  the new base.
- The lever was not built together with the register files' write clock change in the same clock tree stage.
