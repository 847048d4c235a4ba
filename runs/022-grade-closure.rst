1200 grade: closure to sign-off
===============================

The layout is the 1200 grade's flow at commit 8e9d3d7, with the floorplan of run record "1200
grade: port strips on the track grid", built by ``make hsel_1200-gds TOOL_THREADS=8``. The whole
sign-off ran on it with ``signoff run signoff/hsel_1200.toml -j 4 --record`` and ended SIGNOFF PASS with 30 checks passing, which wrote the grade's row of ``runs/signoff.csv``.
The project's checks ran on the same layout with ``LAYOUT=hsel_1200``.

Static drop
-----------

The first full pass read VSS at 3.20% (22.4 mV) at the hit buffer ``buffers[1]``. The segment
currents of that run's IR check show two causes. Over each hit buffer the core grid had two M6
straps a net, at y 55.59 and 66.39 um over ``buffers[1]``, so the buffer's M5 straps ran up to 11 um
to an M6 tap and its current went up through four M6 to M7 via arrays. The cells west of the wall
read about 16 mV, because the first VSS bumps stand 34.48 um from the west edge and the current
runs west to them below M9, where M8 carried 28.6 mA across x = 30 um between y = 30 and 100 um
and M6 only 3.8 mA. M8 and M9 are supply pins of the abstract and keep release 1.2's straps.

M6 now runs at 4.32 um over the hit buffers and at 5.4 um over the core, from 10.8 um. A first
version with 2.16 um over the buffers read 2.27% on VDD and 2.61% on VSS in sign-off's IR check
alone (worst at a clock buffer in the west strip), but its straps took a third of the M6 tracks
on which the hit inputs cross the west column. With the port strips of run record "1200 grade:
port strips on the track grid", ``hit_data[125]`` into ``u_hit_writer.beat[127]`` then fell to
+1.96 ps at routing. At 4.32 um that path is no longer among the worst.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - run
   * - release 1.2's below M8, M7 at 10.8 um
     - within 3%
     - 3.20%
     - first full pass, whole sign-off
   * - M6 at 2.16 um over the hit buffers, 5.4 um over the core
     - 2.27%
     - 2.61%
     - commit 9fa894e, ``--only ir``
   * - M6 at 4.32 um over the hit buffers, 5.4 um over the core
     - 2.05%
     - 2.66%
     - commit 8e9d3d7, whole sign-off

Scan, spares and port buffers
-----------------------------

The chains were stitched on the first global placement, and the timing placement then pulled the
lanes into their regions, which left 76 hops over 100 um. They are now stitched on the timing
placement. ``make check-scan-hops`` reads every hop from pin to pin through its buffers. On this
layout the 21,218 hops have none over 100 um, and the longest, 96.2 um, is where a slice's chain
crosses the list banks between lanes 4 and 9. ``make check-scan-hops-cases`` moves one chained flop
to the opposite corner of a copy of the DEF, and the check then fails on hops of 339 and 346 um.

The spares are 48 islands of 16 cells with their two ties (768 spares, 0.8% of the cells), placed
and fixed in free sites after placement. An island stands at the unit's cell nearest the median of
the unit's cells, or at its memory where a unit has no cells (the hit buffers), and 24 more lie on
a grid. ``make spares-table LAYOUT=hsel_1200`` writes the table of the grade's spares
(``doc/spares_1200.rst``).

The first whole sign-off of the new grid failed ``electrical`` on ``port_buffers`` alone, because
the route stage's setup repair had taken out the buffer and the hold buffer of ``fit_ready``. The
port nets are now don't-touch once the port buffers are in.

Clock tree and port groups
--------------------------

With the port strips on the track grid, the tree reached ``ctrl_phase``'s one register at -15.1 ps
(SS) and -7.7 ps (FF) from release 1.2's means, and the rule of the first pass, a stage only for a
group 8 ps early at both corners, added none. The final layout then read -17.2 ps at SS. A stage
now stays where it makes the larger of the group's two misses smaller. The core reset
synchronizer's last flop belongs to two groups (it reaches ``road_ready`` and ``fit_valid``), took
three stages, and arrived at 332.4 ps, so ``clk_core``'s skew read 68.0 ps. A register now takes
the stages of its first group alone.

