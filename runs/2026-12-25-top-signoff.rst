Top grid, crossings and skew, and the top's second whole sign-off
=================================================================

The top's first whole sign-off (run ``2026-12-25-top-route``) failed DRC on V6 spacing and left its crossing, mutant
and levels checks open. Its IR check had passed at 1.32%, but on 24 mW: the partitions had not been counted. This
pass rebuilt both levels from the sources with the changes below, ran the partition's whole sign-off (run
``2026-12-25-part-signoff-3``, PASS) and then the top's, on the layout of commit ``e9730e0``, on four threads.

.. image:: img/fmu_final.png

What changed, and what each was judged on:

- **Crossings.** The register port's flops now reset from one more ``clk_reg`` register, and the scan stitch counts a
  flop fed straight from ``rst_core_n`` or ``rst_reg_n`` as a synchronizer's first stage, so the ``clk_reg`` chain
  (80 flops) ends on ``u_reg_side.addr_q[6]``. The crossing check passed on a layout of these sources.
- **DRC.** The 52,174 V6 markers of the first run lay in the south strip, where the rails' stacks to M7 ended in V6
  arrays 34 nm apart under the M7 straps, and not where the M7 straps meet the partitions' pins, as the first record
  said. Those arrays now take the partitions' cut pitch (0.34 by 0.08 um).
- **Mutants.** The bench counts each partition's branch clock edges at the register files, after the core reset's
  release and around settings writes, and times a request held through a register reset's release. Three
  survivors are caught (26 of 30, 18 of 20 in control logic); the four left are named in the plan.
- **IR.** Once the partitions' 65.4 mW each were counted, a power-and-IR run on the layout before this one read
  7.83% (VDD) and 8.63% (VSS) against 1.9%. M8 and M9 now carry a 1.96 um strap of each net every 6 um (was
  1.6 um every 12.5 um), and each bump feeds the straps under its 20 um pad along its length (902 points a net).
  M7 straps every 5.4 um were tried and dropped: the top's skew rose to about 80 ps and setup fell to +3.3 ps.
- **Skew.** The tree builder's result did not move with a clock wire estimate, ``-max_skew``, ``-useful_skew`` or
  non-default rules (tools/README.rst quotes its messages), and the routed share read 48.3, 52.0 and 52.4 ps at the
  slow, typical and fast corners, over its 50 ps. The latest flops were one leaf cluster of ``u_activity`` in a
  channel, 12 ps after all others, behind a chain of BUFx4 buffers on long wires.
- **ECO stage.** It now balances the routed tree before its timing rounds: at the fast corner it marks every flop
  clocked more than 42 ps after the earliest, and makes BUFx12f of the BUFx4, BUFx6f and BUFx8 buffers on their clock
  paths that drive no early flop's branch, legalizing them with every other cell locked and routing their nets again.
  Here that was six buffers (upsizing only to BUFx8 gave 50.7 ps). Its timing round then found setup +36.4 ps and
  hold +9.5 ps, and repaired nothing.

From the ECO stage and the top's final report::

  clock balance: earliest flop 239.1 ps at the fast corner, 13 flops over 42 ps later, 6 buffers upsized
  round 1: worst setup slack 36.4 ps, worst hold slack 9.5 ps
  slow     clk_core skew 47.4 ps, earliest 427.5 (u_collect.memory[1443]), latest 474.9 (u_crossbar.ss_data[894])
  fast     clk_core skew 43.5 ps, earliest 239.1 (u_collect.memory[1369]), latest 282.5 (u_activity.hold_q[0])
  typical  clk_core skew 42.9 ps, earliest 306.3 (u_collect.memory[1443]), latest 349.2 (u_crossbar.ss_data[894])
  worst slack max 36.4
  worst slack min 9.5

Two whole runs on the layout before the clock balance were not used. The first ran while the partition's run was
rewriting its report, so the top counted the partitions at no power and its IR check passed at 0.85% on 24.6 mW; the
second was stopped once the balance was ready. The run below started after the partition's report was in place, and
its power check counts each partition with the 65.38 mW of its own run.

From the whole sign-off::

  PASS  crossings    7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  slack        45 of 45 items passed
  PASS  power        4 of 4 items passed
          note: each fmu_part counts with the 65.38 mW of its own run
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 902 points of power.sources; VSS at the 902 points
  PASS  clocks       16 of 16 items passed
  PASS  routing      5 of 5 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed, 4069 s
          note: the deck ran on 266 of the die's 1326 windows; --seed draws others
  PASS  levels       1 of 1 items passed
  figures: setup_slack_ns=0.031983 hold_slack_ns=0.009285 cell_area_um2=7194.1 power_mw=547.68
  SIGNOFF PASS fmu: 30 passed; not applicable: frozen, antenna, faults, record

The run took 68 minutes on four threads, beside the project's own checks. Its static drop is 1.839% (VDD, 12.87 mV)
and 1.757% (VSS, 12.30 mV) against 1.9%, worst at the outer partitions, so the margin is thin. The sign-off's own
``clock_skew_ns`` figure reads 52.6 ps; it is reported, and the run's clocks check passed. Mutants: 26 of 30 and 18 of
20 in control logic. The run wrote the top's figures to runs/signoff.csv.

The static drop map, drawn by ``make ir-maps`` (VDD above VSS; blue no drop, red the 1.9% share, grey no node; each
partition shows as one node at its centre, where its whole power is reported):

.. image:: img/fmu_ir.png

From the project's own checks on the same layouts (``make check-own check-scan check-power``, all passed): flat setup
+29.8 ps (slow) and hold +8.0 ps (fast) through the hierarchy in the functional mode, flat skew 55.9, 47.0 and 55.5 ps
(slow, typical, fast) with the top's share at 47.5, 42.9 and 43.5 ps, SLVT 6.3% (partition), 14.5% (top) and 8.3%
(block), scan shift through all 78 chains, and standard-cell power of 146.6 mW at full load, 1.6% of it idle and
33.4% at quarter load. The four-state check ran on the RTL only.
