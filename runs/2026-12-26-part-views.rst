Partition views and their minimum period
========================================

Release 1.2's metal revision left its partition's slow view with a minimum-period arc of 909.0 ps, while the timer in
the same session read a least period of 884.8 ps. The top is timed by that arc at the 833 ps grade. The partition's
views were also still written with the router's default for gate inputs that carry one signal, which the top's views
had dropped. We wrote the partition's views again from copies of the base and the revision of release 1.2's closing
build, at 909 and at 833 ps, and compared each corner's view with the partition's own timing.

Make would have rebuilt the copies from synthesis, so each view session was run with the command line and environment
of the view rule (``make -n``), one corner a session, on 4 threads. ``make check-part-views`` ran as is.

Cause
-----

The router's ``write_timing_model`` does not take the arc from ``report_clock_min_period``. It times the partition's
inner paths with the output ports at the end of their load axis, the largest load of the driver's Liberty (92.16 fF for
the INVx2 cells), and caps the result at the clock's period. The revision's rounding adder reads ``rs_data[16]`` and
``rs_data[17]``, whose nets also drive the ports, so loading those ports slows the adder's paths into
``u_resolve.color[20]`` to ``color[23]``. Written at other periods, the revision's slow arc followed the constraint:

============== ============ ============================
period (ps)    arc (ps)     ``report_clock_min_period``
============== ============ ============================
833            884.95       884.82
909            909.00       884.82
950            922.94       884.82
1000           922.94       884.82
============== ============ ============================

At 1000 ps, a false path from the ``color`` registers took the arc down to 884.95 ps, and of those registers only the
paths from ``color[16]`` and ``color[17]`` raised it. With ``set_load 88.91`` on ``rs_data[16]`` (92.16 fF less the
pin's own 3.25 fF), the timer read the path from ``color[16]`` to ``color[23]`` as::

   load 88.9081 on rs_data[16]: c16->c23 922.89026

against the arc's 922.94 ps. The base, whose port nets feed no path that long, read 884.76 ps at every period. No
setting of the router that we tried moved the arc to the timer's figure (tools/README.rst, Minimum period of the timing
model).

Fix
---

The view rules pass the hook file to the partition's sessions, which run ``before_timing_model`` ahead of the model,
as the top's do. After the model is written, the session reads each clock's least period from the timer and writes it
into the arc, and stops unless it finds exactly one arc of the clock. ``make check-part-views`` then compares every
corner's view with the sign-off's timer on the routed netlist and SPEF.

Minimum period of the base
--------------------------

Release 1.2's base partition, in ps. The views written at 909 and at 833 ps are identical, so one table serves both
grades. The release's own views were written at 909 ps without the hook.

.. list-table::
   :header-rows: 1

   * - corner
     - release view
     - model writer, with the hook
     - arc written
     - sign-off timer
     - arc less sign-off timer
   * - slow
     - 884.76
     - 884.4
     - 884.23
     - 884.18
     - +0.05
   * - typical
     - 624.12
     - 624.1
     - 623.97
     - 623.84
     - +0.13
   * - fast
     - 493.15
     - 493.2
     - 493.05
     - 492.99
     - +0.06

The revision's arcs are now 884.42, 624.46 and 493.11 ps at both grades (the sign-off's timer reads 884.38, 624.33 and
493.05), where its release views gave 909.00, 626.71 and 493.21. At 833 ps the slow session's worst setup slack is
-51.2 ps, since release 1.2 was laid out against 909 ps.

The check
---------

``make check-part-views`` on the base's new views passed every figure of every corner at both grades, in 52 to 58 s.
The timer's figures at 909 and at 833 ps differ by 0.001 ps at most. Largest differences, view less timer, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - late clock to output
     - early clock to output
     - minimum period
   * - slow
     - +0.22
     - -0.17
     - +0.48
     - -0.45
     - +0.05
   * - typical
     - +0.14
     - -0.08
     - +0.33
     - -0.36
     - +0.13
   * - fast
     - -0.06
     - +0.08
     - +0.34
     - -0.21
     - +0.06

Each corner holds 937 figures: 380 setup, 380 hold, 176 clock to output (88 early, 88 late) and the minimum period. ``scan_en`` and
``scan_mode`` have no budget in the functional mode and ``ss_data[0]`` to ``ss_data[2]`` reach no cell, and none of the
five has an arc. Both cases of ``tests/cases/part_views_cases.txt`` were rejected alone::

   FAIL slow min_period clk_core clk_core -: view 909.0, timer 884.2, tolerance 1.0, over the tolerance
   FAIL slow setup ss_data[93] clk_core rise: view 172.3, timer 152.1, tolerance 3.0, over the tolerance

Release 1.2's own views fail the check at every corner: 16 setup and hold figures of ``cfg_clear_color`` are off by up
to 18.7 ps at the slow corner (9.6 ps at the fast one), where gates take the same signal on two inputs, and the
revision's minimum period is 24.6 ps over at the slow corner and 2.4 ps at the typical. The revision's new views pass
at both grades.

Not done
--------

The top's views were not written again or compared, and its minimum-period arc was not examined. The top was not
timed against the new partition views, and no run of the sign-off command was made. The handed-off views of release
1.2 are unchanged.
