Top timing model and its minimum period
=======================================

Release 1.3's top model carried the top's own least period in its minimum-period arcs: 763.7 ps for ``clk_core`` at
the slow corner, where the partitions inside need 809.3 ps (the arc of the partition's slow view). An integrator who
reads the model would clock the block 45.6 ps faster than it works. ``make check-model`` passed that model, since it
judged the port figures alone.

Cause
-----

The router's model writer times the top's own registers and reaches the partitions only through the setup and
clock-to-output arcs of their views. It takes no partition's minimum-period arc into the top's. The top's timer
(``report_clock_min_period``) read the same figures as the writer for ``clk_core``, 763.70 ps at the slow corner.

Fix
---

After the model is written, flow/fmu/views.tcl sets each clock's arc to the larger of the timer's least period at the
top and the minimum-period arcs of the partition view of the same corner, on every partition clock pin that the clock
reaches (found from the pin's clocks, not by name). The flat sessions of ``make check-model`` now also read the least
period of the whole flat design, with the SDC's uncertainty and no port paths, and the check fails an arc more than
1 ps under it, or more than 1 ps over it. The case tests/cases/model_check_period.txt puts release 1.3's slow arc back
into a small copy of the slow model, and the check must reject that arc and nothing else.

The views were written again with ``make THREADS=2 views-top`` on release 1.3's closing layout, in 22 s for the three
corners. The synthesized netlists and the partition's views were held as built (``make -o``), since their dates were
older than the checkout's while every layout stamp matched. Only the twelve value lines of the minimum-period arcs
changed, and the abstract is byte for byte the same.

Figures
-------

In ps. The timer at the top and the writer agree for ``clk_core``. For ``clk_reg`` the timer's figure replaces the
writer's, which was 0.2 ps higher at the slow corner.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - release 1.3 arc
     - top's timer
     - partition view
     - new arc
     - flat design
   * - ``clk_core``, slow
     - 763.70
     - 763.70
     - 809.28
     - 809.28
     - 809.25
   * - ``clk_core``, typical
     - 544.76
     - 544.76
     - 586.60
     - 586.60
     - 586.58
   * - ``clk_core``, fast
     - 434.73
     - 434.73
     - 470.33
     - 470.33
     - 470.33
   * - ``clk_reg``, slow
     - 635.61
     - 635.40
     - none
     - 635.40
     - 635.45
   * - ``clk_reg``, typical
     - 431.93
     - 431.93
     - none
     - 431.93
     - 432.02
   * - ``clk_reg``, fast
     - 320.79
     - 320.79
     - none
     - 320.79
     - 320.72

The check
---------

``make THREADS=2 check-model`` passed at 909 ps (1,544 s) and, with ``CORE_PERIOD_PS=833 CHECKS=build/checks_1200``,
at 833 ps (1,509 s). Every corner held 5,324 of 5,324 figures within tolerance at both grades, the 5,322 port figures
of release 1.3 and the two minimum periods, with 12 not judged (no budget in the functional mode). The flat least
periods were the same at both grades. Both cases were rejected alone::

   FAIL slow setup in_data[517] clk_core rise: model -151.2, flat -171.2, tolerance 3.4, over the tolerance
   FAIL slow min_period clk_core clk_core -: model 763.7, flat 809.2, tolerance 1.0, under the block's least period

Release 1.3's own three models, compared with the same flat figures at 909 ps, fail at every corner on that arc and
on nothing else::

   FAIL slow min_period clk_core clk_core -: model 763.7, flat 809.2, tolerance 1.0, under the block's least period
   FAIL typical min_period clk_core clk_core -: model 544.8, flat 586.6, tolerance 1.0, under the block's least period
   FAIL fast min_period clk_core clk_core -: model 434.7, flat 470.3, tolerance 1.0, under the block's least period

Not done
--------

No run of the sign-off command was made, and the hand-off was not collected again, so release 1.3's handed-off model
keeps its 763.7 ps arc. The revision flow's top views take the same script, but no revision was built. With the
release 1.3 model still in place, the period case would find its failure already in the real comparison and report
that it was not rejected as expected. The check fails then as well, on the real comparison.
