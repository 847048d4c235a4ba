First routing
=============

The first detailed route of the eight-lane design left 1,110 router violations, every one of them
on the pin edge of the east column of hit buffers. The buffers of the west column are mirrored,
and their pins landed on the routing tracks, while those of the east column sat between tracks.
The macros are now placed so that their pins sit on tracks the same way in both columns, which
removed all of them. A second fault was an 8 nm gap between the two list banks, which broke
metal spacing, so the banks now abut exactly.

.. list-table::
   :header-rows: 1

   * - run
     - router violations
     - setup slack (ps)
     - hold slack (ps)
   * - first route
     - 1,110
     - not taken
     - not taken
   * - pins on tracks, banks abutted
     - 0
     - +37.7
     - +5.6

Slack is from the sign-off command's timing checks on that routed database (slack and
electrical only), at SS, TT and FF in both modes. The clock tree measured 319 ps of insertion and
26 ps of skew on ``clk_core`` there. Power, drop, DRC and LVS were not run on it.
