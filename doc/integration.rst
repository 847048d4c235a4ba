Potes-HSEL integration notes
============================

Potes-HSEL is a flat ASAP7 block, ``hsel``, that sits in one sector slice of the trigger
processor between the road finder and hit receivers on its west side, the track fitter on its east
side and the processor's control bus on its south side. It is clocked from the processor's clock
spine at its southwest corner. Its behaviour is given in *Potes-HSEL specification* and its ports
and registers in *Potes-HSEL interface*.


Hand-off views
--------------

The views are built from the final layout of the block by these make targets.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Target
     - Result
   * - ``make``
     - synthesis, every layout stage and the GDS, one database per stage under build/hsel/
   * - ``make views``
     - the Liberty views and the LEF abstract in build/hsel/views/
   * - ``make signoff``
     - the whole sign-off of the block
   * - ``make ci``
     - the testbench and the checks of the routed block that the README lists

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - Contents
   * - GDS
     - build/hsel/final/hsel.gds
     - the block's layout. The kit has no layout for its three memories, so they stay as
       references to cells of their names, which the chip's merge must supply.
   * - DEF
     - build/hsel/final/hsel.def
     - the placed and routed block
   * - netlist
     - build/hsel/final/hsel.v
     - the routed Verilog netlist with the scan chains stitched
   * - SPEF
     - build/hsel/final/hsel.spef
     - the block's extracted parasitics (the kit has one set of RC rules)
   * - SDC
     - build/hsel/final/hsel.sdc
     - the ``func`` constraints as the layout read them. The ``shift`` constraints are
       constraints/hsel_shift.sdc in the repository.
   * - Liberty
     - build/hsel/views/hsel_ss.lib and hsel_ff.lib
     - timing at the slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 0 C) corners, written one
       corner at a time from the routed block with its parasitics, in ``func`` mode, from a copy of
       the constraints without their driving cells
   * - LEF abstract
     - build/hsel/views/hsel.lef
     - outline, pins on their edges, routing obstructions, and supply pins on M9

Not every view has been checked. In the first whole sign-off (runs/004-first-signoff.rst) the GDS
passed DRC and LVS, and sign-off read the DEF for its layout checks. ``make ci`` compares the
netlist with the RTL by equivalence checking and shifts its chains in simulation. The Liberty views
and the LEF abstract have been written but not checked against anything, neither against the layout
nor against sign-off's timing. The SPEF and the SDC copy have not been checked either, because
sign-off extracts its own parasitics and reads the constraints from the repository. No Liberty view
is made at the typical corner.

The block uses M1 to M7 for signals and M8 and M9 for its grid, so no chip-level signal can cross
it. Timing figures in the views rest partly on the memories' typical-only Liberty, derated by 10%,
and are estimates to that extent.


Lane count
----------

``LANES`` is 10, the top's default, as set from the first synthesis (runs/001-lane-count.rst). The
block therefore has 20 memories, and register ``LANES`` (0x0000) returns the count.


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
delay. Its limits are given in *Potes-HSEL specification*, section Clocking, and the delay
measured on the routed block in section Timing budgets.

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
block takes 3% of the supply per rail for itself, measured from the feed points under its bumps.
The chip's drop up to those points comes on top, and the chip's budget must leave room for both.
The block's figure holds only for the bump plan that it is analysed with:

- each rail's bumps at most 50 um apart over the block,
- pads 16 um wide,
- each bump feeding the M9 straps at several points under its pad.

With the bump plan of the specification the whole sign-off reads 2.77% on the worst rail
(runs/010-signoff-pass.rst), so the block uses nearly all of the 3% on its own. A chip that adds
its own drop above the block must either give the block a denser bump map or take a smaller share
for its own levels. The figures are in *Potes-HSEL specification*, section Power grid and IR drop.
