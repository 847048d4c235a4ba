Release 3.0
===========

Release 3.0 is the compact outline: the 1.05 GHz block, the same RTL, ports, clocks, modes and
constraint files, in a die of 216.756 x 155.79 um, 6.7% less area than release 1.2's. Its layout
is that of commit 87f4e98, built by ``make hsel_compact-gds`` and judged by ``signoff run
signoff/hsel_compact.toml --record``, which ended SIGNOFF PASS and wrote the level's row of
``runs/signoff.csv`` (commit e6e2c0c). Its final DEF has sha256 ``3318854fef82...``.

Runs
----

Each figure in this record names one of these runs.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - run
     - command
     - where
   * - R
     - ``signoff run signoff/hsel_compact.toml -j 4 --record --out build/signoff/hsel_compact``
     - the working tree's build of 87f4e98, tools at their pinned 8 threads
   * - K
     - the level's project checks, ``scripts/run_steps.sh`` with ``LAYOUT=hsel_compact``
       (floorplan at place and final, utilization, pins and their cases, scan hops and their case,
       clocks, insertion loops, SLVT, the level rules' cases, lane clocks on the synthesized and
       routed netlists, scan shift, four-state check, equivalence of the routed netlist), and
       ``make check-handoff-manifest`` and ``make check-port-arrivals`` on the same build
     - run R's build
   * - T
     - the trial placements and builds 1 to 3
     - run record *Compact outline: trial netlist, floorplan and trial placements*
   * - M
     - release 1.2's layout (sha256 ``a4fc0cec9452...``) and its sign-off
     - run record *Release 2.0*, run A
   * - C
     - ``.ci/run`` (``make ci``) with only ``PATH`` and an empty ``HOME``
     - a clean clone of a45ac62 with no ``build/``
   * - A
     - ``make signoff`` of the three levels, with only ``PATH`` and an empty ``HOME``
     - a clean clone of a9b8cb5 with no ``build/``
   * - B
     - ``signoff run signoff/hsel_compact.toml -j 4 --release --out build/signoff/hsel_compact-release``
     - run A's build
   * - H
     - ``make -j 3 handoff LAYOUT=hsel_compact TOOL_THREADS=4 HANDOFF_SIGNOFF=build/signoff/hsel_compact-release``
     - run A's build, with run B's report and parasitics

Run K passed 14 of 14 steps, ``make check-handoff-manifest`` passed (the right report passes, the
report of another layout and the ``[frozen]`` start are refused), and ``make check-port-arrivals``
gave the arrivals below.

The compact beside release 1.2
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (run M)
     - compact (runs R, K, T)
   * - die (um, um2)
     - 232.362 x 155.79, 36,199.7
     - 216.756 x 155.79, 33,768.4 (goal at most 33,770)
   * - core (um, um2)
     - 230.202 x 153.63, 35,365.9
     - 214.596 x 153.63, 32,968.4
   * - starting utilization, scan netlist and macros (K)
     - 63.39%
     - 68.31%
   * - placed utilization (K), and sign-off's at the final stage (R)
     - 67.8%, 67.8%
     - 71.0%, 72.4%
   * - lane regions at placement, density (T, build 2)
     - none, the lanes are not fenced
     - 0.717 to 0.752, middle row 0.596, list writer's band 0.686
   * - cells synthesized, placed (R)
     - 83,524, 97,347
     - 85,489, 94,200
   * - cell area at the final stage (um2, R)
     - 15,171.5
     - 15,119.2
   * - wire length (um, R)
     - 784,690
     - 891,243, with 1,078,044 vias
   * - setup at SS, hold at FF (ps, R)
     - +30.1, +3.9
     - +83.7 (``hit_data[28]`` into ``u_layer_mask.hit_masked[0]``), +4.6
   * - shift mode setup at SS (ps, R)
     - +1,654
     - +1,483
   * - ``clk_core`` latest register, skew (ps, K)
     - 321.7, 32.5
     - 333.0 (memories 355.9), 31.4
   * - ``clk_ctrl`` latest register, skew (ps, K)
     - 307.1, 13.0
     - 316.5, 3.9
   * - sign-off's clock skew, slew (ps, R)
     - 30.1, 49.8
     - 29.1, 33.7
   * - port skew on ``clk_core`` at SS, functional and shift (ps, R)
     - 11.7 of 47.6, 17.4
     - 14.0 of 47.6, 20.5
   * - SLVT share (K)
     - 2.62%
     - 3.56%
   * - static IR drop, VDD and VSS (R)
     - 2.57% and 2.76%, 15 and 12 bumps
     - 2.05% and 2.46%, 15 and 12 bumps (105 and 75 feed points)
   * - power of the workload, memories (R)
     - 116.6 mW, 98.8 mW
     - 116.6 mW, 98.8 mW
   * - supply current at 0.7 V
     - 166.6 mA
     - 166.6 mA
   * - flow, floorplan to GDS
     - release 1.1's layout changed in metal, 498 s with the rebuild of its bases
     - 401 s
   * - whole sign-off
     - 2,505 s
     - 2,623 s

