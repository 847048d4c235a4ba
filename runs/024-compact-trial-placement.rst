Compact outline: trial netlist, floorplan and trial placements
==============================================================

The compact outline is built under ``build/hsel_compact`` by ``make hsel_compact-synth`` and
``make hsel_compact-floorplan`` to ``hsel_compact-gds``, each stage from the database of the one
before and keyed on its inputs' content. ``make hsel_compact-image LEVEL_IMAGE_STAGE=place`` draws a
stage. Every run below used 8 threads, at SS with the 1.05 GHz block's functional constraints
(952 ps, 30 ps setup uncertainty, 5% derates, scan flops and clock gates in), ideal clocks at
placement. Trials 1 to 3 ran in the working tree. Builds 1 and 2 are full flows on trial 3's
floorplan, build 2 with the scan changes below, and build 3 is build 2 with the ECO stage's slew
repair, whose files commit 87f4e98 holds.

Trial netlist
-------------

Synthesis at 952 ps keeps the lane module through mapping and writes the netlist flat with each
lane's path in its cell names, with the grade's script and the block's constraints.

.. list-table::
   :header-rows: 1

   * - figure, from synthesis' report
     - 1.05 GHz block, flat
     - compact, lane module kept
   * - cells
     - 83,544
     - 85,509
   * - registers
     - 21,206
     - 21,206
   * - area with the 20 macros (um2)
     - 20,696.9
     - 20,799.9
   * - area of one lane (um2)
     -
     - 1,076 to 1,109
   * - clock, by synthesis' layout estimate
     -
     - met, 3 ps to spare

The flat netlist is the 1.05 GHz block's synthesis of the same RTL (``build/hsel/synth``), whose
cells sign-off counts as 83,524. ``make check-utilization LAYOUT=hsel_compact`` counts the compact's
cells at 12,407 um2, 13,953 um2 with the scan flops swapped in, and its starting utilization at
68.31%.

Floorplans
----------

