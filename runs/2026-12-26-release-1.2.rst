Release 1.2 closing run
=======================

Run ``2026-12-26-release-1.2``: one call of ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
``fa0578d``, placed beside the project's lock so that the lock check compares, with an empty build folder. Layouts ran
on 4 threads, the sign-off command on 10 cores, and the own checks on 4 threads. The call started at 13:28 and ended at
15:38 UTC (2 hours 10 minutes). It needed no repeat.

The call:

1. rebuilt both levels of the base from the sources to GDS and compared their SHA-256 with the base record; the
   record's check first rejected its case of wrong sums;
2. applied the patches in eco/ to a copy, resynthesized the patched RTL at both levels and ran the metal ECO stages
   on the base's final databases, with the revision's GDS and views;
3. ran two lanes side by side: the sign-off command on ``fmu_part``, ``fmu``, ``fmu_part_eco`` and ``fmu_eco`` one
   after another, and the project's own checks that read no sign-off run, on the base and then on the revision;
4. last, the power reports of both revisions, which compare against the sign-off's runs.

::

    fmu_part GDS equals the base record (0af06bc98842dc34aba14e70f64589936a43b4406bfc489a13543c29253796ac)
    fmu GDS equals the base record (4ea3b0166217d06192d6b84645f28d5a562d969a44735e40f8be7ec24887cd19)
    SIGNOFF PASS fmu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fmu: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS fmu_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fmu_eco: 31 passed; not applicable: antenna, faults, record
    lanes: sign-off runs passed, own checks passed, power reports passed

From the run of ``fmu_eco``, the revision's top::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 59 s
    PASS  rtl          6 of 6 items passed, 115 s
    PASS  frozen       7 of 7 items passed, 205 s
    PASS  lvs          7 of 7 items passed, 485 s
    PASS  slack        45 of 45 items passed, 488 s
    PASS  ir           2 of 2 items passed, 886 s
    PASS  mutants      2 of 2 items passed, 1001 s
    PASS  drc          3 of 3 items passed, 1386 s

The lock check passed in all four runs. The sign-off runs took 480, 1,337, 558 and 1,399 s. The figures that
``--record`` wrote to runs/signoff.csv are committed as ``03a4b52``.

The base's bench, model and register-file model are release 1.1's: ``git diff 3212072 -- tb model models`` is empty
at ``fa0578d``.

What changed since the record runs of the base and the revision
---------------------------------------------------------------

The record runs (``2026-12-26-release-1.2-base``, ``2026-12-26-release-1.2-revision``) left two of the project's own
checks failing, both pending. Both are mended, and the base record was written again.

Timing model. The top's model missed flat timing by up to 6.1 ps on 50 figures, all of them ``in_data``, in groups of
eight bits at the same place in each partition's 128 bits. Timing one of them, ``in_data[95]`` at the fast corner, with
the top netlist and the partition's views in OpenSTA gave the flat figure (-146.4 ps) to the tenth of a picosecond, so
the partition's views were not at fault. The router's timer, in the session that writes the model, read the same path
5.6 ps slower: on the intake's AO32 gate behind the pending OR tree it adds 5.4 ps for inputs of one gate that carry one
signal and switch together. OpenSTA, and OpenROAD, whose timer the sign-off runs, read the same arc at 24.96 ps with
nothing added, by report_dcalc on the same netlist and SPEF (excerpt in tools/README.rst, Log excerpts). The views stage
now calls a hook before the model is written, which sets the router's timer to take such inputs one by one (``64f5c79``,
``28de176``). Written so from the same database, the model met flat timing on all 5,322 figures at each corner, and the
largest difference fell to 3.7 ps (slow, a clock-to-output of ``scan_out[14]``, within its 2% tolerance). The layout
does not read the top's model, so no GDS moved.

Power. The top had no power recovery. Its route stage now gives setup slack past 15 ps back to power on the extracted
route, before hold repair (``9b8424e``). The recovery resized 5,649 cells (3,764 down, 1,705 to a slower threshold
voltage). On a scratch copy of the record build, and again in this run:

