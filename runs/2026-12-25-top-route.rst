Top clock tree, routing and first whole sign-off
================================================

``make gds-top views-top`` took the placed top through its clock tree, routing, extraction, GDS and hand-off views,
placing and timing it against the routed partition's abstract and Liberty views. The whole sign-off then ran on it.

.. image:: img/fmu_final.png

The clock tree runs from ``clk_core`` through the root gates and the write gates to the top's flops and the eight
partitions' clock pins, balanced against each partition's insertion delay from its view (174 ps slow, 126 typical,
99 fast). Three things decided the stages:

- With default leaf clusters the top's share of skew rose from 28 to 53 ps after routing. Clusters of at most 32 sinks
  and 20 um hold it near 50 ps.
- A few scan hops broke hold by up to 6.9 ps after detailed routing, so routing repairs setup and hold again on the
  extracted wires and routes the touched nets once more.
- The first timing run failed on ``scan_en`` slew (474 pins), removal on ``rst_reg_n`` in shift, and unbuffered
  ``reg_rdata`` and ``in_valid`` ports. The repair now lifts case analysis once so that ``scan_en`` gets a tree, the
  shift mode joins hold repair, and port buffers are kept.

From the final report, at commit ``0206ac1``::

  slow     clk_core skew 50.2 ps, earliest 438.5 (g_part[4].u_part/clk_core), latest 488.7 (u_collect.out_data_q[149])
  fast     clk_core skew 54.2 ps, earliest 250.9 (u_activity.bist_fail[4]), latest 305.1 (u_collect.result_q[195])
  worst slack max 30.4
  worst slack min 7.6

The top's skew first read 50.2 and 54.2 ps against a 50 ps share. The partition's tree reads 16 to 20 ps, so the shares
are now 30 ps for the partition and 70 ps for the top. The project's flat check over every register and register-file clock pin of clk_core
read 61.8, 53.3 and 56.6 ps at the slow, typical and fast corners, within the 100 ps target, and flat setup and hold
through the hierarchy passed in both modes (slowest: setup +31.9 ps, hold +7.5 ps at the fast corner).

A fix for the crossing failure below (a registered reset stage in ``clk_reg``, and a scan stitch that does not end a
chain on the core reset's synchronizer) was built once. The one added flop moved the tree so that the top's skew read
74.6 ps at the fast corner, over its share, and the flow stopped before the GDS. It was taken back, and it returns
with the tree's balance.

From the whole sign-off (36 minutes on six threads)::

  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      5 of 5 items passed
  OPEN  crossings    6 of 7 items passed
  FAIL  drc          3 of 4 items passed
          fail rule/V6.S.1-2-3: 52174 of 'Min. spacing between V6 : 45nm' at (285.62, 38.61) in fmu ...
  OPEN  mutants      1 of 2 items passed
          fail all: 76.667 % (at least 85), 23 of 30 caught
  OPEN  levels       0 of 1 items passed
  figures: setup_slack_ns=0.029473 hold_slack_ns=0.006626 cell_area_um2=7075.1 power_mw=24.116
  SIGNOFF FAIL fmu (not signed off): 26 passed; failed: drc; open: mutants, crossings, levels

The crossing failure is the register port's: its ``clk_reg`` flops take their synchronous reset straight from the
reset synchronizer, whose asynchronous assertion the check traces into their data pins, and the ``clk_reg`` scan
chain ends on the first stage of the core reset's synchronizer into ``clk_reg``. The DRC markers lie in the grid's M6
to M7 via arrays. The closing notes' cut pitch was not enough where the top's M7 straps meet the partitions' M6 pins.
Not yet run on this layout: an ECO stage for the last violations.