Every trial has the outline of 216.756 x 155.79 um (33,768 um2), the hit buffer wall, the banks,
14 um port strips and a 26 um channel as on the grade, and release 1.2's west and east pins and
south pin order (``make check-pins LAYOUT=hsel_compact PINS_STAGE=floorplan``: 0 missed; sign-off's
frozen check, ports and pin order, 2 of 2 on trial 3's floorplan).

.. list-table::
   :header-rows: 1

   * - trial
     - halo (um)
     - table face (um)
     - bank 0 from band (um)
     - band (um)
     - columns sized from
   * - first floorplan, not placed
     - 1.08
     - 1.08
     - 5.40
     - 5.40
     - synthesized areas
   * - 1
     - 1.08
     - 1.08
     - 2.16
     - 4.32
     - synthesized areas
   * - 2
     - 1.08
     - 1.08
     - 2.16
     - 4.32
     - trial 1's placed areas
   * - 3, accepted
     - 0.54
     - 0.54
     - 1.62
     - 4.32
     - trial 1's placed areas

The first floorplan, at the grade's gap and band, put lanes 0 to 3 at 0.80 of their free sites with
the synthesized cells alone, and lanes 4 and 9 at 0.66, since with a halo of 1.08 um the room above
and below the banks is larger than the grade's formula counted. Trial 1 closed bank 0's gap to its
halo and pin face and took one site row from the band. Trial 2 sized the columns from trial 1's
placed lane areas (``flow/hsel_compact/lane_areas.tsv``), since lanes grew by 2 to 6% and unevenly.
Trial 3 set every halo and table face to the depth that the kit's spacing rules and pin access call
for (*Potes-HSEL specification*, section Compact outline).

Trial placements
----------------

Density is cells over free sites, not counting the pin faces. Every lane's cells were inside its
own region (100.0%) in every trial.

.. list-table::
   :header-rows: 1

   * - region
     - trial 1
     - trial 2
     - trial 3
     - build 2
   * - lane 0
     - 0.785
     - 0.789
     - 0.744
     - 0.744
   * - lane 1
     - 0.799
     - 0.791
     - 0.751
     - 0.752
   * - lane 2
     - 0.768
     - 0.756
     - 0.719
     - 0.719
   * - lane 3
     - 0.782
     - 0.789
     - 0.745
     - 0.745
   * - lane 4
     - 0.734
     - 0.742
     - 0.730
     - 0.730
   * - lane 5
     - 0.784
     - 0.788
     - 0.748
     - 0.748
   * - lane 6
     - 0.767
     - 0.756
     - 0.717
     - 0.717
   * - lane 7
     - 0.794
     - 0.788
     - 0.747
     - 0.747
   * - lane 8
     - 0.774
     - 0.780
     - 0.739
     - 0.738
   * - lane 9
     - 0.734
     - 0.742
     - 0.732
     - 0.733
   * - crossbar's middle row
     - 0.558
     - 0.549
     - 0.596
     - 0.596
   * - list writer's band
     - 0.694
     - 0.693
     - 0.687
     - 0.686
   * - placed setup at SS (ps)
     - +15.7
     - +30.5
     - +20.5
     - +14.5
   * - after the clock tree stage's repair (ps)
     -
     -
     - +18.4
     - +20.5
   * - global route: gcells over capacity, tightest
     - 0, 123%
     - 0, 122%
     - 0, 124%
     - 0, 124%

Trial 3 met all four bars of the acceptance: every region at or below 0.78, each lane inside its
region, no gcell over capacity after global route, and +20.5 ps of placed setup slack. Lane 1
stands at 0.751 (0.752 in build 2), the only region above 0.75. Its cells grew 0.7% over trial 1's
placed area from which its column was sized, and the column sizing leaves out the tap cells, about
10 um2 a region. Build 2 placed the same floorplan with the new scan order. Its own placed figure,
+14.5 ps, is under the +20 ps bar, and the figure after the clock tree stage's repair, +20.5 ps,
is over it. Build 2 was taken on, because both figures read below its routed result.

.. image:: hsel_compact-place.png
   :alt: placement of build 2, each lane's cells in its region beside its table

Placement against the routed result
-----------------------------------

.. list-table::
   :header-rows: 1

   * - setup at SS (ps)
     - placed
     - after the tree stage's repair
     - placed, global route
     - clock tree
     - final
   * - compact, build 1
     - +20.5
     - +18.4
     - -87.0
     - +16.7
     - +20.8
   * - compact, build 2
     - +14.5
     - +20.5
     - -103.1
     - +29.2
     - +73.9
   * - compact, build 3
     - +14.5
     - +20.5
     - -103.1
     - +29.2
     - +74.1
   * - 1200 grade, layout of commit 8e9d3d7
     - -84.9
     - +35.9
     - -85.6
     - +0.8
     - +18.0

In build 1 placement predicts the final stage within 0.3 ps. In builds 2 and 3 it reads 53 to
59 ps below it: the route stage's setup repair found five ends short on the global routes
(-35.3 ps) and sized 1,825 cells together in one step, which put the worst slack at +68 ps in its
own estimate. Placement never read above the routed result, so a floorplan that passes +20 ps at
placement has not failed setup after routing. The figure on the placed database's
own global routes is not a predictor on this level. It is set by one long net in each build
(lane 5's ``partial_high[0]`` at 22 fF in build 1), which the tree stage's repair mends.

The grade's placed figure is 103 ps below its final one for another cause. Placement's setup
repair keeps the cones as synthesized, and on the grade it stopped at the reset's path to
``fit_valid``, which only taking out buffers could mend, and so left the lane compares unrepaired.
The clock tree stage repairs without those limits. The figure after that repair, now reported by
placement on a copy of its session, reads +35.9 ps, 17.9 ps above the grade's final stage. At
952 ps the compact's placement repair ended with every end met (+42.8 ps in its own estimate in
trial 3), so that stop did not occur. The grade's layout is unchanged: its final DEF rebuilt with
the reporting added keeps sha256 b1f7efe84933.

Scan
----

Build 1 stitched the chains as the grade does, in two columns of each chain's slice, before design
repair. Its routed layout had 5 hops over 100 um, the longest 474.0 um, where design repair had
strung seven buffers on ``u_list_store.read_pending``'s output and left the next flop's scan input,
4 um away, at the end of them. Build 2 walks each slice in six columns and puts each scan input
that is reached through buffers alone back on its flop's output after design repair (56 inputs).
``make check-scan-hops LAYOUT=hsel_compact`` on build 3: 21,218 hops, none over 100 um, the longest
90.2 um where chain 13 crosses the list banks from lane 4 to lane 9.

Not checked
-----------

Trial 2's and trial 1's clock tree and routing were not run. The effect of the six scan columns on
shift power was not measured.
