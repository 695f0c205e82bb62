Release 1.1 closing run
=======================

Runs ``2026-12-25-release-1.1-part`` and ``2026-12-25-release-1.1-top``: one ``make signoff SIGNOFF_ARGS=--record``
call on a fresh clone of commit ``3212072`` with an empty build folder, on 4 threads. Make rebuilt both levels from the
sources to GDS, the sign-off command gave SIGNOFF PASS at each level, and every one of the project's own checks passed
in the same call::

    00:42:26 start
    SIGNOFF PASS fmu_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fmu: 29 passed; not applicable: lock, frozen, antenna, faults, record
    model check: 3 of 3 corners within tolerance
    mutant proofs: 4 proved, 0 failed, case case-element-1 found different
    mutant tests: 3 of 3 caught, real RTL pass, case case-comment not caught, as it must be, 238 s
    sign-off steps failed: 0
    EXIT 0 after 7240 s

The call was made once and needed no repeat. The clone stood outside the project's own folder, so the lock check had
nothing to compare there (``N/A lock``). The figures that ``--record`` wrote were committed as ``0da4350``, which
changes runs/signoff.csv alone, and the release runs were then made on the same build from a checkout of that commit
beside the project's folder, where the lock check compares. ``make handoff`` ran on the same build.

How the release got there
-------------------------

The power breakdown and the attempts behind the aim are in ``2026-12-25-power-recovery``, and the top's hold gap
between the flow and the sign-off in ``2026-12-25-hold-correlation``. Trial runs of the sign-off command on the way,
each recorded in runs/runs.csv:

- ``power-a1-top``: slack and electrical on the first trial layout failed setup by 0.4 ps, on ``out_ready`` to the
  output register's clock gate, which the router's extraction read at +6.9 ps.
- ``power-a2-part``: the partition's port-buffer check failed on ``scan_out[0]`` to ``[7]``, whose last chain flop
  also fed its own logic with no buffer to the pin. Each scan output now has its own buffer.
- ``power-a3-part`` and ``power-a3-top``: whole runs (the top without its bench and mutant checks) passed every
  check of the layout, and failed only the record and the levels and goals that a partial run cannot meet. The
  project's flat timing on that layout read -0.4 ps of hold at the fast corner, and the top's hold repair went from 5
  to 10 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - partition setup, hold (ps)
     - +32.4, +7.1
     - +23.9, +3.1
   * - top setup, hold (ps)
     - +30.3, +1.5 (reset removal in shift +0.08)
     - +23.2, +9.0
   * - flat setup, hold (ps)
     - +23.4, +8.0
     - +17.0, +1.3
   * - skew: partition, top, flat (ps)
     - 22.0, 42.7, 42.7
     - 21.8, 48.1, 55.6
   * - IR drop: partition, top (VDD / VSS)
     - 0.37 / 0.40%, 1.71 / 1.67%
     - 0.37 / 0.46%, 1.68 / 1.64%
   * - standard cells and clock tree at full load
     - 137.4 mW
     - 116.1 mW (-15.5%)
   * - idle, quarter load against full load
     - 1.4%, 32.4%
     - 1.7%, 32.8%
   * - placed cells: partition, top, block
     - 22,790, 31,730, 214,050
     - 22,445, 29,689, 209,249
   * - mutants caught: partition, top
     - 26 of 30 and 17 of 20, 26 of 30 and 18 of 20
     - 26 of 30 and 17 of 20, 27 of 30 and 18 of 20
   * - SLVT share: partition, top, block
     - 6.3%, 10.3%, 6.9%
     - 5.7%, 10.5%, 6.4%

From the reports::

    PASS  slack        45 of 45 items passed, 504 s      (fmu_part: 36 of 36)
    figures: ... setup_slack_ns=0.023237 hold_slack_ns=0.009048 ... power_mw=530.95
    drop/VDD  1.6766 % (at most 1.9), 11.7 mV at g_part[3].u_part (441.106, 105.404)
    drop/VSS  0.46357 % (at most 0.5), 3.25 mV at clkbuf_leaf_11_clk_core (9.126, 86.94)      (fmu_part)
    func   fast     hold     clk_core                1.3                                    (flat timing)
    func   slow     skew     top                    45.6  within 50 ps
    workload  standard cells  116.126 mW, macros 389.070 mW (excluded), activity from the dump on 100.0% of pins

Hold correlation at the top: the ECO stage's last figures are hold +12.5 ps (slow) and +9.1 ps (fast), setup +23.1 ps
(slow); the sign-off read hold +12.44 ps (SS) and +9.05 ps (FF), setup +23.24 ps (SS). They agree within 0.1 ps at
both corners that the flow times. The flow has no typical corner, where the sign-off read hold +13.5 ps. The top has
4,496 hold cells (release 1.0: 6,238). The core reset's removal in ``shift`` at the fast corner reads +11.2 ps in flat
timing (release 1.0: +0.08 ps in the sign-off).

The register files' paths at the slow corner (``make regfile-slack``): read data to P1 +315.2 ps, which absorbs 131% more
clock to output, and address, data and enables into them +323.1 ps. Hold into them is +89.0 ps at the slow corner.

.. image:: img/fmu_final.png

.. image:: img/fmu_part_final.png

Release runs
------------

Runs ``2026-12-25-release-1.1-part-r`` and ``-top-r``: the sign-off command with ``--release`` on the same build,
from a checkout of ``0da4350``, the partition first. Both passed with the release bars, and their figures matched the
record::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fmu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fmu: 31 passed; not applicable: frozen, antenna, faults

They took 957 s and 2,915 s. ``make handoff`` on the same build passed in 259 s with 17 files, and its manifest names
commit ``3212072``. A first handoff call ran while the clone held the new pictures and figures, so its manifest said
``-dirty``; the clone's tree was restored and the manifest written again.

Unchecked or thin
-----------------

- Flat hold is +1.3 ps at the fast corner, and the partition's own +3.1 ps, since the partition's spare slack went
  back to power after its hold repair. The top's skew is 48.1 ps against its 50 ps share.
- The partition's VSS drop is 0.46% against its 0.5% share.
- Five surviving mutants stay open (FMU plan, Surviving mutants).
- The DRC deck ran on 36 of the partition's 108 windows and 266 of the top's 1,326. A second draw was made after
  this record, on the same build: see ``2026-12-26-review-runs``.
