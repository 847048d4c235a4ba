1200 grade: trial netlist, floorplan and trial placement
=========================================================

The 1200 grade is built under ``build/hsel_1200`` by ``make hsel_1200-synth``, ``hsel_1200-floorplan``,
``hsel_1200-place``, ``hsel_1200-cts`` and ``hsel_1200-route``, each stage from the database of the one
before and keyed on its inputs' content. ``make hsel_1200-image GRADE_IMAGE_STAGE=place`` draws a
stage. The figures below are from the runs named in the tables, all with 8 threads, at SS with
the functional constraints of the grade (833 ps, 30 ps setup uncertainty, 5% derates, scan flops
and clock gates in), ideal clocks at placement. Commit badcde6 made run I, commit 8381ac6 run J and
commit 4ecaa22 run Q. Runs A to H, K to P were trials in the working tree before and between them.

Trial netlist
-------------

Synthesis at 833 ps keeps the lane module through mapping and writes the netlist flat with the
lane's path in every cell name, so that each of a lane's cells, gates included, is named by lane.
SLVT is barred in synthesis, as for the 1.05 GHz block.

.. list-table::
   :header-rows: 1

   * - figure
     - flat, as the 1.05 GHz block's script
     - lane module kept (the grade)
   * - cells (limit 160,000)
     - 83,412
     - 87,338
   * - registers
     - 21,206
     - 21,206
   * - cell area, scan flops counted (um2)
     - 13,955
     - 14,139
   * - cells of one lane
     - 1,657 named, the rest unnamed
     - 6,643, every one named
   * - area of one lane, scan flops counted (um2)
     -
     - 1,088.6
   * - SLVT share
     - 0%
     - 0%
   * - clock missed, by synthesis' layout estimate
     - 60 ps
     - 58 ps

Floorplan
---------

Outline, signal pins and pin order are release 1.2's: the floorplan places the 478 signal pins from
``flow/hsel_1200/pins.tsv``, written from release 1.2's final DEF, and sign-off's frozen check
passed 4 of 4 on the placed trial of run H. The M9 straps and the VDD and VSS pin shapes equal
release 1.2's in the floorplan and routed DEFs of run J (43 straps, compared shape by shape). The
west strip and fitter strip are 14 um and the wall channel 26 um. Lanes 0 to 4 stand in a north row
and 5 to 9 in a south row on either side of a 2.70 um middle row that holds the crossbar's second
stage. Each lane has one fenced region with its table at the die edge inside it. Lanes 4 and 9 take
the heights above and below the list banks to the east edge, with their tables there, and a narrow
column that reaches the middle row (7.8 um in run J, 2.7 um in run Q). Between that column and bank
0's halo and pin face, over the banks' height, a band of 5.4 um holds the list writer's record
register and the last levels of its multiplexer (run Q). The other columns are sized from the groups' synthesized cell
area so that the larger lane of each column comes to the same density (0.701 of the free sites at
synthesis).

The placer keeps every cell outside a group out of every region, so cells that sit between units
must be given a group. The crossbar's inverters of the candidate words join its group, and the
list writer's multiplexer joins the lane regions on its way east, each gate the easternmost lane
that feeds it, and a gate that lanes 4 or 9 would take joins the writer's band instead. The
regions are released once placement is done, so that the clock tree's buffers are legalized where
they are put.

In runs A to L the M8 straps were 2 um wide at a 6.0 um pitch. The hand-off abstract gives the M8
and M9 straps as supply pins, so from run P on M8 has release 1.2's straps (2 um at a 7.2 um pitch)
and the grade's extra current is carried by the core's M7 straps at 10.8 um instead of 21.6 um.
An M8 strap reaches as far as the last via onto it, so the M7 straps end where release 1.2's last
ones do (21 pairs), and the floorplan DEF's M8 and M9 supply shapes equal release 1.2's abstract,
86 of 86 (``make check-supply-pins-def``). With M7 straps to the core's east edge the VDD straps on
M8 reached 8.2 um further east than release 1.2's and 42 shapes differed. The static drop is in
run record "1200 grade: clock tree, routing and first full pass".

Cause and fix
-------------

In run A the placer's own buffers, which join no group, were legalized outside all regions, and
the crossbar's second stage and the list writer's gates had no room in the lane array. They went
west of the wall, and 3,683 nets crossed the east hit buffer column, which leaves horizontal
tracks only on M6:

.. code-block:: text

   [INFO GRT-9011] Tightest area (54.7, 11.4) (57.0, 13.7) um: 257% of what detailed routing can fill; 33.8% of the die is above 100%.

