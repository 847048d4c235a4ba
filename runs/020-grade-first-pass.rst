1200 grade: clock tree, routing and first full pass
===================================================

The layout is run Q of run record "1200 grade: trial netlist, floorplan and trial placement"
(commit 4ecaa22), with the clock tree, routing, ECO, final stage and GDS of commit b9f5bc0, built by
``make hsel_1200-gds`` with 8 threads. The whole sign-off ran once on it in both modes,
``signoff run signoff/hsel_1200.toml -j 4``, and ended SIGNOFF FAIL on ``ir`` and ``record``.

Clock tree
----------

The block's tree script builds the tree from the southwest pin. Before timing repair, each group
of port registers that is 8 ps or more early at both corners against release 1.2's mean gets a
BUFx4f SLVT buffer on each of its leaf nets, in front of its registers' clock pins. All four groups
took one stage (75 buffers). The session holds both corners, so it reads SS's late and FF's early
arrival, and each corner's mean is taken from them by shares that one-corner sessions of the placed
tree gave (0.929 at SS, 1.077 at FF). The port arrival check (``make check-port-arrivals
LAYOUT=hsel_1200``) gave:

.. list-table::
   :header-rows: 1

   * - group (ps from release 1.2's mean)
     - SS, flow's extraction
     - FF, flow's extraction
     - SS, sign-off's parasitics
     - FF, sign-off's parasitics
   * - roads and hits
     - -7.9
     - -7.2
     - -3.6
     - -3.5
   * - ``ctrl_phase``
     - -1.8
     - -0.7
     - +2.3
     - +2.9
   * - fitter
     - -0.9
     - -0.7
     - +1.2
     - +1.6
   * - AXI (``clk_ctrl``)
     - -2.2
     - -5.4
     - +2.2
     - -1.8

``make check-clocks LAYOUT=hsel_1200`` on the flow's extraction reads ``clk_core`` registers from
270.3 to 309.8 ps (skew 39.5 ps), the memories' clock pins from 283.1 to 312.1 ps, and ``clk_ctrl``
from 270.5 to 307.5 ps (skew 37.0 ps). Sign-off's ``clocks`` check passed with 281.4 ps insertion,
39.5 ps skew and 32.9 ps port skew.

Routing and timing
------------------

The router ended with no violation, after 28 left at its ninth round. The window of run J's 462
violations had none. The ECO stage found nothing under its margins and made no change.

.. list-table::
   :header-rows: 1

   * - stage (flow's timing)
     - setup (ps)
     - hold (ps)
     - SLVT
   * - placement (run Q)
     - +16.3
     -
     - 4.2%
   * - clock tree, placement parasitics
     - +8.1
     - +6.1
     - 3.4%
   * - routed, flow's extraction
     - +15.5
     - +7.2
     - 4.6%
   * - final, after fill
     - +10.6
     - +7.2
     - 4.6%

Sign-off's ``slack`` check passed in both modes: +20.7 ps setup at SS and +7.2 ps hold at FF in
functional mode, and +1,492 ps setup in shift mode.

Static drop
-----------

Sign-off's ``ir`` check read VDD within 3% and VSS at 3.20% (22.4 mV), worst at the hit buffer
``buffers[1]`` (19.3, 60.9 um) in the west column of the wall, on the workload's 133.4 mW (112.7 mW
in the memories, with the scaled memory power). The grid under M8 has only the M7 straps made denser,
and the hit buffers, which draw the most current, are the farthest cells from the VSS bumps. No M5
strap over the lane regions or the wall and no M7 to M8 via array was added.

Sign-off and the project's checks
---------------------------------

The whole sign-off passed 29 checks, among them ``slack``, ``clocks``, ``routing`` (0 violations),
``drc``, ``lvs``, ``equiv``, ``rtl``, ``gatesim``, ``power``, ``frozen``, ``mutants`` and
``faults``. It failed ``ir`` (VSS 3.20%) and ``record``, because ``runs/signoff.csv`` has no row
for the grade. ``antenna``, ``rebuilt`` and ``levels`` were not applicable.

The project's checks ran on the routed layout with ``LAYOUT=hsel_1200``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-clocks``
     - pass, as above
   * - ``check-vt``
     - pass, SLVT 4.61%
   * - ``check-utilization``
     - pass, starting 64.20% with scan (2.20 points over the 62% of the frozen outline), placed 66.6%
   * - ``check-insert-loops``
     - pass at SS and FF, worst hold +7.2 ps (lane 5)
   * - ``check-floorplan CHECK_STAGE=final``
     - fails 3 of the 1.05 GHz block's rules: the 26.02 um channel, the 13.99 um west strip and the
       tables in two edge rows; the rest pass, with 16 chains of 1,325 to 1,326 flops
   * - ``scan-shift``
     - pass, 16 chains, 21,202 of 21,206 flops, the 4 synchronizer flops off them
   * - ``xcheck`` (``XCHECK_DESIGN=designs/hsel_1200.json``)
     - pass
   * - ``lane-clocks-final``
     - pass, 17,459 checks
   * - ``equiv-final`` (``EQUIV_SYNTH=build/hsel_1200/synth``)
     - equivalent, exit 0
   * - ``check-port-arrivals``
     - pass at SS and FF, as above
   * - ``check-supply-pins-def``
     - pass, 86 M8 and M9 shapes equal to release 1.2's

The scan chains are stitched by location after the first placement. The routed layout has 76 hops
over 100 um, 52 of them on chain 15, the longest 299.3 um (``u_dispatcher.lane_write_a[3]`` into
``u_list_store.fit_data[5]``), since the timing-driven placement moves flops after the stitch.
Shift timing passed, but these splices are long.

Not checked
-----------

The hand-off abstract of the grade was not written, so ``check-supply-pins`` on its LEF did not
run; only the DEF was compared. ``check-floorplan`` still holds the 1.05 GHz block's floorplan and
was not adapted to the grade. ``scan-splices`` compares an ECO with its start and was not run; the
hop lengths above come from ``scripts/scan_splices.py hops``. The drop was analysed once, and no
fix for VSS was tried.
