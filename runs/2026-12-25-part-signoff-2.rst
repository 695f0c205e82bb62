Partition grid for IR, and its first passing whole sign-off
===========================================================

The partition's first whole sign-off (run ``2026-12-25-part-signoff``) failed only its static IR drop: 0.82% on VDD
and 0.89% on VSS against the 0.5% share, at the north row of register files. ``make gds-part views-part`` rebuilt the
partition from its floorplan with two changes to its grid, and the whole sign-off then ran on it, at commit
``de65f2c``, on four threads (19 minutes).

.. image:: img/fmu_part_final.png

What the drop maps showed, and what changed:

- Each 8.4 um register file was crossed by one or two M5 straps of each net (pitch 5.4 um), and each of those carried
  the macro's whole current through six V5 arrays. With M5 at a 2.7 um pitch the register files' drop fell to about
  3 mV, and the worst point moved to the north-west row ends: 0.51% on VDD and 0.63% on VSS.
- There, 2 um from the outer register file where the rows end, the tree builder had put six BUFx12f leaf buffers of
  the register file clocks (one for each clock pin) and two of its own buffers, about 20 uW each. The nearest VSS M5
  strap lay 2.2 um west of the row ends, so their VSS current ran along the rails. With M6 also at 2.7 um VDD passed
  (still 0.62% on VSS), so the grid script now shifts the M5 pattern, in steps of a site, so that a strap of each net
  lies within 1.51 um of the row ends on both sides of the macro row (offset 1.728 um).

The static drop map of this run, drawn by ``make ir-maps`` from the sign-off's per-node voltages (VDD above VSS; blue
no drop, red the 0.5% share, grey no node; the register files show as one node each):

.. image:: img/fmu_part_ir.png

From the partition's final report::

  slow     skew 19.3 ps, worst clock slew 66.4 ps at clkbuf_leaf_0__03868_/A
  fast     skew 22.0 ps, worst clock slew 51.4 ps at clkbuf_leaf_0_clk_core/A
  typical  skew 17.3 ps, worst clock slew 53.5 ps at clkbuf_leaf_0_clk_core/A
  Design area 5516 um^2 56% utilization.

From the whole sign-off::

  PASS  lvs          7 of 7 items passed
  PASS  crossings    2 of 2 items passed
  PASS  routing      5 of 5 items passed
  PASS  slack        36 of 36 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  figures: setup_slack_ns=0.032396 hold_slack_ns=0.007143 cell_area_um2=3214.8 power_mw=65.381
  SIGNOFF PASS fmu_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

IR: 0.369% (2.58 mV) on VDD and 0.398% (2.79 mV) on VSS, at the north-west row ends. Of the partition's 65.4 mW,
56.0 mW is its eight register files: the sign-off adds the locked 1.5 mW a macro to the register-file view's own power
at the workload's activity, about 7 mW a macro in all.

The DRC deck ran on 36 of the die's 108 windows, as the sign-off draws them. Mutants: 26 of 30 caught in the whole draw
and 17 of 20 in control logic; the survivors are named in the run's report and have not been answered with tests.
The run wrote its figures to runs/signoff.csv.

The same layout was judged twice more, each time to the same PASS: once because an accidental function-only run had
emptied the folder that holds the report that the top's levels check reads, and once after the GDS writer was set to
leave out time stamps (commit ``1ccaa42``). For the second, the partition's stages ran again: its DEF, LEF and timing
views came out byte for byte the same, and only the GDS changed. That run, ``2026-12-25-part-signoff-3`` (about 20 minutes),
is the one that the top's sign-off reads::

  SIGNOFF PASS fmu_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
