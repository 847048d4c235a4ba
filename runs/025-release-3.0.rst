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
     - a clean clone of dbe9f18 with no ``build/``
   * - B
     - ``signoff run signoff/hsel_compact.toml -j 4 --release --out build/signoff/hsel_compact-release``
     - run A's build
   * - H
     - ``make -j 3 handoff LAYOUT=hsel_compact TOOL_THREADS=4 HANDOFF_SIGNOFF=build/signoff/hsel_compact-release``
     - run A's build, the clone moved to 696a4bf, with run B's report and parasitics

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
14 minutes of the compact's group ran beside the first steps of the first start of run A (the RTL checks, synthesis
and release 1.2's layout), so its time is an upper figure. It is over the 30 minutes or so that ``make ci`` is meant to take: the
compact's group alone runs 35 minutes, and it can start only when a slot frees, since four groups
at once do not fit the machine's memory. This is listed under the README's open items. In the same clone the compact's flow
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

Release 3.0 is commit 696a4bf. Runs A and B ran in a clean clone of dbe9f18 with no ``build/``,
only ``PATH`` in the environment and an empty ``HOME``, and run H in the same clone moved to 696a4bf.
The first try of run H stopped at once: with ``LAYOUT=hsel_compact`` the hand-off's target names
took the 1.05 GHz block's folder (``build/hsel/handoff/inputs.txt``), because the compact's
sign-off configuration was named in the makefile after the hand-off's rules, whose target names
are set when the makefile is read. Commit 696a4bf names it ahead of them and changes nothing else.
The clone was moved to it by a fast-forward and run H was made on the same build. Outside the
hand-off's rules the moved names are read only when a recipe runs (and by ``early-check``'s
prerequisite), so runs A and B, which did not run the hand-off, hold for 696a4bf. A first run A from a clean clone of a9b8cb5,
whose flow inputs are those of dbe9f18, ended with its machine during the grade's level and
has no result here.

Run A took 16,180 s and ended with exit 0. The RTL steps passed (``check-lists-sent``, ``check-mutant-kills``,
``model-check``, ``lane-clocks-rtl``: 4 passed, 0 failed), and each level's steps, of which these
are the main lines:

.. code-block:: text

   ##### eco
   === eco-layout: PASS in 770 s
   SIGNOFF PASS hsel: 30 passed; not applicable: lock, antenna, rebuilt, levels
   === whole-signoff: PASS in 3917 s
   === check-handoff-manifest: PASS in 5 s
   === equiv-final: PASS in 180 s
   === scan-shift: PASS in 13 s
   === check-clocks: PASS in 162 s
   === check-insert-loops: PASS in 371 s
   17 passed, 0 failed
   ##### hsel_1200
   === eco-layout: PASS in 1 s
   === hsel_1200-gds: PASS in 0 s
   SIGNOFF PASS hsel_1200: 30 passed; not applicable: lock, antenna, rebuilt, levels
   === whole-signoff: PASS in 4183 s
   === check-handoff-manifest: PASS in 5 s
   === equiv-final: PASS in 120 s
   === scan-shift: PASS in 14 s
   === check-clocks: PASS in 162 s
   === check-insert-loops: PASS in 340 s
   === check-scan-hops-cases: PASS in 83 s
   === check-port-arrivals: PASS in 430 s
   18 passed, 0 failed
   ##### hsel_compact
   === eco-layout: PASS in 2 s
   === hsel_compact-gds: PASS in 0 s
   SIGNOFF PASS hsel_compact: 30 passed; not applicable: lock, antenna, rebuilt, levels
   === whole-signoff: PASS in 3644 s
   === check-handoff-manifest: PASS in 4 s
   === equiv-final: PASS in 125 s
   === scan-shift: PASS in 19 s
   === check-clocks: PASS in 222 s
   === check-insert-loops: PASS in 492 s
   === check-scan-hops-cases: PASS in 57 s
   === check-pins-cases: PASS in 9 s
   === check-level-rules-cases: PASS in 61 s
   18 passed, 0 failed

The three final DEFs have the sha256 of their signed-off layouts: release 1.2's
``a4fc0cec9452...``, the grade's ``b1f7efe84933...`` (that of commit 8e9d3d7) and the compact's
``3318854fef82...`` (that of run R, commit 87f4e98), so the compact's layout released is the one
signed off by run R. The grade's and the compact's flows were run ahead of make signoff's own steps, by ``make
hsel_1200-gds`` while release 1.2's level ran its last checks and by ``make hsel_compact-gds`` while
the grade's level did, in the same clone and environment, to save time; make signoff found both up
to date (0 s). The three whole sign-offs each kept the record's 24 figures within their bounds, so
``runs/signoff.csv`` is unchanged, and the compact's equals run R's: setup +83.7 ps, hold +4.6 ps,
116.6 mW, 15,119.2 um2 of cells, 891,243 um of wire, IR drop 2.46% at worst. The whole sign-offs
took 3,917, 4,183 and 3,644 s at four jobs, against 2,505, 2,172 and 2,623 s on the machine of the
earlier runs.

Run B on run A's build ended ``SIGNOFF PASS hsel_compact: 30 passed; not applicable: lock, antenna,
rebuilt, levels`` in 2,125 s, with record 24 of 24, faults 4 of 4 and mutants 2 of 2, and the
report marks it a release run. It ran with eight jobs, once run A's whole sign-off of the compact
had ended, beside run A's last project checks of that level, so that no two whole sign-offs ran
at once.

Run H ended with exit 2 in 1,194 s: ``VIEWS FAIL: 6 failed``, so no manifest was written and the
compact's hand-off is open. The views were written (GDS, LEF, netlists, Liberty and SDC in the
``func`` and ``shift`` modes, SPEF), and the view check found two causes:

- The LEF check holds the south pins to a span of 6.000 to 108.378 um, half the compact's width,
  and 92 pins stand beyond it (``axi_araddr[10]`` at 111.504 um and on). The compact keeps release
  1.2's south pin order and closes up only the pins beyond 120 um, so these pins stand where the
  compact's pin plan puts them; the check's span was not given the compact's rule. Not mended in
  this record.
- Five of the Liberty views time two ports, ``axi_araddr[4]`` and ``axi_wdata[6]``, up to 7.07 ps
  (SS), 7.39 ps (TT) and 5.48 ps (FF) off the flat timing, against the check's 5 ps tolerance, in
  both modes; 1,832 port slacks were compared in each functional view and 1,836 in each shift
  view. The cause was not analysed.

The LEF's pins match the layout's shapes and layers (478 pins), the obstructions cover M1 to M7,
and each SDC read alone gives the flat run's reading. Run H's result is the open item of release
3.0.
