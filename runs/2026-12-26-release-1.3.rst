Release 1.3 closing run
=======================

Run ``2026-12-26-release-1.3``: ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of main, placed beside the
project's lock so that the lock check compares, with an empty build folder. Layouts ran on 4 threads, the sign-off
command on 10 cores and the own checks on 4 threads.

The call was made twice.

- The first call, at commit ``d5b2a13``, started at 20:36 UTC. It rebuilt both levels to the recorded GDS, and
  ``fmu_part`` passed, but the own check ``check-own`` failed: the four-state bench compared the ID with the package's
  0x464D5501, where the base reads 0x464D5502 from its revision field (0 unknown values in every run). The call was
  stopped at 21:03 while ``fmu`` ran, and the bench fixed (``e4f8a20``).
- The second call, at commit ``e4f8a20``, ran from 21:03 to 22:27 UTC (5,047 s). It is the closing run.

The second call rebuilt the base from its sources, compared its GDS with the base record, ran the sign-off command on
the four configurations one after another beside the own checks, and last the power reports at both grades::

    the base record check rejects tests/cases/base_gds_wrong.sha256
    fmu_part GDS equals the base record (6046eba6f0a078b417c243d44768d9e7e13c86ea8e887bedc91dab9b817b095c)
    fmu GDS equals the base record (0f7af5aab275570ecb475dcc7d171cb9174d30e8339b1e3fc7305c2c67bc1825)
    SIGNOFF PASS fmu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fmu: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS fmu_part_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fmu_1200: 30 passed; not applicable: frozen, antenna, faults, record
    sign-off steps failed: 0 of 11
    === power-report FAILED in 363 s
    === power-report FAILED at 1.2 GHz in 377 s
    lanes: sign-off runs passed, own checks passed, power reports FAILED

The lock check passed in all four runs. The sign-off runs took 458, 1,339, 579 and 1,309 s, and their figures are in
runs/signoff.csv (``e277053``). Every own check passed at both grades but the power report, whose full-load figure is
over the aim at both (see Power). The call was not made a third time for it, since nothing of the layout would change.

Figures
-------

=============================================== ================== ================== ==================
figure                                          1.1 GHz, 909 ps    1.2 GHz, 833 ps    target
=============================================== ================== ================== ==================
partition setup, slow corner                    +94.7 ps           +28.4 ps           at least 0
top setup, slow corner                          +96.8 ps           +20.8 ps           at least 0
flat setup, slow corner                         +99.8 ps           +23.8 ps           at least 0
hold, fast corner: partition, top, flat         +7.0, +6.5, +6.5   +7.0, +6.5, +6.5   0, 0, +4 ps
skew, flat; partition share; top share          48.9 to 50.7;      the same           100; 50; 50 ps
                                                15.6 to 18.8;
                                                41.6 to 45.0 ps
top drop, VDD and VSS                           1.70%, 1.64%       1.86%, 1.78%       1.9%
partition drop, VDD and VSS                     0.38%, 0.35%       0.41%, 0.39%       0.5%
both added, at 1.25 times full load             2.60%, 2.49%       2.84%, 2.71%       3%
full load, standard cells and clock tree        117.60 mW          127.98 mW          116.8 and 127.4 mW
idle, quarter load against full load            2.0%, 32.8%        2.0%, 32.9%        15%, 40%
=============================================== ================== ================== ==================

Flat figures come from ``make check-flat-timing`` and ``make check-skew`` (at 833 ps in ``make checks-1200``), power
from ``make power-report`` and ``make check-power``. Hold and skew do not change with the period. SLVT is 19.9% of the
partition's cells, 13.9% of the top's and 19.0% of the block's (211,944 placed cells). The dies are 10,062 and
124,966 um2 against goals of 10,263 and 126,646 um2. The bench gives 8.00 sets a cycle and 128 cycles a tile at both
periods, and the mutants read 26 of 30 and 17 of 20 in the partition and 27 of 30 and 18 of 20 at the top, at both.
The partition's views passed ``make check-part-views`` at both grades, and the top's model ``make check-model``.

From the run of ``fmu_1200``::

    PASS  lvs          7 of 7 items passed, 372 s
    PASS  slack        45 of 45 items passed, 409 s
    PASS  ir           2 of 2 items passed, 761 s
    PASS  mutants      2 of 2 items passed, 1010 s
    PASS  drc          3 of 3 items passed, 1300 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s

Power
-----

Full load reads 117.60 mW at 909 ps and 127.98 mW at 833 ps, 106.9 and 106.6 pJ a cycle against the aim of 106.2 pJ:
0.8 mW (0.7%) and 0.6 mW (0.5%) over. Release 1.2 read 115.94 mW at 909 ps. By class at 909 ps against release 1.2
(runs/power/breakdown-1.3-1100.txt and breakdown-1.2.txt):

============================ =========== =========== =========
class, mW                    1.2         1.3         change
============================ =========== =========== =========
flop clock pins              26.08       26.18       +0.10
flop data and outputs        17.35       17.84       +0.49
clock tree buffers           20.11       20.10       -0.01
combinational logic          31.15       31.22       +0.07
repair buffers               15.94       16.49       +0.55
hold buffers                 4.39        4.25        -0.14
buffers on scan hops         0.47        0.75        +0.28
leakage, SLVT                0.13        0.45        +0.32
total                        115.94      117.60      +1.66
============================ =========== =========== =========

The speed cost the repair at 833 ps, the SLVT cells' leakage (2.76 mW of SLVT leakage at the slow corner against 0.80
mW) and the scan hops' buffers. The hold buffers came back 0.14 mW. One change was tried before the call: the top's
route stage giving back setup slack past 8 ps instead of 15 ps, which read 127.984 mW at 833 ps against 127.985 mW,
since the top's cells are a fifth of the figure and its paths past 15 ps were already given back. The aim stays.

Not run
-------

- The own netlist simulations and the bench's assertions against surviving mutants ran at 909 ps only.
- The sign-off's DRC ran on sampled windows of each die, as in every release.

Release runs and hand-off
-------------------------

With the record committed (``e277053``), the four configurations were run again with ``--release`` on the same
build, the partitions side by side and then the tops, on 7 cores each::

    SIGNOFF PASS fmu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fmu_part_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fmu: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS fmu_1200: 31 passed; not applicable: frozen, antenna, faults

Their record check found every figure within 2% of the record. They took 657, 649, 1,993 and 1,976 s.

The first ``make handoff`` on that build stopped at the pin file: the committed doc/fmu_pins.csv still held release
1.2's pin positions, and the die is now 499.8 um wide. ``make pin-file`` wrote it again from the layout (``6fa91b7``),
and ``make handoff`` then passed on the same build in 596 s::

    worst slack of build/handoff/fmu_func_1100.sdc: setup 98.8541 hold 6.4911, written from setup 98.8541 hold 6.4911
    worst slack of build/handoff/fmu_func_1200.sdc: setup 22.8542 hold 6.4911, written from setup 22.8542 hold 6.4911
    manifest: 19 files, commit 6fa91b77d52b29156fa515e1df24089d87840fcf

The hand-off's fmu.gds carries the recorded SHA-256 (0f7af5aa...1825). CI's test on a clean clone of ``6fa91b7``
passed 12 of 12 steps in 630 s.
