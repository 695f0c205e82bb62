Release 1.2 at the 1.2 GHz grade
================================

Before building anything at 833 ps we judged release 1.2's closing layouts (commit fa0578d, build of run
``2026-12-26-release-1.2``) with the new configurations ``fmu_part_1200`` and ``fmu_1200``, and recorded the bench's
coverage and mutants on the sources with revision 2 folded in, at both grades. The 833 ps constraints are those of
commit 7133d28, which differ from release 1.2's only in the period and in the crossings' bound.

Timing at 833 ps
----------------

``signoff run ... --only timing,power,ir`` at each level:

.. code-block:: text

   fmu_part_1200
   FAIL  slack   fail setup/func/SS: -0.046064 ns (at least 0), p1_set[88]$_DFF_P_/QN to p2_count[1][3]$_DFF_P_/D;
                 536 of 7363 endpoints miss, by 10.08 ns in all
   fmu_1200
   FAIL  slack   fail setup/func/SS: -0.062212 ns (at least 0), in_valid to u_intake.g_entry[0].u_gate.u_icg/ENA;
                 249 of 13885 endpoints miss, by 5.735 ns in all
                 fail min_period/func/SS: -0.051756 ns (at least 0), g_part[0].u_part/clk_core; 8 of 8 endpoints miss

Hold passed at every corner (+7.4 ps in the partition, +9.9 ps at the top). The failing paths by class, from the
router's timer on the same databases, are in the plan (Speed grades, Release 1.2 timed at 833 ps). The partition's
minimum-period arc of 884.8 ps failed the top's check by the partition's own shortfall.

Power and IR at 1.2 GHz
-----------------------

The top's power and IR checks count each partition with the power of a whole run of its own level, so
``fmu_part_1200`` was run whole first (it failed only slack, and lock and record, which the worktree's files and the
missing record row explain), then ``fmu_1200`` with ``--only power,ir``. Each register file counts 1.64 mW.

.. code-block:: text

   fmu_part_1200   PASS  ir   figures: power_mw=69.94 ir_drop_pct=0.414
   fmu_1200        PASS  power  note: each fmu_part counts with the 69.94 mW of its own run
                   PASS  ir     VDD Percentage drop : 1.83 %
                                VSS Percentage drop : 1.87 %

================================== ============== ============== ==============
figure                             at 1.1 GHz     at 1.2 GHz     limit
================================== ============== ============== ==============
partition power (sign-off), mW     64.16          69.94
partition drop, worst rail         0.379%         0.414%         0.5%
top drop, VDD                      1.68%          1.83%          1.9%
top drop, VSS                      1.72%          1.87%          1.9%
================================== ============== ============== ==============

The top's drop grew by 1.09 times, close to the 1.2 / 1.1 of its current, and stayed inside the locked 1.9% with
0.03% to spare, short of the plan's aim of 1.80%. The worst VSS points were a few cells of a channel row at x = 129,
y = 120 um, and the worst VDD point the feed of partition 3. Added and scaled to 1.25 times full load, the two
levels read 2.81% (VDD) and 2.86% (VSS) of 3%.

A first reading of the top with the partition run given ``--only`` was discarded: the top's power check then counted
the partitions with no power of their own (1.17%).

Coverage and mutants on the folded sources
------------------------------------------

``signoff run ... --only lock,design,bench,coverage,mutants`` at commit 7133d28, -j 4, all passing:

============== ============ ============== ================ ===========================
configuration  lines        branches       mutants          control mutants
============== ============ ============== ================ ===========================
fmu_part       100%         100%           26 of 30 (86.7%) 17 of 20 (85.0%)
fmu_part_1200  100%         100%           26 of 30 (86.7%) 17 of 20 (85.0%)
fmu            99.7%        99.2%          27 of 30 (90.0%) 18 of 20 (90.0%)
fmu_1200       99.7%        99.2%          27 of 30 (90.0%) 18 of 20 (90.0%)
============== ============ ============== ================ ===========================

The top's survivors are the same at both grades (9, 10, 13, 91 and 102), and so are the partition's. The bars are 85%
and 70%, so the partition stands exactly on the first. After the output register's gates were split by lane (commit
cf48e30) the top's runs at both grades gave the same draw and the same five survivors, so that change moved no
mutant.

Not run
-------

No DRC, LVS or function check of release 1.2 was repeated at 833 ps, and no flat timing.
