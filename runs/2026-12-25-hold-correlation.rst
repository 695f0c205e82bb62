Top: hold correlation between the flow and the sign-off
=======================================================

The top of release 1.0 passed the sign-off with +1.5 ps of fast-corner hold, on scan hops into the channels' flops,
while the flow's own timing of the same layout read those paths up to 8.6 ps better. The ECO stage held hold to an 8 ps
floor to cover the gap, which cost hold buffers. The reset synchronizer's removal check in ``shift`` stood at +0.08 ps.

Cause
-----

Both readings were taken in one timer session on the released ``final.odb``, with the same libraries, partition views
and constraints, once with the flow's SPEF and once with the sign-off's ``FF.spef``:

- Worst ``func`` hold at the fast corner read +9.96 ps with the flow's parasitics and +1.36 ps with the sign-off's (the
  sign-off reported +1.46). In ``shift`` it read +5.48 ps against +0.07 ps (sign-off +0.08).
- The corner setup is not the cause. The sign-off's SS, TT and FF SPEFs are identical, since the platform's extraction
  rules hold one model, and the partition's fast view carries the fast clock-to-output (139 to 173 ps against 266 to
  332 ps in the slow view).
- The router's own extractor gave 6% more capacitance in all (125.1 pF against 117.5 pF). Typical M2 to M4 nets read
  about 11% higher, and long M6 and M7 clock nets over the partitions up to 20% lower (``clknet_3_1_0__06486_``:
  10.79 fF against 13.20 fF). Resistance agreed within 1%.
- The capture clock of the worst scan hop (``ss_data[938]`` to ``busy_q[2]/SI``) therefore arrived 12 ps later with
  the sign-off's parasitics, and its launch clock only 5.8 ps later.
- None of the router extractor's settings closed the gap (the nearest read +3.94 ps). OpenROAD's extractor, run on the
  DEF with the platform's rules and via resistances, gave the sign-off's ``FF.spef`` byte for byte, in 24 s.

Fix
---

The top's route, ECO and final stages now extract with OpenROAD's extractor from a DEF (``extract_routed`` in the
flow's common setup, about 26 s an extraction), and read the SPEF for every scene. With the flow and the sign-off on the
same parasitics, the ECO holds hold to 2 ps and repairs to 3 ps, where it held 8 ps and repaired to 10. The 2 ps cover
the largest gap measured after an ECO (1.5 ps on port paths), which comes from the flow's two-corner session taking
the mean clock arrival once for both corners. The partition was left as it was: its flow and sign-off extractions agree
within 0.9 ps on hold (FF +8.06 against +7.18 ps) and 2.3 ps on setup (SS +29.23 against +31.52 ps).

Worst hold on the release layout, in ps, the flow's timer one corner a session against the sign-off's report:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - flow before
     - flow after
     - sign-off
   * - SS, ``func`` and ``shift``
     - +10.83
     - +11.93
     - +11.87
   * - TT, ``func``
     - +13.20
     - +9.91
     - +9.37
   * - TT, ``shift``
     - +7.69
     - +4.02
     - +3.53
   * - FF, ``func``
     - +9.96
     - +1.36
     - +1.46
   * - FF, ``shift``
     - +5.48
     - +0.07
     - +0.08

Slow-corner setup on the same layout reads +28.67 ps against the sign-off's +30.35 ps (it read +24.97).

Hold buffers
------------

On the released route the old ECO settings repeated the release ECO exactly (+4.86 ps, then 1,523 buffers). The new
extraction read that layout at -2.49 ps and repaired it with 81 buffers, ending at +3.1 ps. A route, ECO and final run
from the released clock tree with the new flow inserted 5,116 hold buffers at the route stage (release 4,447) and none
in the ECO, 5,118 against 5,970 in all: 852 fewer. The route stage now reads hold on the true parasitics, which is why it
adds more than before.

Reset removal
-------------

The core reset's path runs from the ``rst_core_n`` pin at (253.6, 0) through three hold buffers and the port buffer to
the synchronizer at (200, 5.4), about 52 um of wire. The synchronizer is clocked through its own leaves at 300 ps, 38 ps
after the 262 ps mean arrival to which the ``shift`` input delay refers. The two-corner ECO session took its reference
pin at 269.8 ps, read the check 7.7 ps better than the sign-off, and never repaired it. The ECO now puts a BUFx2 beside
each synchronizer on its clear pins and reroutes only those nets. On the released route the core reset's removal at the
fast corner went to +25.35 ps (+29.63 ps on the full rerun), and the register-port reset's to +17.85 ps.

Not checked here: the sign-off was not run on these trial layouts. The release 1.1 closing run
(``2026-12-25-release-1.1``) gives the ECO's last hold figures against the sign-off's for the layouts that were signed
off.
