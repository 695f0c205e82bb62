Release 1.5 closing run
=======================

Run ``2026-12-27-release-1.5``: ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of main at commit
``6cfea1f``, placed beside the project's lock so that the lock check compares, with an empty build folder. Layouts ran
on 4 threads, the sign-off command on 10 cores and the own checks on 4 threads. The call ran once, from 15:19 UTC to
16:59 UTC (5,992 s). CI (.ci/run on a clean clone of ``6cfea1f``) passed 13 of 13 steps in 683 s, partly beside the
call's layout stages.

The base is release 1.4's flow on the RTL with the register port and tolerance mends (runs/2026-12-27-port-mends.rst).
Its record was written by ``make base-record`` from an integration build of the same sources, and the call rebuilt
both levels equal to it::

    the base record check rejects tests/cases/base_gds_wrong.sha256
    fmu_part GDS equals the base record (eefef5d3cfeea40bce80afc135a1a73a726bd266af00b3c78235ec605d9067e4)
    fmu GDS equals the base record (d8d576cda17b30b70f94fc931532e83e9b0544ad11bb59dcb93fd3a70f625b03)
    SIGNOFF PASS fmu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fmu: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS fmu_part_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fmu_1200: 30 passed; not applicable: frozen, antenna, faults, record
    sign-off steps failed: 0 of 11
    full load at 909 ps, standard cells and clock tree of the block: 114.08 mW, within the aim of 116.8 mW
    full load at 833 ps, standard cells and clock tree of the block: 124.17 mW, within the aim of 127.4 mW
    lanes: sign-off runs passed, own checks passed, power reports passed

The partition's GDS is release 1.4's byte for byte, since neither its RTL nor its flow changed. The sign-off runs took
745, 1,380, 492 and 1,412 s. Their figures are in runs/signoff.csv. The power reports' bad-input cases were rejected
as before (one of them prints a full load of 146.57 mW by design).

Figures
-------

=============================================== ================== ================== ========================
figure                                          1.1 GHz, 909 ps    1.2 GHz, 833 ps    target or aim
=============================================== ================== ================== ========================
partition setup, slow corner                    +90.9 ps           +15.2 ps           at least 0
top setup, slow corner                          +84.7 ps           +8.7 ps            at least 0
flat setup, slow corner                         +86.2 ps           +10.2 ps           at least 0
hold, fast corner: partition, top, flat         +5.2, +7.0, +6.7   +5.2, +7.0, +6.7   0, 0, +4 ps
skew, flat                                      51.7 to 77.5 ps    the same           100 ps
skew, partition share                           21.0 to 44.5 ps    the same           50 ps
skew, top share                                 40.9 to 42.6 ps    the same           50 ps (aim 45 ps)
top drop, VDD and VSS                           1.60%, 1.63%       1.74%, 1.77%       1.9% (aim 1.80%)
partition drop, VDD and VSS                     0.26%, 0.34%       0.28%, 0.37%       0.5%
both added, at 1.25 times full load             2.32%, 2.46%       2.53%, 2.68%       3%
full load, standard cells and clock tree        114.08 mW          124.17 mW          116.3 and 126.8 mW (aim)
energy a cycle                                  103.7 pJ           103.5 pJ           105.7 pJ (aim), 106.2 (check)
idle, quarter load against full load            1.8%, 33.1%        1.8%, 33.2%        15%, 40%
=============================================== ================== ================== ========================

Flat figures come from ``make check-flat-timing`` and ``make check-skew`` (at 833 ps in ``make checks-1200``), power
from ``make power-report`` and ``make check-power``. SLVT is 6.1% of the partition's cells, 2.4% of the top's and 5.5%
of the block's (201,006 placed cells without taps and fillers). Scan shift passed through 8 chains of 418 to 419 flops
in the partition and 78 chains of 81 to 469 at the top (the ``clk_reg`` chain holds the new flop), and BIST on the
final netlist passed at both grades. The top's model passed ``make check-model`` (5,324 of 5,324 figures at each
corner), with its ``clk_core`` arcs at the block's least period of 822.8 ps at the slow corner, now the partitions'
(the top's own is 821.0 ps). The mutant figures and coverage are those of runs/2026-12-27-port-mends.rst.

Against release 1.4
-------------------

=============================================== ================== ==================
figure                                          release 1.4        release 1.5
=============================================== ================== ==================
full load at 909 ps; at 833 ps                  112.89; 122.88 mW  114.08; 124.17 mW
top setup at 909 ps; at 833 ps                  +86.0; +10.0 ps    +84.7; +8.7 ps
top hold, fast                                  +6.2 ps            +7.0 ps
top share of skew                               43.8 to 48.3 ps    40.9 to 42.6 ps
top cells after synthesis; placed               16,560; 30,875     16,602; 30,630
top cell area                                   4,520 um2          4,682 um2
top wire length                                 725.0 mm           749.9 mm
=============================================== ================== ==================

Power by class, both levels, full load at the typical corner, mW (runs/power/breakdown-1.4-* against
breakdown-1.5-*)::

    class                      1.4, 909   1.5, 909   change   1.4, 833   1.5, 833   change
    flop clock pins              26.180     26.181   +0.001     28.541     28.542   +0.001
    flop data and outputs        17.674     17.726   +0.052     19.236     19.291   +0.055
    clock tree buffers           20.276     20.200   -0.076     22.103     22.020   -0.083
    clock gates                   0.245      0.244   -0.001      0.267      0.266   -0.001
    combinational logic          30.042     30.337   +0.295     32.675     32.995   +0.320
    repair buffers               15.541     16.468   +0.927     16.902     17.912   +1.010
    hold buffers                  2.502      2.508   +0.006      2.712      2.719   +0.007
    buffers on scan hops          0.198      0.177   -0.021      0.216      0.193   -0.023

The eight partitions read 88.567 and 88.568 mW at 909 ps. The whole change is the top's, 24.32 to 25.51 mW, of which
the crossbar and transport take +0.88 mW (repair +0.63, logic +0.24) and the partition pins +0.31 mW (repair). The
mends add 42 cells after synthesis, and the register port's and sequencer's rows move by under 0.02 mW; the rest is
the rebuilt top's placement and repair taking another course. The top's skew share and hold improved by the same
chance, and its setup at 833 ps fell by 1.3 ps.

Hand-off
--------

``make handoff`` on the same build passed in 497 s: 19 files, the SDC pairs of both grades (the 1.1 GHz ``func`` SDC
read setup +85.4 ps and hold +7.0 ps, the 1.2 GHz one +9.4 ps and +7.0 ps, as written), and the pin file of 1,521
pins, which equals the committed doc/fmu_pins.csv. Its manifest names the commit as ``6cfea1f`` with ``-dirty``, since
the call itself writes runs/signoff.csv in the clone, and the IR maps were drawn there before the hand-off.

Release runs
------------

The ``--release`` runs of the four configurations ran on the same build after the hand-off, one after another on
10 cores, each partition run right before its top's, so that the top's power check counts the partitions of its own
grade, and each into a folder of its own so that the record runs stayed in place::

    SIGNOFF PASS fmu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fmu: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS fmu_part_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fmu_1200: 31 passed; not applicable: frozen, antenna, faults

They took 512, 1,273, 515 and 1,225 s.

Not run, or open
----------------

- No revision trial was run on this base.
- The sign-off's DRC ran on sampled windows of the die only.
- Setup at 833 ps is +8.7 ps at the top and +10.2 ps flat, by design of the threshold voltage swap.
