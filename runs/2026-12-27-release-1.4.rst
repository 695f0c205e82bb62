Release 1.4 closing run
=======================

Run ``2026-12-27-release-1.4``: ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of main at commit
``450ea3d``, placed beside the project's lock so that the lock check compares, with an empty build folder. Layouts ran
on 4 threads, the sign-off command on 10 cores and the own checks on 4 threads. The call ran once, from 02:35 UTC
to 04:35 UTC (7,186 s). The revision trial on the same base (runs/2026-12-27-revision-trial.rst) had passed
before the call started, and CI (.ci/run on a clean clone of ``450ea3d``) passed 12 of 12 steps in 651 s.

The call rebuilt the base from its sources, compared its GDS with the base record, ran the sign-off command on the four
configurations one after another beside the own checks, and last the power reports at both grades::

    the base record check rejects tests/cases/base_gds_wrong.sha256
    fmu_part GDS equals the base record (eefef5d3cfeea40bce80afc135a1a73a726bd266af00b3c78235ec605d9067e4)
    fmu GDS equals the base record (62afa7bcbf18e3bb57efe6025ddc6dffcc91ae0d858ab1e8e35b9e59d119bd56)
    SIGNOFF PASS fmu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fmu: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS fmu_part_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fmu_1200: 30 passed; not applicable: frozen, antenna, faults, record
    sign-off steps failed: 0 of 11
    === power-report passed in 502 s
    1.2 GHz checks: 2 passed, 0 failed, of 2, in 579 s
    lanes: sign-off runs passed, own checks passed, power reports passed

Every own check passed at both grades, the power report included::

    full load at 909 ps, standard cells and clock tree of the block: 112.89 mW, within the aim of 116.8 mW
    full load at 833 ps, standard cells and clock tree of the block: 122.88 mW, within the aim of 127.4 mW

The lock check passed in all four runs. The sign-off runs took 588, 1,635, 588 and 1,633 s, and their figures are in
runs/signoff.csv.

Figures
-------

=============================================== ================== ================== ========================
figure                                          1.1 GHz, 909 ps    1.2 GHz, 833 ps    target or aim
=============================================== ================== ================== ========================
partition setup, slow corner                    +90.9 ps           +15.2 ps           at least 0
top setup, slow corner                          +86.0 ps           +10.0 ps           at least 0
flat setup, slow corner                         +86.0 ps           +10.0 ps           at least 0
hold, fast corner: partition, top, flat         +5.2, +6.2, +6.2   +5.2, +6.2, +6.2   0, 0, +4 ps
skew, flat                                      56.5 to 83.2 ps    the same           100 ps
skew, partition share                           21.0 to 44.5 ps    the same           50 ps
skew, top share                                 43.8 to 48.3 ps    the same           50 ps (aim 45 ps)
top drop, VDD and VSS                           1.60%, 1.63%       1.74%, 1.77%       1.9% (aim 1.80%)
partition drop, VDD and VSS                     0.26%, 0.34%       0.28%, 0.37%       0.5%
both added, at 1.25 times full load             2.32%, 2.46%       2.53%, 2.68%       3%
full load, standard cells and clock tree        112.89 mW          122.88 mW          116.3 and 126.8 mW (aim)
energy a cycle                                  102.6 pJ           102.4 pJ           105.7 pJ (aim), 106.2 (check)
idle, quarter load against full load            1.9%, 33.1%        1.9%, 33.1%        15%, 40%
=============================================== ================== ================== ========================

Flat figures come from ``make check-flat-timing`` and ``make check-skew`` (at 833 ps in ``make checks-1200``), power
from ``make power-report`` and ``make check-power``. Hold and skew do not change with the period. SLVT is 6.1% of the
partition's cells, 1.7% of the top's and 5.4% of the block's (201,251 placed cells without taps and fillers, 211,944 in
release 1.3). The dies are release 1.3's, 10,062 and 124,966 um2. The bench gives 8.00 sets a cycle and 128 cycles a
tile at both periods, and the mutants read 26 of 30 and 17 of 20 in the partition and 27 of 30 and 18 of 20 at the
top, at both. The top's model passed ``make check-model`` (5,324 of 5,324 figures at each corner, its arcs at the
block's least period of 822.9 ps at the slow corner), and both of its cases were rejected.

Against release 1.3
-------------------

=============================================== ================== ==================
figure                                          release 1.3        release 1.4
=============================================== ================== ==================
full load at 909 ps; at 833 ps                  117.60; 127.98 mW  112.89; 122.88 mW
top drop at 1.2 GHz, VDD and VSS                1.86%, 1.78%       1.74%, 1.77%
setup at 833 ps: partition, top, flat           +28.4, +20.8, +23.8 +15.2, +10.0, +10.0
hold, fast: partition, top, flat                +7.0, +6.5, +6.5   +5.2, +6.2, +6.2
partition share of skew                         15.6 to 18.8 ps    21.0 to 44.5 ps
top share of skew                               41.6 to 45.0 ps    43.8 to 48.3 ps
SLVT share of the block                         19.0%              5.4%
cells: partition, top                           22,627, 30,928     21,297, 30,875
=============================================== ================== ==================

