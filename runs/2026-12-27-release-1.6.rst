Release 1.6 closing run
=======================

Run ``2026-12-27-release-1.6``: ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of main at commit
``dd266eb``, placed beside the project's lock so that the lock check compares, with an empty build folder and an empty
HOME. Layouts ran on 4 threads, the sign-off command on 10 cores and the own checks on 4 threads. The call ran once,
from 21:17 UTC to 22:46 UTC (5,310 s). CI (.ci/run on a clean clone of ``717e005``, which adds only records and
documents to ``dd266eb``) passed 13 of 13 steps in 552 s after the release runs.

The base is release 1.5's flow on the RTL with the DEPTH_TOL mend (runs/2026-12-27-stream-tolerance.rst). Its record
was written from a scratch layout of the same RTL at four threads, and the call rebuilt both levels equal to it::

    the base record check rejects tests/cases/base_gds_wrong.sha256
    fmu_part GDS equals the base record (eefef5d3cfeea40bce80afc135a1a73a726bd266af00b3c78235ec605d9067e4)
    fmu GDS equals the base record (6d205b42a14152b3be25ba328b2fbe8bbf19764a9593af0f7bb16356b2b79739)
    SIGNOFF PASS fmu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fmu: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS fmu_part_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fmu_1200: 30 passed; not applicable: frozen, antenna, faults, record
    sign-off steps failed: 0 of 11
    full load at 909 ps, standard cells and clock tree of the block: 113.14 mW, within the aim of 116.8 mW
    full load at 833 ps, standard cells and clock tree of the block: 123.15 mW, within the aim of 127.4 mW
    lanes: sign-off runs passed, own checks passed, power reports passed

The partition's GDS is release 1.5's byte for byte, since neither its RTL nor its flow changed. The sign-off runs took
479, 1,255, 478 and 1,299 s. Their figures are in runs/signoff.csv. The power reports' bad-input cases were rejected
as before (one of them prints a full load of 146.57 mW by design).

Figures
-------

=============================================== ================== ================== ========================
figure                                          1.1 GHz, 909 ps    1.2 GHz, 833 ps    target or aim
=============================================== ================== ================== ========================
partition setup, slow corner                    +90.9 ps           +15.2 ps           at least 0
top setup, slow corner                          +86.2 ps           +10.2 ps           at least 0
flat setup, slow corner                         +86.1 ps           +10.1 ps           at least 0
hold, fast corner: partition, top, flat         +5.2, +8.1, +6.7   +5.2, +8.1, +6.7   0, 0, +4 ps
skew, flat                                      50.3 to 78.3 ps    the same           100 ps
skew, partition share                           21.0 to 44.5 ps    the same           50 ps
skew, top share                                 38.1 to 43.7 ps    the same           50 ps (aim 45 ps)
top drop, VDD and VSS                           1.60%, 1.63%       1.74%, 1.77%       1.9% (aim 1.80%)
partition drop, VDD and VSS                     0.26%, 0.34%       0.28%, 0.37%       0.5%
both added, at 1.25 times full load             2.32%, 2.46%       2.53%, 2.68%       3%
full load, standard cells and clock tree        113.14 mW          123.15 mW          116.3 and 126.8 mW (aim)
energy a cycle                                  102.8 pJ           102.6 pJ           105.7 pJ (aim), 106.2 (check)
idle, quarter load against full load            1.7%, 32.9%        1.7%, 33.0%        15%, 40%
=============================================== ================== ================== ========================

Flat figures come from ``make check-flat-timing`` and ``make check-skew`` (at 833 ps in ``make checks-1200``), power
from ``make power-report`` and ``make check-power``. SLVT is 6.1% of the partition's cells, 1.9% of the top's and 5.5%
of the block's (200,347 placed cells without taps and fillers). Scan shift passed through 8 chains of 418 to 419 flops
in the partition and 78 chains of 81 to 469 at the top, and BIST on the final netlist passed at both grades. The top's
model passed ``make check-model`` (5,324 of 5,324 figures at each corner), with its ``clk_core`` arcs at the block's
least period of 822.9 ps at the slow corner, and the partition's views passed at every corner at both grades (937 of
937 figures). The sign-off's mutant draws caught 26 of 30 and 17 of 20 in the partition and 27 of 30 and 18 of 20 at
the top, at both grades; coverage read 100% and 100% in the partition, 99.7% of lines and 99.2% of branches at the top.

