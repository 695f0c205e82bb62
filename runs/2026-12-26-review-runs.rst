Release 1.1: second DRC draw, longer mutant proofs and the landing check
=========================================================================

Runs made on the closing build of release 1.1 (layouts of commit ``3212072``) from a checkout of ``01906b0``, which
differs from ``3212072`` only in run records and documents. None of them changes the design, the layouts or the
figures of the closing run; they answer three items that the release left thin or that went wrong after it.

The landing check after release 1.1
-----------------------------------

The landing check (.ci/run) of commit ``01906b0`` failed after 313 s: the machine's disk was full. The scratch builds
of the earlier work, about 120 GB under /var/cache, had left 1.5 GB free, and the check's own build needs about 2 GB.
Its log shows where each lane stopped::

    ERROR mutants      0 of 1 items passed, 305 s
            error run: signoff itself failed (OSError(28, 'No space left on device'))      (fmu)
    ERROR coverage     1 of 2 items passed, 161 s
            error run: make exited with 2: ... Vbench_vm_classes_Slow_1.o] Error 1        (fmu_part)
    checks: 3 passed, 5 failed, of 8, in 310 s

The floorplan check stopped when the layout tool could not write its database for lack of space.

No check of the design failed. The scratch builds were removed (102 GB free afterwards), and .ci/run now stops at its
start, with a line that names the disk, when less than 10 GB is free (``CI_MIN_FREE_GB`` sets the floor). That check
was seen to fail with the floor set to 100,000 GB and to pass with it at 1 GB. A dry run of .ci/run on a clean clone of
``01906b0`` then passed::

    checks: 8 passed, 0 failed, of 8, in 477 s

The landing check no longer installs a Python package, since no script of the project imports one outside Python's
own library. A dry run of .ci/run on a clean clone of ``bc55923``, with the disk check, passed 8 of 8 in 478 s.

Second DRC draw
---------------

Runs ``2026-12-26-drc-seed2-part`` and ``2026-12-26-drc-seed2-top``: the sign-off command's DRC alone with
``--seed 2``, on GDS files whose SHA-256 equal the closing run's (the report's inputs were compared). Both passed::

    PASS  drc          3 of 3 items passed, 544 s                                             (fmu_part)
            note: the deck ran on 36 of the die's 108 windows; --seed draws others
    PASS  drc          3 of 3 items passed, 1709 s                                            (fmu)
            note: the deck ran on 266 of the die's 1326 windows; --seed draws others

Each draw had 0 judged markers; the markers in the rules that stock blocks break too were 25,430 (partition) and
243,778 (top), against 24,370 and 238,900 in the first draw. The report does not list its windows. Placing each
window's GDS on the die's grid (by the median centre of its layers' extents; a few windows fall on the same cell, so
the count is approximate), the two draws together cover about 56 of the partition's 108 windows and about 365 of the
top's 1,326, the same share as the two draws of release 1.0 (57 and 368). The other windows were not checked.

Longer proofs of the open mutants
---------------------------------

The five open survivors (FMU plan, Surviving mutants) were run again with ``make mutant-proof-NAME`` at a wall budget
of 3,600 s on two threads each, in place of the 600 s that ``make mutant-proofs-open`` gives (``MUTANT_BUDGET=3600
THREADS=2``). Each was then run a third time with the setting that the checker's answer had named: four with
registers that no reset sets taken at values chosen after the reset, which claims less, and fmu 13 with the reset's
ticks counted in rounds of both clocks. The settings and the checker's lines are in tools/README.rst, Mutant proofs.

.. list-table::
   :header-rows: 1

   * - mutant
     - job as in make mutant-proofs-open, 3,600 s
     - the setting that the answer named, 3,600 s
   * - fmu_part 25
     - no answer in 2,633 s: the search for a relation between the two designs' registers used up its share
     - unset registers chosen after the reset: no answer in 2,455 s, the same way
   * - fmu_part 28
     - no answer in 2,704 s, the same way
     - as for 25: no answer in 2,488 s, the same way
   * - fmu 9
     - no answer in 2,673 s, the same way; one point left open, at the blend's kept colour bit 7, which is the
       mutated logic
     - as for 25: no answer in 2,485 s, the same point left open
   * - fmu 13
     - no answer in 3,612 s: the wall budget ran out; the checker noted that the reset's 16 ticks were counted on one
       of the two clocks
     - ticks counted in rounds of both clocks: no answer in 3,608 s, with the 32 bits of the read data
       open; the checker found them different right after the 16 rounds of reset and alike later, and named a
       longer reset
   * - fmu 91
     - no answer in 2,638 s: the search for a relation used up its share
     - as for 25: no answer in 2,494 s, the same way

Times are those of the whole make call, synthesis included. The runs that ended before their wall budget did so
because the search for a relation between the registers has its own share of it.

The two top-level mutants were then run once more by hand, on the same inputs, with the reset's ticks counted in
rounds of both clocks and the reset held for 22 rounds in place of 16, on four threads. The specification's
shortest reset is 22 ``clk_core`` and 4 ``clk_reg`` periods, so a proof from 22 rounds would have covered only resets
that hold 22 periods of both clocks. fmu 13 ran out of its wall budget (3,601 s) with no answer, and fmu 91 ended in
2,493 s with no relation between the registers found.

Only a proof counts, so all five stay open, with the answers that the FMU plan gives under Surviving mutants. The
mutant proofs that ``make signoff`` runs are unchanged.

Tool notes read again
---------------------

The sign-off command's notes on closing, read again for this record, warn that a partition's timing view written with
several corners loaded gets the slow corner's delays in its fast view. The partition's views are written one corner
a run (flow/fmu_part/views.tcl, one ``VIEW_CORNER`` a call) from constraints without driving cells, and the closing
build's views show it: the fast view's clock latency is 80.8 to 117.5 ps against the slow view's 137.0 to 187.6 ps
(the views' reports), and the clock-to-output arc of ``bist_done`` starts at 145.4 ps in the fast view, 190.3 ps in
the typical and 270.5 ps in the slow (first entry of each table). The sign-off's pending list has no row whose
reason starts with 'tool:', so no such item was run again.
