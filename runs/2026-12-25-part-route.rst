Partition clock tree, routing and first whole sign-off
======================================================

``make gds-part views-part`` took the placed partition through the clock tree, routing, extraction, GDS and its timing
views, each stage in under a minute on four threads. The whole sign-off then ran on that layout (configuration
``signoff/fmu_part.toml``, run under its own name so that other runs kept their folders).

.. image:: img/fmu_part_final.png

The first detailed route stopped at 1,882 markers. Vias dropped from M5 onto the register files' pins broke spacing to
the macros' own M4 obstructions and supply bars. A via keep-out over each pin column, found by querying the macro pins,
gave 0 markers. The first timing run of sign-off failed ``electrical`` on 48 input ports (``bist_start``, ``cfg_*``)
that met logic without a buffer, so the clock tree stage now buffers the inputs first.

======================= ======== ======== ========
figure                  slow     typical  fast
======================= ======== ======== ========
setup WNS (final)       +31.4 ps
hold WNS (final)        +22.7 ps +14.1 ps +7.5 ps
insertion delay (mean)  173.6 ps 125.8 ps 99.3 ps
skew, 3,367 sinks       20.0 ps  15.9 ps  19.1 ps
worst clock-tree slew   65.8 ps  51.9 ps  49.5 ps
======================= ======== ======== ========

From the sign-off report::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  electrical   13 of 13 items passed
  PASS  routing      5 of 5 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  crossings    2 of 2 items passed
  FAIL  structure    5 of 6 items passed
          fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": scan_mode, ss_data[0], ss_data[1], ss_data[2]
  figures: setup_slack_ns=0.036447 hold_slack_ns=0.005885 cell_area_um2=3216.3

The unread inputs are the partition-select address bits and the unused ``scan_mode``, now listed with their reasons.
The bench, gate-level, coverage, power and IR checks failed in this run because the bench was being extended while
it ran (a new macro-access check stopped every run), so they have no figure from it. Global route ended with 4 gcell
edges one track over at the mouths of the macro pin channels, which detailed routing absorbed. Paths through the
register files rest on their typical-only view and are estimates.
