Top placement and the crossbar strip
====================================

``make place-top`` places the top's own logic in the 56 um strip under eight partition abstracts, and ends with a
global route. The partitions have no timing view yet, so paths into and out of them are not timed here.

.. image:: img/fmu_congestion.png

The first run (commit ``8e7ef41``) missed by 248.7 ps, TNS -32.4 ns. ``out_ready``, with its 410 ps input budget, fanned
out to the enables of every collection FIFO entry, and ``in_valid`` likewise reached the intake's wide hold
multiplexers. The RTL was changed at the cause:

- every partition result is written into the FIFO, whose entries and output register have their own clock gates, so
  ``out_ready`` reaches only the output gate, the read pointer and the credits
- the intake entries and transport registers are gated by their writes, and ``in_data`` goes straight into flops
- grants are registered before they mask the pending flags

============== ============== ==============
figure         first run      after the fix
============== ============== ==============
synthesis      26,035 cells   16,528 cells
WNS            -248.7 ps      +12.0 ps
TNS            -32,418 ps     0
============== ============== ==============

The global route at the end of placement (review finding R6) had no overflow::

  M4             1554473        321963           20.71%
  M6             1099595        220146           20.02%
  Total         10649916       1212966           11.39%
  Tightest area (250.8, 30.8) (253.1, 33.1) um: 111% of what detailed routing can fill; 0.1% of the die is above 100%.

The tightest spot lies in the strip's centre, where the two halves' pre-selected lanes cross, as the map shows. M4 and M6
are about a fifth used, so the strip's 56 um holds the crossbar with room. Whether it can shrink is left for the routed
top. The placed netlist was proved equal to the RTL, the early sign-off passed, and the floorplan check found no miss.
Not run: clock tree, routing, timing through the partitions.