.. list-table::
   :header-rows: 1

   * - group (ps from release 1.2's mean)
     - stages
     - SS, flow's extraction
     - FF, flow's extraction
     - SS, sign-off's parasitics
     - FF, sign-off's parasitics
   * - roads and hits
     - 2
     - +3.9
     - -0.1
     - +5.8
     - +1.7
   * - ``ctrl_phase``
     - 1
     - -0.3
     - +1.1
     - +2.9
     - +3.8
   * - fitter
     - 1
     - -7.1
     - -5.4
     - -5.0
     - -3.2
   * - AXI (``clk_ctrl``)
     - 1
     - -1.6
     - -3.6
     - +1.9
     - -1.1

``make check-clocks LAYOUT=hsel_1200`` reads ``clk_core`` registers from 264.6 to 318.4 ps (skew
53.8 ps), the memories' clock pins from 286.5 to 313.7 ps, and ``clk_ctrl`` from 284.0 to 304.1 ps.
Sign-off's ``clocks`` check passed with 281.3 ps of insertion, 48.8 ps of skew and 36.7 ps of
clock slew. Its port skew on ``clk_core`` at SS is 40.3 ps against the limit of 41.65 ps (5% of the
period), from ``u_dispatcher.port_window_start[21]`` at 297.9 ps against the port registers' mean
of 257.6 ps. The two stages of roads and hits, which hold that group to release 1.2's mean, make
that margin of 1.4 ps.

Sign-off
--------

The whole sign-off passed every check that applies: among them ``slack``, ``clocks``,
``electrical``, ``ir``, ``power``, ``routing`` (0 violations), ``drc``, ``lvs``, ``equiv``,
``rtl``, ``gatesim``, ``frozen`` (ports, pins, pin order and outline of release 1.2), ``bench``,
``coverage``, ``mutants`` and ``faults``. ``antenna``, ``rebuilt`` and ``levels`` were not
applicable, and ``record`` wrote its 22 figures.

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - this layout
   * - setup at SS, ``func`` (ps)
     - +20.7
     - +24.7 (lane 4, ``max_drift[0]`` into ``near_partner[2]``)
   * - hold at FF (ps)
     - +7.2
     - +5.7
   * - setup at SS, ``shift`` (ps)
     - +1,492
     - +1,462
   * - clock insertion, skew (ps)
     - 281.4, 39.5
     - 281.3, 48.8
   * - port skew at SS (ps)
     - 32.9
     - 40.3
   * - static drop, VDD and VSS
     - within 3%, 3.20%
     - 2.05%, 2.66%
   * - power of the workload (mW)
     - 133.4
     - 133.7, 112.7 of it in the memories
   * - cells: synthesized, placed
     - 87,338
     - 87,318, 98,146
   * - utilization, sign-off's
     -
     - 68.1%
   * - wire length (um), vias
     -
     - 936,330, 1,119,152

The worst VSS point is now a clock buffer in the west strip (9.45, 15.12 um), at 18.6 mV, and the
worst VDD point the hit buffer ``buffers[2]`` at 14.3 mV. At the 0.7 V of the power analysis the
workload draws 191.0 mA, 14.7% more than release 1.2's 166.6 mA. The memories' power is the
specification's scaled figure on typical views, so both are estimates.

The flow's own timing at the stages, SS setup and FF hold in ps:

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
   * - placement, ideal clocks
     - -84.9 (lane 7, the mean-timer compare)
     -
   * - placement, global route
     - -85.6 (``u_hit_writer.beat[125]`` into ``write_enable[6]``)
     -
   * - final, after fill
     - +18.0
     - +5.9

Placement reads worse than the trial placement of run J (+16.3 ps), and worse than the -42 ps at
which the trial was allowed to go on to the clock tree. The worst placed paths are the mean-timer
compares of lanes 7, 2 and 0, most of them from the candidate buffer's ``select_tube`` and
``select_drift`` registers, which the placement's SLVT pass on the compare does not take, since it
starts from ``max_drift`` alone. A placement with that pass taking every path into
``near_partner`` read -86.8 ps, so the pass is not the cause. The placed figure moved by tens of ps
with each grid and floorplan change of this record (+18.6, -52.5 and -84.9 ps over three builds)
and did not predict the final stage's (+21.6, +2.0 and +8.6 ps in the same builds), and the cause
was not found. Global
route ended with no overflow, its
tightest gcells at 122%. The clock tree's and routing's repair closed the gap, and the ECO stage
found nothing under its margins.

Insertion loops
---------------

``make check-insert-loops LAYOUT=hsel_1200``, worst slack of each lane's loop in ps:

.. list-table::
   :header-rows: 1

   * - lane
     - setup at SS
     - hold at FF
   * - 0
     - +90.6
     - +11.4
   * - 1
     - +91.4
     - +9.3
   * - 2
     - +86.6
     - +15.7
   * - 3
     - +90.2
     - +12.0
   * - 4
     - +94.6
     - +9.2
   * - 5
     - +97.4
     - +10.2
   * - 6
     - +99.1
     - +5.8
   * - 7
     - +100.6
     - +6.9
   * - 8
     - +113.4
     - +10.2
   * - 9
     - +90.6
     - +9.0

The loops carry no exception. The figures are the flow's extraction with the grade's constraints.

Project checks
--------------

All ran with ``LAYOUT=hsel_1200`` on the layout above.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-clocks``
     - pass, as above
   * - ``check-insert-loops``
     - pass at SS and FF, as above
   * - ``check-vt``
     - pass, SLVT 4.30% of cells
   * - ``check-utilization``
     - pass, starting 64.20% with scan (2.20 points over the 62% of the frozen outline), placed 66.7%
   * - ``check-floorplan CHECK_STAGE=final``, ``check-floorplan-cases``
     - pass, 0 missed with the grade's rules, and both bad cases caught
   * - ``check-scan-hops-cases``
     - pass, as above
   * - ``check-port-arrivals``
     - pass at SS and FF on sign-off's parasitics, as above
   * - ``check-supply-pins-def``
     - pass, 86 M8 and M9 shapes equal to release 1.2's
   * - ``scan-shift``
     - pass, 16 chains of 1,325 to 1,326 flops, the 4 synchronizer flops and 96 spares off them
   * - ``lane-clocks-synth``, ``lane-clocks-final``
     - pass, 17,459 checks each, 0 differing
   * - ``xcheck`` at 0.833 ns
     - pass
   * - ``equiv-final``
     - equivalent, exit 0

Hand-off and CI
---------------

``make handoff LAYOUT=hsel_1200`` then wrote the grade's views from this layout and sign-off's
parasitics: VIEWS PASS, the Liberty models within 4.23 ps of flat timing at every port of both
modes, and a manifest with the verdict PASS of the ``--record`` run (not a release run).
``check-supply-pins`` on its LEF passed with the 86 shapes of release 1.2.

``make ci`` now runs three groups side by side: the function checks on the RTL, the 1.05 GHz
block's flow with its layout checks, and the grade's flow with the same checks and the grade's own
(four-state check at 0.833 ns, scan hops, both drop-in checks on the flow's extraction). A clean
clone of commit 8cbdd7e, run by ``.ci/run`` with only ``PATH`` and an empty ``HOME`` in the
environment and no ``build/``, passed every step of the three groups in 26 minutes 15 seconds.
The two layout check groups took 943 s and 1,020 s with 8 jobs each.

Not checked
-----------

``signoff run signoff/hsel_1200.toml -j 4 --release`` then ran on the same build of the working
tree and ended SIGNOFF PASS with 31 checks, the record's 24 figures within their bounds. It was not
made from a clean checkout, and a clean-checkout ``make signoff`` of both levels was not made. The
port skew
margin of 1.4 ps at SS is thin, and the placement's timing is far from the trial's, as above.