.. list-table::
   :header-rows: 1

   * - figure
     - record run
     - this run
   * - full-load power, standard cells and clock tree, typical
     - 117.07 mW (96.71 and 20.36)
     - 115.94 mW (95.58 and 20.36)
   * - top setup, sign-off, slow corner
     - +20.4 ps
     - +13.8 ps
   * - flat setup, slow corner
     - +24.2 ps
     - +15.1 ps
   * - flat hold, fast corner
     - +7.4 ps
     - +7.4 ps
   * - top hold, sign-off
     - +10.1 ps
     - +9.9 ps
   * - SLVT share, top and block
     - 10.7%, 6.4%
     - 6.7%, 5.8%

The partition did not change: its GDS is the record's, byte for byte, and so is the revision's. ``make base-record``
wrote the top's new SHA-256 at ``cae9243`` (committed as ``fa0578d``), and this run rebuilt both from a fresh clone to
the same bytes.

Sign-off orchestration. ``make signoff`` now builds every layout, view and netlist first and then runs the sign-off
runs and the own checks in two lanes (``2ee9431``), and the sign-off runs take 10 cores where they took 4. The whole
call, base and revision, took 2 hours 10 minutes; the base's record run alone, one step after another on 4 threads,
had taken 2 hours 7 minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base, partition
     - base, top
     - revision, partition
     - revision, top
   * - sign-off
     - PASS, 28 checks
     - PASS, 30 checks
     - PASS, 29 checks
     - PASS, 31 checks
   * - setup, slow corner
     - +29.9 ps
     - +13.8 ps; flat +15.1 ps
     - +29.6 ps
     - +13.8 ps; flat +15.1 ps
   * - hold, worst corner (fast)
     - +7.4 ps
     - +9.9 ps; flat +7.4 ps
     - +7.4 ps
     - +9.9 ps; flat +7.4 ps
   * - skew, slow to fast
     - 10.5 to 20.9 ps (share 50)
     - 37.3 to 49.2 ps (share 50); flat 41.5 to 52.5 ps
     - 10.1 to 20.9 ps
     - 37.3 to 49.2 ps; flat 41.5 to 51.9 ps
   * - static IR drop at full load
     - 0.38% VDD, 0.36% VSS
     - 1.68% VDD, 1.72% VSS
     - 0.38% VDD, 0.36% VSS
     - 1.68% VDD, 1.72% VSS
   * - full-load power, standard cells and clock tree
     -
     - block 115.94 mW
     -
     - block 116.04 mW
   * - idle and quarter load
     -
     - 1.7% (1.99 mW), 32.7% (37.96 mW)
     -
     - 1.7% (1.99 mW), 32.7% (37.98 mW)
   * - SLVT share
     - 5.6%
     - 6.7% (block 5.8%)
     - 5.6%
     - 6.7% (block 5.8%)
   * - mutants caught
     - 26 of 30, 17 of 20
     - 27 of 30, 18 of 20
     - 26 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.2%
     - 100%, 100%
     - 99.7%, 99.2%
   * - timing model against flat timing
     -
     - 5,322 of 5,322 at each of 3 corners
     -
     - 5,322 of 5,322 at each of 3 corners
   * - placed cells
     - 22,972
     - 31,879; block 215,655
     - 22,972
     - 31,879
   * - frozen: cells added, removed, resized, moved; nets rerouted
     -
     -
     - 0, 0, 0, 0; 204
     - 0, 0, 0, 0; 2

The static drop of both levels added and scaled to 1.25 times full load is 2.57% (VDD) and 2.60% (VSS), against the
specification's 3%.

Own checks
----------

Each of them passed on both revisions. Times are the base's, then the revision's, on 4 threads.

- SLVT share, flat timing and skew, four-state runs of the RTL and the final netlists (``make check-own``): 847 and
  839 s. SLVT 5.6% in the partition, 6.7% at the top and 5.8% in the block at both revisions.
- Scan shift through the 8 partition chains and the 78 chains of the block on the final netlists (``make
  check-scan``): 189 and 173 s; on the revision its case of an open chain was rejected too (32 s).
- Power ratios (``make check-power``): idle 1.7% (1.99 mW) and quarter load 32.7% (37.96 and 37.98 mW) of full load
  (115.94 and 116.04 mW); 371 and 379 s.
- BIST and ``bist_stuck`` with each partition stuck in turn, on the whole final netlist (``make check-bist-netlist``):
  26 and 27 s.