The timing-driven placement now only weights nets, and repair follows it and joins the buffers to
the region that holds them (run E). Setup repair at placement then closed the placed timing (run
F). Rebuilt logic had taken the inverted core reset of lane 5 to feed lane 4 and the register
file, through two INVx1 with 328 ps slew, so setup repair keeps the synthesized cones and the
synchronizers' gates are not touched (run H).

Routing run I left 1,385 violations: 56 were M8 spacing faults of the 0.7 um gaps, which the deck
wants at 1 um between straps of 1 um and wider, and most of the rest crowded where the list writer's
multiplexer converges at the east end of columns 3 and 8. Placement that makes room for routes took
them to 584 (run J), 462 of them still in the window from x 160 to 180 um and y 60 to 100 um, on the
multiplexer's nets and their buffers. Two further trials did worse and were dropped: the whole
multiplexer in the record register's groups over the banks (run K) and a free site beside each of
its gates (run L).

In run J the record register and the tree's last levels stood in the narrow columns of lanes 4 and
9, where the lanes' 2,560 record wires converge. Runs M to Q give them a band of their own beside
bank 0's pin face. In run M the band took the whole east column over the banks' height, which cut
lanes 4 and 9 off the middle row, left the band at 0.32 density and set the other lanes at up to
0.77. Setup repair had also taken out the buffer of the hit writer's reset and fed its gates from
lane 9's own inverted reset, across the die:

.. code-block:: text

   2   39.47   60.77   36.60  171.38 v _24533_/Y (INVx4_ASAP7_75t_SL)
   1   34.15  407.43  290.51  461.89 ^ lanes[9].u_lane._07768_/Y (INVx1_ASAP7_75t_SL)
                                -240.36   slack (VIOLATED)   (u_hit_writer.fill_bits[480])

From run N on the band is 5.4 um wide and lanes 4 and 9 keep a narrow column. Run N also kept the
netlist's logic whole in repair, which cost the mean-timer compare up to 97 ps at global route and
was dropped. Run P met the lane 4 version of the same reset path, so from run Q setup repair takes
out no buffer. Run Q meets the aim at global route, with no overflow and the list writer's class at
-41.7 ps; the tightest gcells are now at x 50 um (121%), none in the old window.

SLVT goes to the mean-timer compare first: before setup repair every cell on a path of that class
under 60 ps of slack is swapped to SLVT (1.8% of the cells in run Q), and setup repair spends the
rest (4.2% at placement).

Runs
----

Slack is the worst setup at placement and on the placement stage's own global route. Overflow is
the router's final overflow, and the crowded share is the share of the die that the router finds
above what detailed routing can fill. Density is the highest lane region's, cells over free sites
with pin faces taken out.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed (ps)
     - global route (ps)
     - overflow
     - crowded, tightest
     - wire (um)
     - density
     - SLVT
   * - A
     - equal columns, placer's own buffers
     - -228.5
     -
     - 10,586
     - 33.8%, 257%
     - 1,703,179
     - 0.825
     - 5.5%
   * - B
     - crossbar row fenced, equal free area
     - -274.6
     - -519.7
     - 33,836
     - 43.5%, 456%
     - 1,784,657
     - 0.771
     - 4.2%
   * - C
     - crossbar's inverters in its group
     - -180.5
     - -466.4
     - 33,255
     - 40.1%, 445%
     - 1,743,865
     -
     -
   * - D
     - columns from cell area, multiplexer in the lanes
     - -307.8
     - -406.7
     - 16,899
     - 28.5%, 304%
     - 1,543,644
     - 0.758
     - 4.7%
   * - E
     - no buffers from the placer
     - -354.0
     - -367.8
     - 0
     - 9.8%, 121%
     - 1,105,039
     - 0.758
     - 1.5%
   * - F
     - setup repair at placement
     - +17.2
     - -207.5
     - 0
     - 9.6%, 120%
     - 1,108,629
     - 0.776
     - 3.9%
   * - G
     - east tables at the east edge
     - -207.4
     - -274.2
     - 0
     - 9.2%, 120%
     - 1,114,445
     - 0.747
     - 4.1%
   * - H
     - repair keeps the synthesized cones
     - +35.7
     - -141.5
     - 0
     - 8.9%, 120%
     - 1,110,752
     - 0.749
     - 4.1%
   * - I
     - regions released after placement
     - +13.7
     - -102.5
     - 0
     - 9.0%, 121%
     - 1,111,508
     - 0.749
     - 3.5%
   * - J
     - M8 spacing, room for routes
     - +16.3
     - -94.8
     - 0
     - 9.3%, 122%
     - 1,193,504
     - 0.753
     - 4.5%
   * - K
     - multiplexer over the banks (dropped)
     - -352.3
     - -346.1
     - 0
     - 12.5%, 125%
     - 1,192,030
     - 0.743
     - 4.1%
   * - L
     - free site beside the multiplexer's gates (dropped)
     - -133.7
     - -78.4
     - 0
     - 9.9%, 121%
     -
     -
     -
   * - M
     - writer's band over the whole east column
     - -240.4
     - -211.7
     - 0
     - 8.3%, 121%
     -
     - 0.770
     - 4.3%
   * - N
     - 5.4 um band, SLVT on the compare first, logic kept whole
     - -101.1
     - -98.8
     - 0
     - 10.6%, 120%
     -
     -
     - 3.1%
   * - O
     - logic no longer kept whole
     - -63.2
     - -16.7
     - 0
     - 10.3%, 121%
     - 1,178,413
     -
     - 4.5%
   * - P
     - M8 as release 1.2, M7 ending as release 1.2
     - -142.6
     - -128.2
     - 0
     - 9.4%, 120%
     - 1,165,641
     -
     - 3.5%
   * - Q
     - setup repair takes out no buffer
     - +16.3
     - -41.7
     - 0
     - 9.9%, 121%
     - 1,171,901
     - 0.747
     - 4.2%