Power by class, full load at the typical corner, mW (runs/power/breakdown-1.3-* against breakdown-1.4-*)::

    class                      1.3, 909   1.4, 909   change   1.3, 833   1.4, 833   change
    total                       117.600    112.890   -4.710    127.980    122.880   -5.100
    flop clock pins              26.180     26.180   +0.000     28.541     28.541   +0.000
    flop data and outputs        17.842     17.674   -0.168     19.419     19.236   -0.183
    clock tree buffers           20.103     20.276   +0.173     21.915     22.103   +0.188
    clock gates                   0.245      0.245   +0.000      0.267      0.267   +0.000
    combinational logic          31.222     30.042   -1.180     33.955     32.675   -1.280
    repair buffers               16.488     15.541   -0.947     17.930     16.902   -1.028
    hold buffers                  4.252      2.502   -1.750      4.622      2.712   -1.910
    buffers on scan hops          0.750      0.198   -0.552      0.816      0.216   -0.600
    leakage RVT                   0.017      0.017   +0.000      0.017      0.017   +0.000
    leakage LVT                   0.050      0.070   +0.020      0.050      0.070   +0.020
    leakage SLVT                  0.452      0.144   -0.308      0.452      0.144   -0.308

The hold buffers of the partitions' write copy fell from 3.225 to 1.543 mW at 909 ps (eight copies), the scan
hops' buffers of the partitions from 0.553 to 0.007 mW, and the partitions' logic from 27.068 to 26.116 mW, where
the swapped cells switch their loads with less internal power. The clock tree grew by 0.17 mW with the write clock
branch and the top's upsized late clusters. The leakage rows are at the typical corner.

What the base took beyond the levers
------------------------------------

The first build of all three levers together (write clocks, scan order, SLVT swap) showed two faults, each fixed before
the base was recorded:

- The partition's last design repair in the route stage upsized the port buffer of a chain's first hop after hold
  repair, which left -15.6 ps of hold at the fast corner at global route and -12.6 ps in the final report
  (``scan_in[7]`` to ``copy_record[3][53]``). Hold is now repaired once more after that repair (``b1bb0ee``); the
  partition then read +6.6 ps.
- The top's ECO stage judged late clusters at the fast corner alone. With the partitions' new insertion delay the
  crossbar's latest flops stood 33 ps after the median at the slow corner, and the top's tree read 51.4 ps there. The
  stage now marks flops more than 24 ps after the median at either corner (``4274e51``), and the flat check reads the
  top's share at 43.8 to 48.3 ps. Windows of 20 and 15 ps were tried and gave 49.6 ps at the slow corner, since the
  upsized buffers moved other clusters late, and were not kept.

Release runs and hand-off
-------------------------

The ``--release`` runs of the four configurations ran on the same build, one after another on 10 cores, each into a
folder of its own so that the record runs stayed in place for the power reports::

    SIGNOFF PASS fmu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fmu_part_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL fmu (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults
            fail power_mw: 575.38, recorded as 529.3 (within 10.6)
    SIGNOFF PASS fmu_1200: 31 passed; not applicable: frozen, antenna, faults

The top's power check counts each partition with the power of the latest partition run. The order above put the run
of ``fmu_part_1200`` (69.75 mW a partition) between those of ``fmu_part`` and ``fmu``, so the top at 909 ps counted
the partitions at 833 ps. The record run had the right order, and nothing of the layout differs. The partition's and
the top's release runs at 909 ps were made again, in that order::

    SIGNOFF PASS fmu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
The top's repeat had passed 20 of its checks, its power check counting each partition with the 63.99 mW of its own
run, when it was stopped unfinished for the landing. The top's release run at 909 ps therefore stays open.

``make handoff`` on the same build passed in 679 s: 19 files, the SDC pairs of both grades (the 833 ps ``func`` SDC
read setup +10.0 ps and hold +6.2 ps, as written), and the pin file, which equals the committed one. Its manifest
names the commit as ``450ea3d`` with ``-dirty``, since the call itself writes runs/signoff.csv in the clone, and the
layout pictures and IR maps were drawn there before the hand-off.

Not run, or open
----------------

- The top's share of skew (48.3 ps at the slow corner) is inside its 50 ps share but over the 45 ps aim of the grid
  work, which stays open with this figure.
- The sign-off's DRC ran on sampled windows of the die only.
- Setup at 833 ps is +10.0 ps at the top and in flat timing, by design of the threshold voltage swap, which leaves
  less for a later metal revision than release 1.3 did.