- Four-state runs of the final netlists (``make check-xprop-netlist``): 7 and 8 s.
- The register files' path slack (``make regfile-slack``): setup +245.7 and +309.5 ps, hold +173.5 and +104.4 ps; 3 s.
- The timing model against flat timing (``make check-model``): 5,322 of 5,322 figures within tolerance at each corner,
  the largest difference 3.7 ps on the base and 4.2 ps on the revision (slow, clock to output of ``scan_out``, within
  2%); its case of a shifted arc rejected; 688 and 693 s.
- The equivalence proofs of the surviving mutants (``make mutant-proofs``): 4 proved; 72 and 65 s.
- The bench's assertions against the surviving mutants (``make mutant-tests``, ``make mutant-tests-eco``): 3 of 3
  caught, the real RTL passing all runs; 256 and 782 s.
- The power report (``make power-report``, ``power-report-eco``): full load of standard cells and clock tree 115.94 mW
  (95.58 and 20.36) and 116.04 mW (95.65 and 20.39), under release 1.1's aim of 116.8 mW, each compared with its own
  sign-off runs; 406 and 405 s. The breakdowns by unit and class are in runs/power/breakdown-1.2.txt and
  breakdown-1.2-revision.txt (56 and 52 s).
- The layer XOR of the revision's GDS against the base's (``make eco-masks``): 672 s for both levels.

Revision
--------

The partition's revision is the record run's, byte for byte: the same 120 spares, 196 nets routed by the stage (204 by
the frozen check's count), the worst changed path +29.1 ps at ``u_resolve.color[31]`` at the slow corner, and the same
Liberty changes (``2026-12-26-release-1.2-revision``). At the top the stage moved ID bits 0 and 1 to the other tie cell
of their pair and routed those two nets again.

Masks (``make eco-masks``, layer XOR of each level's revision GDS against the base's):

::

    the mask check rejects tests/cases/eco_masks_gate_shape.txt: 7/0 differs
    fmu_part differing layers: 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0
    fmu_part masks: PASS, 10 layers differ, all of them metal or via
    fmu differing layers: 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0
    fmu masks: PASS, 10 layers differ, all of them metal or via

At both levels the masks made again are M2 to M6 and V1 to V5; M1, M7 to M9 with their vias, and every base layer
are equal.

Release runs and hand-offs
--------------------------

Runs ``2026-12-26-release-1.2-part-r``, ``-top-r``, ``-part-eco-r`` and ``-top-eco-r``: the sign-off command with
``--release`` on the same build, from the same clone after it took ``03a4b52`` (the record's figures, nothing else
changed), one after another on 10 cores. Make found every layout, view and netlist current and built nothing. All four
passed with the release bars, the lock check comparing, and their figures matched the record::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fmu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fmu: 31 passed; not applicable: frozen, antenna, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fmu_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fmu_eco: 32 passed; not applicable: antenna, faults

They took 466, 1,428, 499 and 1,437 s.

``make handoff`` at ``03a4b52`` passed in 290 s with 17 files. ``make handoff-eco`` then failed at once: the rule that
writes the stand-alone SDC was made by a macro expanded while its makefile was read, before the revision's folders
were defined, so the timer got no partition views (``Error: cannot read file /views/fmu_part_slow.lib``). ``e3e9586``
defers that expansion to the recipe, which reads the same for the base. The clone took ``e3e9586``, and both hand-offs
were made again on the same build:

::

    manifest: 17 files, commit e3e9586c0787d4c386696a8ce422e877af178c2b
    handoff: build/handoff
    manifest: 17 files, commit e3e9586c0787d4c386696a8ce422e877af178c2b
    handoff: build/handoff-eco

They took 315 and 297 s. Each written SDC, read again in a session that refuses ``source``, gave the slack that it was
written from: func setup +15.0 ps and hold +9.9 ps, shift setup +630.0 ps and hold +10.5 ps, at both revisions. The
base's ``fmu.gds`` in the hand-off has the base record's SHA-256 (4ea3b016...), the revision's 4e5773cf...; each
manifest gives every file's size and SHA-256, and the revision's names its ID, 0x464D5502.

Pictures
--------

.. image:: img/fmu_final.png

.. image:: img/fmu_part_final.png

Open
----

Not checked or not met here: the DRC windows that the sign-off did not draw; the mutants that stay open (fmu_part 25
and 28, fmu 9, 13 and 91); the top's skew share, 49.2 ps against 50 ps at the slow corner; the partition revision's
minimum-period arc (909.0 ps, where the timer's own least period reads 884.8 ps); the partition's views, still written
with the router's default for inputs that switch together and not compared with flat timing.
