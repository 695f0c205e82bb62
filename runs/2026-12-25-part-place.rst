Partition placement
===================

``make place-part`` at commit ``0ecd834``: floorplan sized for 54% utilization, scan swap, taps, grid, global
placement, scan stitch, repair and detailed placement, timed at the slow corner with ideal clocks.

.. image:: img/fmu_part_placed.png

The eight macros stand along the north edge as four mirrored slot pairs, each pair's pins facing its 6 um channel. The
logic fills the rest of the core towards the south pins.

From the placement report::

  core area              9825.8 um2
  macro area             2247.2 um2 in 8 macros
  utilization              53.8 %
  cells                   20354 (taps excluded)
  flops                    3351, 3351 of them scan flops
  worst slack max 23.7
  tns max 0.0

The merge loop's worst path runs from ``p2_count[0][0]`` through the forward select and the count compares to
``p2_record_factor[3]``, 725.7 ps of arrival against 841.8 ps required, +116.0 ps. The partition's worst path is
elsewhere, at +23.7 ps.

=================== ================ =================
figure              first placement  after loop fixes
=================== ================ =================
WNS                 +16.9 ps         +23.7 ps
P2 loop             +111.7 ps        +116.0 ps
cells (no taps)     21,267           20,354
=================== ================ =================

The placed netlist was proved equal to the RTL, and the early sign-off passed (constrained, exceptions, sdc and taps).
Not run here: clock tree, routing, hold, and extracted timing. These slacks rest on ideal clocks and on the macro's
typical-only view.