The 1.05 GHz flow's placement of the same RTL at 952 ps reads 0 overflow, 1.1% crowded, 120%
tightest and 956,160 um of wire on the same report.

Runs J and Q by path class
--------------------------

.. list-table::
   :header-rows: 1

   * - class (ps)
     - J placed
     - J global route
     - Q placed
     - Q global route
   * - insertion loop, worst lane
     - +113.0 (lane 2)
     - +77.1 (lane 7)
     - +112.2 (lane 0)
     - +79.9 (lane 4)
   * - mean-timer compare, worst lane
     - +16.3 (lane 2)
     - +17.0 (lane 0)
     - +19.0 (lane 4)
     - +17.2 (lane 4)
   * - table read into the lane, worst lane
     - +63.1 (lane 4)
     - +85.5 (lane 4)
     - +84.7 (lane 9)
     - +86.4 (lane 7)
   * - lane-internal, other than the above, worst lane
     - +16.3 (lane 2)
     - +14.4 (lane 3)
     - +16.3 (lane 4)
     - +6.5 (lane 0)
   * - into the crossbar
     - +165.6
     - +53.5
     - +174.9
     - +99.9
   * - out of the crossbar
     - +108.2
     - +80.8
     - +154.5
     - +112.5
   * - lanes into the list writer
     - +29.2
     - -94.8
     - +47.7
     - -41.7
   * - register read data
     - +76.9
     - +69.0
     - +93.4
     - +87.0
   * - input ports
     - +41.0
     - +20.5
     - +44.7
     - +54.9
   * - output ports
     - +62.6
     - +6.4
     - +46.7
     - +37.7

The mean-timer compare (``max_drift`` and the partner drift into ``near_partner``) is the worst
path of every lane. The lane regions hold 1,136 to 1,259 um2 of cells at 0.677 to 0.753 density,
and every cell named by a lane lies inside its region. The insertion unit's registers sit 19 to 22
um from the region's centre, toward the middle row, since regions do not place them. SLVT is 4.5%
of the cells at placement, 3.3% after the clock tree and 3.7% after routing, spent by setup repair
where it found slack short, not in the order that the plan gives.

Clock tree and routing, run J
-----------------------------

The block's clock tree and routing scripts ran on the grade unchanged, with a 6 ps hold margin.

.. code-block:: text

   cts:   worst slack max 15.30, worst slack min 6.36     (placement parasitics, propagated clocks)
   route: worst slack max 13.76, worst slack min 7.47     (flow's extraction)
   [WARNING DRT-9910] 584 violations are left after 4 rounds; this call does not close the route.

On the routed trial, by a timing session of the flow's extraction, the registers of ``clk_core``
arrive from 258.9 ps (early) to 343.4 ps (late) at SS, and the mean arrivals of the port groups
stand 4.9 (roads and hits), 13.8 (``ctrl_phase``), 9.3 (fitter) and 7.8 ps (AXI) later at SS than
on release 1.2's final layout with its own SPEF, and 1.1 to 8.0 ps later at FF. These are not the
project's port-arrival check, and the two layouts' parasitics come from different extractions.

The clock tree, routing and sign-off of run Q are in run record "1200 grade: clock tree,
routing and first full pass".

Not checked
-----------

The clock tree and routing of run J were not built to release 1.2's port arrivals. Each run used
the placer's default seed only. The list writer's paths of run Q still miss by 41.7 ps on the
placement's global route, and setup repair after the clock tree closes them on the flow's timing.
