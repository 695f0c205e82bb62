Register file write clocks ahead of P3
======================================

Run of the partition's clock tree change on branch ``r14-rf`` (commit ``61e2082``), built from release 1.3's
placement with ``make THREADS=4 route-part gds-part views-part`` at 833 ps. Only the clock tree stage changed; the
top was not rebuilt.

Design
------

The eight register files take their write data, address and enable straight from P3's output registers, and their
view asks 50 ps of hold at every corner. In release 1.3 the tree hung every register file clock pin level with P3,
so the router met that hold with 948 delay and hold buffers on the write data nets of each partition.

The clock tree script now builds the tree as before and then moves each ``wclk`` pin's own leaf buffer under its pin
and feeds the eight leaves from the root's net through one buffer placed beside them. The size of that buffer sets
the lead, and the script picks it at the slow corner from nine sizes, aiming at 30 ps ahead of P3's median with the
partition's skew at most 40 ps at this stage. BUFx8 was picked. The read clocks stay on the tree, so P0's read
address and the read data into P1 keep their timing. The branch buffer and the leaves are marked don't-touch, so
later repair leaves them alone.

Results
-------

Figures are from the routed and extracted partition, one corner a session (final.rpt lines 3 to 7, and the
measurement reports of the run), and from the sign-off timing of ``fmu_part_1200``.

========================================================== ===================== =====================
figure                                                     release 1.3           this run
========================================================== ===================== =====================
write clocks against P3's median, slow, fast, typical      -0.1, +4.2, +2.6 ps   -31.8, -11.4, -18.8 ps
partition skew over flop and register file clock pins      18.8, 16.5, 15.6 ps   44.5, 20.5, 28.5 ps
hold cells on the write data nets                          948                   194
hold cells in the partition                                1,992                 1,022
standard cells (no fillers or taps), area                  22,627, 3,181.3 um2   21,740, 3,115.8 um2
design area                                                5,478 um2             5,413 um2
setup at 833 ps, slow, router                              +23.7 ps              +14.1 ps
hold, fast, router                                         +6.9 ps               +7.4 ps
sign-off timing of ``fmu_part_1200``: setup, hold           +28.4, +7.0 ps        +18.9, +5.7 ps
setup at 833 ps, slow: P0 to raddr/ren, P3 to waddr/wen    +272.6, +288.9 ps     +255.0, +257.5 ps
setup at 833 ps, slow: P3 to wdata, macro to P1            +299.2, +230.2 ps     +307.2, +216.1 ps
full load at 833 ps, standard cells and clock tree         127.98 mW             125.29 mW
partition's eight copies, hold class                       3.988 mW              1.315 mW
========================================================== ===================== =====================

The sign-off run (``signoff run signoff/fmu_part_1200.toml -j 4 --only timing``) passed all eight timing checks::

    PASS  slack        36 of 36 items passed, 123 s
    PASS  clocks       10 of 10 items passed, 314 s
    figures: period_ns=0.833 setup_slack_ns=0.018909 hold_slack_ns=0.005655 timed_endpoints=14814 exceptions=4 excepted_endpoints=0
    SIGNOFF PARTIAL fmu_part_1200 (not signed off): 8 passed

Its worst hold path runs from ``p3_record[0][13]`` to a write data pin of ``g_slot[0].g_half[0]``, 1.7 ps under the
router's figure. The setup loss at the slow corner is in a data path (``rd_gradient_sum[1]`` to ``p1_z_low[20]``):
its clock arrivals moved under 3 ps, and its data arrived 30 ps later after repair took a different course. The
power breakdown (``make checks-1200-power``) reads the block's full load 2.69 mW lower, with the partition's hold
class down 2.67 mW and the write copy unit down 1.97 mW. The top in that run is release 1.3's.

Flat timing of the new partition under release 1.3's top at 833 ps read setup +14.5 ps, hold +10.0 ps (slow) and
+6.5 ps (fast, at the top; the partition's worst was +7.4 ps at a write data pin), and skew 75.3, 55.2 and 62.5 ps
flat, 44.4, 20.4 and 28.4 ps in the partition at the slow, fast and typical corners.

Trials on the clock tree stage
------------------------------

Each was judged on the placement estimates at the clock tree stage, and none was routed.

- With the write clock pins off the net while the tree was built, the tree hung the read clocks 6 to 28 ps later
  than the flops, and the skew came to 61.5 ps.
- Moving each write clock's leaf one or two levels up the tree put it on long nets whose far ends slowed by 6 to
  28 ps, so the read clocks and some flops moved late too (skew 70.6 ps).
- Pin latencies of -30 ps with ``-latency_as_skew`` gave a lead of 30 to 34 ps, but the whole tree came 34 ps later
  with 256 buffers in place of 161 and depth 8 in place of 5, which costs more clock power than the lever saves.
- Buffers put in front of the write clocks before the tree left them spread over 20 ps.
- Two branch buffers in place of one gave the same ratio of fast to slow lead.

Cause of the small fast-corner lead
-----------------------------------

The branch is mostly wire (root to branch buffer, about 75 um across the leaves, 32 um from each leaf up to its pin),
and wire delay does not shrink at the fast corner as cell delay does. The lead is 31.8 ps at the slow corner but only
11.4 ps at the fast one, where the plan expected about 17 ps. The skew at the slow corner (44.5 ps against the 45 ps
aim) leaves no room for a larger lead, so 194 hold cells stay on the write data nets.

Not run or open
---------------

- The top was not rebuilt or balanced against the new partition, and its views were not checked
  (``make check-part-views``); the flat figures above use release 1.3's top.
- No whole sign-off run of either grade, and no timing sign-off at 1.1 GHz. Power was measured at 833 ps only.
- The power report's own comparison with the sign-off runs failed, since those runs were not made in this build.
- The scan shift simulation and equivalence were not run on the new netlist. Only clock buffers moved and one was
  added, on the ungated root net.
- The stage's guards were tried once on a bad input, a placement with one write clock pin taken off its net: the
  clock tree stage stopped ("no rising clk_core arrival at g_slot[0].g_half[0].u_sram.u_macro/wclk") and saved no
  database.
- The figures at typical and the flat sessions rest on the register file's typical-only view, as in every release.
