First placement on the designed floorplan
=========================================

The first placement of the full design (eight lanes, commit dd8055c) used the floorplan as the
specification lays it out: the west strip, the hit buffer wall of two columns of four buffers
facing a 30 um channel, four lane columns in each row with their tables at the die edge, and the
list banks back to back in the middle of the east side.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - outline at 62% starting utilization
     - core 214.4 x 143.1 um (cells with scan flops 11,136 um2, macros 7,865 um2)
   * - worst setup slack, ``clk_core``, ideal clocks
     - -11.8 ps (total -22.5 ps, 3 endpoints)
   * - worst setup slack, ``clk_ctrl``
     - +427.6 ps
   * - hit buffer channel density
     - 45.7% placed
   * - global route at placement
     - no overflow, 18.7% of the tracks used, hottest tile 119% beside the lane 3 table
   * - SLVT share
     - 2.9% of cells

The three failing paths were short logic chains inside lanes 7, 1 and 0 (a speed register into
the drift multiplier's partial products, the slot counter into the select mux, and the partner
check). Wire length was not the cause, and repair after the clock tree cleared them. The channel
at 45.7% confirms the 30 um width (finding R9). The hotspot beside the lane 3 table is where the
crossbar's second stage meets the north row. It stayed below overflow and no change was made.
