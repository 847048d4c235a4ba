Lane regions at placement
=========================

At placement, the lanes of commit ee3e3b8 do not follow their tables. Each lane is a compact blob
that straddles two or three columns. In the layout picture, lanes 0 and 5 lie partly west of the
lane array, mostly in the hit buffer channel (721 and 658 um2), and lanes 3 and 8 lie largely in
the east region (737 and 529 um2). Only 5.5% of the lane cell area lies in the lane's own column. The Potes-HSEL
specification (section Size and floorplan) puts each lane in a column beside its table, with its
insertion unit in the middle. Region constraints were tried in the placement script on that
commit and compared with a reference placement of the same commit, all runs with four threads.
None of them is kept, and the flow is unchanged.

Capacity
--------

A lane holds 1,628 registers (593 um2 as scan flip-flops). With its gates and the buffers of
placement repair it comes to about 1,060 um2 of cells. The gates are counted with the unit of the
cells around them, as in the layout picture. A column half runs from the table's outer edge to
the middle between the two rows of tables. It offers 994 to 1,034 um2 of free sites by the
placer's own count, or 935 to 978 um2 with a 2.16 um channel on its inner sides. The ten columns
therefore hold 10,237 um2 for 10,642 um2 of lane cells. At the placement density of 0.70 those
cells would need about 15,200 um2. The whole core is close to that density already (13,333 um2 of
cells on 20,110 um2 of free sites at the first placement, 66.3%). The lanes therefore spill into
the nearest free rows, which are the hit buffer channel and the east region.

The placer keeps every cell outside a group out of every region, whatever the region type.
Inclusive and suggested regions gave the same placement, figure for figure. With lane regions the
other cells saw 10,653 um2 of free sites out of 20,110, so every region acts as a fence.

Variants
--------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - variant
     - regions and groups
   * - reference
     - the placement script of commit ee3e3b8
   * - lane fences
     - one region a lane over its column half, with 2.16 um channels. Each group holds the lane's
       registers and clock gate, and the 10,264 gates (about 1,025 a lane) whose whole netlist
       component reaches that lane's cells alone. Most of the other 46,000 gates form one
       component that reaches every unit, so they could not be assigned soundly.
   * - fences released
     - the same groups for the scan-order placement only, removed before the timing-driven
       placement
   * - insertion registers
     - each insertion unit's 248 registers in a square region at 0.70 density, in the middle of
       its column between the table and the middle of the die
   * - insertion units
     - the same squares, each with every gate whose outputs reach only its unit (10,117 cells in
       all)
   * - seeded columns
     - no regions. Each lane's registers are set on a grid over the open part of their column
       before the first placement.

Slack is at SS with ideal clocks, from the placement reports. The insertion loop is the worst path
from an insertion register to an insertion register, and the table read the worst path from a
table's read data. The global route is the one that the placement script runs on its own copy of
the placed design. Own column is the share of lane cell area whose centre lies in the lane's
column, on its side of the middle.

.. list-table::
   :header-rows: 1

   * - figure
     - reference
     - lane fences
     - fences released
     - insertion registers
     - insertion units
     - seeded columns
   * - worst setup slack (ps)
     - -8.41
     - -446.30
     - -83.47
     - +0.34
     - -51.22
     - -31.77
   * - total negative slack (ps)
     - -8.41
     - -33,871
     - -156.51
     - 0
     - -337.18
     - -31.77
   * - insertion loop (ps)
     - +150.6
     - -323.6
     - +85.7
     - +24.4
     - +94.5
     - +83.4
   * - table read (ps)
     - +114.9
     - -6.7
     - +96.6
     - +104.4
     - +65.1
     - +105.5
   * - design area (um2, with macros)
     - 22,679
     - 23,659
     - 23,157
     - 22,743
     - 22,716
     - 22,924
   * - global route wire length (um)
     - 929,387
     - 3,131,146
     - 1,630,701
     - 1,047,448
     - 1,038,408
     - 1,227,757
   * - routing tracks used
     - 21.2%
     - 77.8%
     - 39.4%
     - 24.4%
     - 24.1%
     - 29.1%
   * - overflow after global route
     - 0
     - 638,193
     - 1,119
     - 0
     - 0
     - 0
   * - tightest gcell, share of capacity
     - 120%
     - 967%
     - 171%
     - 120%
     - 120%
     - 122%
   * - die area over capacity
     - 1.4%
     - 73.5%
     - 29.7%
     - 2.3%
     - 2.0%
     - 8.2%
   * - lane area in own column
     - 5.5%
     - 64.2%
     - 34.2%
     - 25.3%
     - 27.6%
     - 30.0%

Full lane fences draw the columns of the specification, but they push about 3,700 um2 of lane
gates into the channel and the corners, far from their registers, and the design will not route.
The worst paths there are lane-local logic (``lanes[6].u_lane.u_buffer.slot[3]`` to
``select_z[2]``) with long wires. When the fences are released after the scan-order placement,
the timing-driven placement starts from that state and does not recover.

The insertion-unit squares fit, but the placer keeps the unit's own gates out of the square unless
they are members. The insertion loop then lost 126 ps with the registers alone and 56 ps with the
unit's gates. The rest of each lane still fills the channel and the east region. The better worst
slack with the registers alone is on the reference's worst path (lane 0, distance stage), which
lies outside the insertion units.

Seeding orders the lanes roughly as the specification does, the north row above the south row
and west to east. It costs 32% more wire, and 8.2% of the die is over the routing capacity.

A column for each lane needs about 15,000 um2 of free sites in the lane array at the placement
density, about 50% more than the specification's floorplan gives it. That is a change of
floorplan, not of placement, and it is left open.

Not checked
-----------

No variant went on to the clock tree or routing, so there are no routed figures for them. The
routed figures of the current flow are those in the record "Whole sign-off passes". Hold was not
looked at. Each variant ran with the placer's default seed only. The lane of each gate in the
picture and in the own-column figure is found by a vote of its neighbours, so it is close but not
exact.
