FMU integration notes
=====================

The FMU is delivered as one hard block, ``fmu``, of 486 x 243 um in ASAP7. It holds eight copies of the hardened
partition ``fmu_part`` and 64 fakeregfile_128x64 macros. Signals route on M1 to M7, and M8 and M9 carry power from
bumps over the whole block. The function, ports and protocols are given in the FMU interface, and the floorplan and
budgets are derived in the FMU plan.

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - layout of ``fmu``, with the partitions and macros merged in
   * - LEF
     - abstract of ``fmu``: outline, pins and obstructions
   * - Liberty
     - timing model of ``fmu`` at the slow (SS, 0.63 V, 100 C), typical (TT, 0.7 V, 25 C) and fast (FF, 0.77 V, 0 C)
       corners
   * - netlist
     - gate-level Verilog of ``fmu`` and ``fmu_part``
   * - SPEF
     - parasitics of the top at each corner
   * - SDC
     - constraints of the top for the ``func`` and ``shift`` modes
   * - pin file
     - south-edge pin order, written from the stream formats in the order of the neighbouring crossbar's pins

The Makefile builds all of these from a clean checkout. The macros have only a typical timing view, which we derate by
10% at the slow corner, so timing through them is an estimate.

Ports and pins
--------------

The ports and their protocols are listed in the FMU interface, section Ports. Both streams, ``clk_core`` and
``rst_core_n`` are on the south edge, on M5 and M7. The register port is on the west edge at the height of the strip,
on M4 and M6, and the scan ports are on the north edge. The FMU plan, section Pins, gives the counts.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
   * - ``clk_core``
     - 909 ps (1.1 GHz)
     - 10 ns
   * - ``clk_reg``
     - 5 ns (200 MHz), asynchronous to ``clk_core``
     - 10 ns

Both resets (``rst_core_n``, ``rst_reg_n``) are asynchronous and active low. Each must stay low for at least 20 ns with
both clocks running. After power-up both resets must be applied once before either is used alone. What a reset of one
domain does to the other is given in the FMU interface, section Resets.

Port budgets
------------

Budgets are taken against the mean clock arrival at the block's port registers. Inputs are driven by a
BUFx4_ASAP7_75t_L and outputs see 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input delay
     - output delay
   * - ``in_*``
     - ``func``
     - ``clk_core``
     - 400 ps
     - 400 ps
   * - ``out_*``
     - ``func``
     - ``clk_core``
     - 410 ps
     - 410 ps
   * - ``reg_*``
     - ``func``
     - ``clk_reg``
     - 2 ns
     - 2 ns
   * - all
     - ``shift``
     - both
     - 3 ns
     - 3 ns

The minimum delay is 0 in each case. Every register-port pin is registered inside the block, so the chip needs no
synchronizer on ``reg_ack`` and sees ``reg_rdata`` from flops.

Supply and bumps
----------------

The block has one supply, VDD, at 0.7 V typical and 0.63 V at the slow corner, with ground VSS. Bumps are on M9 under
20 um pads, on one 50 um grid with VDD and VSS in a checkerboard.

- Centres are at x = 26.64 + 50i (i = 0 to 9) and y = 25.82 + 50j (j = 0 to 4) um from the lower left corner of the
  503.28 x 251.64 um block.
- VDD is where i + j is even and VSS where it is odd, 25 bumps of each.
- Each pad feeds the block's M9 straps of its net under it (1.96 um straps, one of each net every 6 um).

Full-load power, as the sign-off measures it on the bench's workload, is about 548 mW: 65.4 mW for each partition, of
which 56 mW is its eight register files (their view's own power plus 1.5 mW each), and 24 mW for the top's cells. The
static drop inside the block is held to 2.4% of the supply at full load, which is 3% at 1.25 times full load, measured
from the bumps: 1.9% for the top and 0.5% for a partition.

Scan
----

The block has full scan in 78 chains of at most 500 flops. ``scan_in[8p+7:8p]`` and ``scan_out[8p+7:8p]`` serve
partition p, and bits 64 to 77 serve the top.

- In functional use ``scan_mode`` and ``scan_en`` are held at 0.
- To shift, both are 1 and both clocks run at 10 ns from the tester. All clock gates then pass the clock.
- ``scan_mode`` bypasses the reset synchronizers, so the reset pins drive the resets directly during test, and their
  flops are not in the chains.

Status
------

The current status is in the README.
