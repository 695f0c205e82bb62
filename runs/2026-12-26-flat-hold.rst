Flat hold after the power recovery
==================================

Release 1.1 signs off at both levels, but flat timing across the hierarchy (``make check-flat-timing``, functional
mode at the fast corner) reads only +1.3 ps of hold. The next release aims at +4 ps or more there, with full-load
standard-cell and clock-tree power still at most 116.8 mW (``make power-report``, typical corner).

Cause
-----

We rebuilt both levels at commit 25f9a15 on 4 threads. The final netlists and the partition's SPEF came out identical
to the release's, so the release's power report stands for this layout. The flat session gave the release's figures
again: +1.3 ps of hold at the fast corner and +17.0 ps of setup at the slow one.

The worst flat hold paths are not in the partitions. All of them run from the sample stream's input ports to the
intake's entry registers, at the top alone:

::

   Startpoint: in_data[515] (input port clocked by clk_core)
   Endpoint: u_intake.entry_data[515]$_DFF_P_
     2.3  234.1 ^ g_part[5].u_part/copy_record[3][46]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.0  234.1 v input external delay
             1.3   slack (MET)

The top's constraints count these ports from the mean clock arrival over every register. Timed alone, the top has
about 6,100 sinks and takes ``u_intake.entry_data[1813]`` at 243.5 ps as its reference, and the same path reads
+10.8 ps. Timed flat, the eight partitions add some 27,000 flops, which clock earlier, and the reference becomes a
partition flop at 234.1 ps. Every core input port therefore reads 9.4 ps worse flat than alone, and the top's route
stage, which repairs hold to 10 ps, leaves the worst of them at +1.3 ps.

The partitions' own paths read the same in both sessions. The worst partition path flat is
``p3_record[2][90]`` to a register file's ``wdata_in[26]`` at +5.9 ps, which is also the partition's own worst hold
in its final report. Among the 400 worst hold endpoints of the core clock (up to +7.3 ps), none has a path between
the levels. These lists came from the router's own timer on the same inputs, which reads the worst path 0.3 ps higher
than the static timer does. A change in the partition's hold repair or power recovery would therefore move the flat
figure only through the partition's clock arrival, which shifts the block's mean, and we did not try one.

Fix
---

The top's ECO now lowers the minimum input delay of ``in_valid``, ``in_data`` and ``out_ready`` by 12 ps (the
measured 9.4 ps and some margin) before it judges hold, and repairs those paths with its usual 3 ps margin. The
constraints themselves are unchanged, and the top's final report and sign-off read them as before.

Attempts
--------

Each attempt is measured at the final databases: ``make check-flat-timing`` (sessions in the static timer), the
final reports of both levels, and ``make power-report``.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - flat hold, fast
     - partition hold, fast
     - top setup, slow
     - full load, mW
     - outcome
   * - h0
     - release 1.1 rebuilt
     - +1.3 ps
     - +5.9 ps
     - +23.9 ps
     - 116.13
     - the intake's input ports read 9.4 ps worse flat than alone
   * - h1
     - input ports repaired against a 12 ps earlier launch in the top's ECO
     - +5.9 ps
     - +5.9 ps
     - +23.9 ps
     - 116.16
     - kept

Attempt h1 laid out the top again from its routed database. The ECO took one round (hold at -1.8 ps against the
offset, then +3.2 ps), added 229 delay cells on the sample stream's input paths, and routed with 0 markers. The
partition's layout did not change. Other figures of h1, against h0:

.. list-table::
   :header-rows: 1

   * - figure
     - h0
     - h1
   * - flat setup, slow
     - +17.0 ps
     - +17.0 ps
   * - flat hold, slow
     - +5.5 ps
     - +12.4 ps
   * - flat hold in shift, fast
     - +14.7 ps
     - +14.7 ps
   * - top hold, fast (final report)
     - +9.1 ps
     - +9.1 ps
   * - standard cells at full load
     - 95.78 mW
     - 95.81 mW
   * - clock tree at full load
     - 20.35 mW
     - 20.35 mW

Flat hold at the fast corner is now set by the partition's write path into the register files, at the partition's
own figure.

What was not checked
--------------------

- The h0 power figure is the release's report, not a new run, since the layout was identical.
- No whole sign-off ran on h1. The sign-off command's slack and electrical checks passed on the top of h1 (45 and 13
  items, setup +23.7 ps, hold +9.0 ps). The partition was not run again, since it did not change.
- The partition's hold margin is still justified in its route stage by a flat gap inside the partition, which this
  layout does not show. It was left as it is, since the release's sign-off reads the partition's hold at +3.1 ps,
  against +5.9 ps in the flow's final report.
