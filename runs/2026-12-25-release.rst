Closing run
===========

Runs ``2026-12-25-release-part`` and ``2026-12-25-release-top``, on a fresh clone of the repository with an empty build
folder, 4 threads. Both levels were rebuilt from the sources to GDS by make, and the sign-off command gave SIGNOFF PASS
at each level with ``--record``. Every one of the project's own checks passed on the same layouts.

How the run went
----------------

- ``make signoff`` at commit ``e09c805`` built both levels, but both runs of the sign-off command stopped at once with
  ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, since the make
  call had passed ``--release`` and ``--record`` together. The project's own checks of that call ran on.
- ``make signoff-part signoff-top SIGNOFF_ARGS=--record`` then judged the same build. The partition passed. The top
  failed ``slack``: hold at the fast corner missed on five scan hops into ``u_activity`` flops in the channels, by
  0.5 to 2.4 ps, where the flow's own extraction had them at +4.9 ps::

    FAIL  slack        43 of 45 items passed, 750 s
    u_crossbar.ss_data[922]$_DFF_P_/QN -> u_activity.busy_q[3]$_DFF_P_/SI   -0.0024   slack (VIOLATED)

  That run was stopped. The top's ECO stage now goes on until hold reaches 8 ps, repairing to 10 ps (commit
  ``c9369a1``). It added 1,523 hold buffers in one round, and a slack-only run on the same layout passed.
- At ``c9369a1`` make rebuilt the top from its ECO stage on (the partition's stamps were unchanged, and its GDS has the
  same SHA-256 as before), and ran ``signoff-top`` with ``--record`` beside the project's own checks.
- The figures were committed (``3cca1a5``), and the top's sign-off was run again with ``--release`` on the same build,
  then the partition's. Both passed with the release bars, their figures
  matching the record::

    18:54:05 PASS  record       19 of 19 items passed, 0 s
    18:54:05 SIGNOFF PASS fmu: 31 passed; not applicable: frozen, antenna, faults
    19:09:34 SIGNOFF PASS fmu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  They took 2,892 s and 929 s. ``make handoff`` on the same build then passed in 284 s (17 files, manifest at
  ``3cca1a5``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - verdict
     - SIGNOFF PASS, 28 passed, 6 not applicable
     - SIGNOFF PASS, 30 passed, 4 not applicable
   * - setup slack, slow corner (WNS), TNS
     - +32.4 ps, 0
     - +30.3 ps, 0
   * - hold slack, worst corner
     - +7.1 ps
     - +1.5 ps (func, fast); removal of ``rst_core_n`` at the reset synchronizer in shift, +0.08 ps
   * - global route overflow, router markers, DRC markers judged
     - 0, 0, 0
     - 0, 0, 0
   * - static IR drop, VDD and VSS
     - 0.37%, 0.40% (limit 0.5%)
     - 1.71% (p3), 1.67% (p0) (limit 1.9%)
   * - power on the workload (typical)
     - 65.4 mW
     - 541.6 mW, the partitions counted at 65.4 mW each
   * - cell area
     - 3,214.8 um2
     - 4,744.5 um2
   * - cells (taps aside, tie cells in)
     - 22,790
     - 31,730 (block 214,050)
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 18 of 20
   * - line and branch coverage
     - 100%, 100%
     - 99.7%, 99.2%

The project's own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - wall time
   * - flat timing and skew (``check-own``)
     - setup +23.4 ps, hold +8.0 ps (fast); skew 42.7, 30.5, 33.3 ps (slow, typical, fast); SLVT 6.3%, 10.3%, block
       6.9%; four-state runs pass on the RTL
     - 920 s
   * - scan shift
     - 8 chains of 418 to 419 flops in the partition, 78 chains of 80 to 469 in the block
     - 190 s
   * - power ratios
     - idle 1.4%, quarter load 32.4% of 137.4 mW
     - 361 s
   * - BIST on the whole final netlist
     - ``bist`` passes, ``bist_stuck`` flags each partition in turn
     - 26 s
   * - four-state runs on the final netlists
     - 0 unknown values after each reset alone and both
     - 6 s
   * - power report
     - block 19.2, 404.8 and 526.5 mW at idle, quarter and full load
     - 377 s
   * - timing model against flat timing
     - 3 of 3 corners within tolerance, largest difference 6.9 ps (slow)
     - 782 s
   * - mutant proofs
     - 4 proved, the case found different
     - 49 s

Wall time of the layout steps: partition synthesis 30 s, partition layout to GDS and views 65 s, top synthesis 12 s,
top layout to GDS and views 337 s, and the top again from its ECO stage 247 s. The sign-off runs took 1,127 s for the
partition and 3,198 s for the top.

DRC windows
-----------

The sign-off's DRC draws windows of the die. A second draw with ``--seed 2`` was run at each level on the same GDS
(same SHA-256 as the closing run's), and passed: the partition's two draws of 36 windows share 15 and cover 57 of its 108, and the top's two
draws of 266 share 164 and cover 368 of its 1,326. The seed-2 runs took 432 s (partition) and 2,468 s (top) beside other work.

What was not run or stays open
------------------------------

- The closing run is not one single make call: the first call's sign-off runs stopped on the flag clash above, and
  the top was judged again after the ECO fix. The builds are reproducible: the partition's GDS and the top's GDS and
  views came out with the same SHA-256 in the experiment build and in the clean clone.
- Hold at the top has +1.5 ps and the shift-mode removal check of the reset synchronizer +0.08 ps, both thin.
- Nine surviving mutants stay open (FMU plan, Surviving mutants).
