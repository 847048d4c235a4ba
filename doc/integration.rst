Potes-HSEL integration notes
============================

Potes-HSEL is a flat ASAP7 block, ``hsel``, that sits in one sector slice of the trigger
processor between the road finder and hit receivers on its west side, the track fitter on its east
side and the processor's control bus on its south side. It is clocked from the processor's clock
spine at its southwest corner. Its behaviour is given in *Potes-HSEL specification* and its ports
and registers in *Potes-HSEL interface*.


Hand-off views
--------------

The Makefile builds each view from the final layout of the block.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - the block's layout. The kit has no layout for its three memories, so they stay as
       references to cells of their names, which the chip's merge must supply.
   * - LEF abstract
     - outline, pins on their edges, routing obstructions on M1 to M9, supply pins on M8 and M9
   * - Liberty
     - timing views at the slow (SS, 0.63 V, 100 C), typical (TT, 0.7 V, 25 C) and fast
       (FF, 0.77 V, 0 C) corners, written from the routed block with its parasitics, one corner at
       a time
   * - netlist
     - the routed Verilog netlist with the scan chains stitched
   * - SPEF
     - the block's extracted parasitics (the kit has one set of RC rules)
   * - SDC
     - the block's constraints for the ``func`` and ``shift`` modes

The block uses M1 to M7 for signals and M8 and M9 for its grid, so no chip-level signal can cross
it. Timing figures in the views rest partly on the memories' typical-only Liberty, derated by 10%,
and are estimates to that extent.


Lane count
----------

The lane count is planned at eight, which gives 18 memories. The first full synthesis may set it
anywhere from 4 to 10 to come nearest 80,000 cells, and it is fixed with the outline at RTL freeze.
The hand-off states the count built, and register ``LANES`` (0x0000) returns it. The block has
10 + ``LANES`` memories.


Clock, phase and neighbours
---------------------------

``clk``, ``ctrl_phase`` and ``rst_n`` sit at the southwest corner, where the spine taps the slice.
The control clock is made inside the block from ``clk``, so the chip supplies no second clock. The
processor must drive ``ctrl_phase`` from the divider of its control clock, high in the core
cycle before each of its control edges, and keep it alternating through both resets. The AXI4-Lite
bus is then timed on the processor's control edges.

The road finder and the fitter hang on the same spine, and their interface registers need edges
matched to the block's. The block's port budgets count from the mean arrival of ``clk`` at its port
registers, so the spine taps of the three blocks must be balanced against the block's insertion
delay. That delay is limited to 380 ps for ``clk_core`` and 450 ps for ``clk_ctrl``, with at most
60 ps of skew. The core figure is estimated at about 330 ps, and the Liberty view carries the
measured one once the clock tree is built.

The time that each port leaves to the neighbouring block is in the port table of *Potes-HSEL
interface*, with the drivers and loads that the block was timed with. The neighbours must launch
and capture within those budgets on the matched edges.


Reset sequencing
----------------

Both resets are asynchronous and active low, and each domain can be reset alone.

1. Start ``clk`` and let ``ctrl_phase`` alternate.
2. Assert ``rst_n`` and ``ctrl_rst_n``. Hold ``rst_n`` low for at least four core cycles (3.8 ns)
   and ``ctrl_rst_n`` for at least four control cycles (7.6 ns). Assert each at least one cycle of
   its domain's clock before the first edge at which no transfer may complete.
3. Release them in either order. The core leaves reset on the second ``clk`` edge after ``rst_n``
   rises, and the control domain on the second ``clk_ctrl`` edge after ``ctrl_rst_n`` rises.
4. Load the likelihood tables, the scoring parameters and ``LANE_MASK``, then write ``ENABLE``
   with 1.

A core reset alone returns ``ENABLE``, ``LANE_MASK`` and the parameters to their reset values, so
step 4 must be repeated, but the tables keep their contents. Roads accepted before it produce no
record. A control reset alone needs no reload, and an access that it abandoned must be issued
again.


Scan
----

The scan ports are ``scan_en``, ``test_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]``, on the
south edge. In ``func`` both ``scan_en`` and ``test_mode`` are held at 0. In ``shift`` both are
held at 1 and ``clk`` runs at 10 ns (100 MHz). ``scan_en`` also enables all clock gates, so
``clk_ctrl`` then equals ``clk``, and ``test_mode`` routes both reset pins straight to the logic.
There are 16 balanced chains covering all flip-flops except the reset synchronizers'. Each chain's
length and polarity come from the stitched netlist.


IR drop
-------

Static drop adds up through the levels of a chip, so the allowance is shared between them. The
block takes 3% of the supply per rail for itself, measured from the feed points under its bumps,
and is estimated at 1.6 to 2.4%. The chip's drop up to those points comes on top, and the
chip's budget must leave room for both. The block's figure holds only for the bump plan it was
analysed with: each rail's bumps at most 50 um apart over the block, 16 um pads, and each bump
feeding the M9 straps at several points under its pad. The block is estimated at 66 to 99 mW in
all, 36 mW of it in the memories. The sign-off power and IR checks give the figures.