Insertion loops per lane, setup at SS and hold at FF (ps, ``make check-insert-loops``, run K for the
compact, run M for release 1.2):

.. list-table::
   :header-rows: 1

   * - lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - release 1.2, setup
     - 101.2
     - 109.3
     - 107.1
     - 118.8
     - 140.0
     - 147.1
     - 116.1
     - 90.9
     - 101.2
     - 110.0
   * - compact, setup
     - 173.9
     - 155.1
     - 197.6
     - 155.7
     - 182.9
     - 143.1
     - 148.1
     - 163.9
     - 166.3
     - 190.3
   * - release 1.2, hold
     - 15.0
     - 9.6
     - 14.5
     - 14.5
     - 12.6
     - 15.0
     - 13.6
     - 10.1
     - 9.6
     - 9.3
   * - compact, hold
     - 12.1
     - 11.9
     - 15.0
     - 14.6
     - 11.1
     - 12.0
     - 13.2
     - 13.5
     - 14.8
     - 10.5

Each lane's region at placement (density over free sites without the pin faces, run T, build 2):

.. list-table::
   :header-rows: 1

   * - region
     - free sites (um2)
     - cells (um2)
     - density
   * - lane 0, lane 5
     - 1,494.0
     - 1,111.7, 1,117.7
     - 0.744, 0.748
   * - lane 1, lane 6
     - 1,566.5
     - 1,177.4, 1,122.7
     - 0.752, 0.717
   * - lane 2, lane 7
     - 1,566.6
     - 1,126.3, 1,170.5
     - 0.719, 0.747
   * - lane 3, lane 8
     - 1,505.1
     - 1,121.3, 1,111.1
     - 0.745, 0.738
   * - lane 4, lane 9
     - 1,508.0, 1,508.1
     - 1,101.1, 1,105.0
     - 0.730, 0.733
   * - crossbar's middle row
     - 335.7
     - 200.1
     - 0.596
   * - list writer's band
     - 358.3
     - 246.0
     - 0.686

The IR analysis took its feed points from the bump plan on the compact's M9 straps: 15 VDD bumps
with 105 feed points and 12 VSS bumps with 75. The worst drops are 14.3 mV on VDD at
``clock_memory_3`` (24.4, 143.4), in the hit buffer wall, and 17.2 mV on VSS at a clock leaf
buffer (13.9, 16.2), west of the wall, where release 1.2's worst drop on VSS stood too. The block draws release 1.2's power,
since the RTL, the memories and the workload are the same. Power and drop are estimates, because
the memories have typical views only.

Port registers' clock arrivals, with run R's parasitics (``make check-port-arrivals
LAYOUT=hsel_compact``): roads and hits 291.8 ps at SS and 181.4 ps at FF, ``ctrl_phase`` 293.0 and
182.6 ps, fitter 285.8 and 178.6 ps, AXI 293.0 and 181.5 ps. Against release 1.2's means that is
+3.2, +15.7, +6.1 and +13.5 ps at SS. The compact carries no arrival rule, and the integration
notes give these figures to the top.

Continuous integration
----------------------

Run C ended with exit 0 in 2,483 s. ``make ci`` runs three of its four groups at a time, since four
side by side took the machine's 47 GB in a first try of 4 groups at once, and the compact's layout
checks were killed. The compact's group started when the function group ended.

.. list-table::
   :header-rows: 1

   * - group
     - steps
     - ended after (s)
   * - function
     - 8 passed
     - 377
   * - 1.05 GHz block
     - 6 passed
     - 1,421
   * - 1200 grade
     - 11 passed
     - 1,802
   * - compact outline, from its start
     - 13 passed (its flow 454 s, sign-off's layout checks 1,052 s)
     - 2,105

The run is 41 minutes against about 30 minutes for the three groups before the compact. The last
14 minutes of the compact's group ran beside the first steps of run A (the RTL checks, synthesis
and release 1.2's layout), so its time is an upper figure. In the same clone the compact's flow
rebuilt its final DEF with sha256 ``3318854fef82...``, that of run R, and the grade's with
``b1f7efe84933...``.

Review of the results
---------------------

- Setup has 53.6 ps more margin than release 1.2's, and the worst path is now a hit input into
  the layer mask, not a lane. The lanes' regions keep each lane's paths short although they stand
  at up to 0.752.
- Hold is 0.7 ps better than release 1.2's and the insertion loops' hold 1.2 ps or more.
- The wire length is 13.6% over release 1.2's, on 6.7% less area. It was not analysed further.
- The static drop is lower than release 1.2's on both rails, with the grade's denser M6 and M7.

Release from a clean checkout
-----------------------------

Run A was started from a clean clone of a9b8cb5, and runs B and H follow it on its build. When
this record was committed, run A had passed the RTL checks, synthesis and release 1.2's layout
(``eco-layout`` in 509 s) and was in release 1.2's whole sign-off. Its results, and runs B and H,
are not in this record, so release 3.0 from a clean checkout is open.