Against release 1.5
-------------------

=============================================== ================== ==================
figure                                          release 1.5        release 1.6
=============================================== ================== ==================
full load at 909 ps; at 833 ps                  114.08; 124.17 mW  113.14; 123.15 mW
top setup at 909 ps; at 833 ps                  +84.7; +8.7 ps     +86.2; +10.2 ps
top hold, fast                                  +7.0 ps            +8.1 ps
top share of skew                               40.9 to 42.6 ps    38.1 to 43.7 ps
top cells after synthesis; placed               16,602; 30,630     16,555; 29,971
top cell area                                   4,682 um2          4,591 um2
top wire length                                 749.9 mm           718.9 mm
=============================================== ================== ==================

Power by class, both levels, full load at the typical corner, mW (runs/power/breakdown-1.5-* against
breakdown-1.6-*)::

    class                      1.5, 909   1.6, 909   change   1.5, 833   1.6, 833   change
    flop clock pins              26.181     26.184   +0.003     28.542     28.546   +0.004
    flop data and outputs        17.726     17.691   -0.035     19.291     19.255   -0.036
    clock tree buffers           20.200     20.048   -0.152     22.020     21.854   -0.166
    clock gates                   0.244      0.243   -0.001      0.266      0.265   -0.001
    combinational logic          30.337     29.999   -0.338     32.995     32.627   -0.368
    repair buffers               16.468     16.151   -0.317     17.912     17.564   -0.348
    hold buffers                  2.508      2.444   -0.064      2.719      2.648   -0.071
    buffers on scan hops          0.177      0.146   -0.031      0.193      0.159   -0.034

The eight partitions read 88.567 and 88.558 mW at 909 ps. The change is the top's, 25.51 to 24.58 mW, of which the
crossbar and transport take -0.49 mW and the partition pins -0.23 mW. The mend itself takes 47 cells off the top after
synthesis. The rest is the rebuilt top's placement and repair taking another course, which gives back most of the
1.19 mW that release 1.5's rebuild added on the crossbar. No step aimed at it, and the top's setup, hold and wire length
improved by the same chance.

Hand-off
--------

``make handoff`` on the same build passed in 485 s: 19 files, the SDC pairs of both grades (the 1.1 GHz ``func`` SDC
read setup +86.2 ps and hold +8.1 ps, the 1.2 GHz one +10.2 ps and +8.1 ps, as written), and the pin file of 1,521
pins, which equals the committed doc/fmu_pins.csv. Its manifest names the commit as ``dd266eb`` with ``-dirty``, since
the call itself writes runs/signoff.csv in the clone. The pictures and IR maps were drawn on the same build after the
hand-off. The partition's pictures came out equal, pixel for pixel, to release 1.5's and were left as they were.

Release runs
------------

The ``--release`` runs of the four configurations ran on the same build after the hand-off, one after another on
10 cores, each partition run right before its top's, so that the top's power check counts the partitions of its own
grade, and each into a folder of its own so that the record runs stayed in place::

    SIGNOFF PASS fmu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fmu: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS fmu_part_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fmu_1200: 31 passed; not applicable: frozen, antenna, faults

They took 531, 1,252, 443 and 1,304 s.

Not run, or open
----------------

- No revision trial was run on this base. The metal stages last ran at ``450ea3d``, on release 1.4's base.
- The sign-off's DRC ran on sampled windows of the die only.
- Setup at 833 ps is +10.2 ps at the top and +10.1 ps flat, by design of the threshold voltage swap.
