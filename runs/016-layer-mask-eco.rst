The layer mask as an ECO on release 1.0
=======================================

Release 1.1 adds ``LAYER_MASK`` and ``HITS_MASKED`` (*Potes-HSEL specification*, sections Hit store
and Register map). The change is made as a post-release change is made: release 1.0's routed layout
is kept, and only the change is placed and routed into it.

Release 1.0 rebuilt
-------------------

``make base`` lays out the files of commit 1b4894b under ``build/base`` and runs that commit's own
flow there, at its pinned eight threads. The rebuilt final DEF has the same sha256 as the final DEF
of the release 1.0 build (``d8b84ce779cf...``). Sign-off's placement, slack, power, ir and record
checks were then run on the rebuild from inside that tree, whose record check compares the figures
with release 1.0's ``runs/signoff.csv``. All five passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 652 s
   PASS  power        3 of 3 items passed, 730 s
   PASS  ir           2 of 2 items passed, 883 s
   PASS  record       8 of 8 items passed, 0 s
   figures: die_area_um2=36200 core_area_um2=35366 cell_area_um2=15031 power_mw=116.54
            period_ns=0.952 setup_slack_ns=0.030085 hold_slack_ns=0.006507

So the ECO starts from the released layout itself: +30.1 ps setup, +6.5 ps hold, 116.5 mW, 2.76%
drop and 96,072 placed cells.

The stage
---------

``make patch`` synthesizes ``flow/hsel_patch.sv`` alone. It holds the mask unit as written in the
RTL and the few gates that join it to the 1.0 netlist: the control registers' start decode, the
OR of the mask unit's read data into the response flops' D nets, the AND that clears their error
flag, and inputs taken from the QN pins of 1.0 registers. ``flow/change.tcl`` (``make
eco-layout``) then works on the routed 1.0 database:

- taps the registers and the input buffers of the hit port's layer bits, and takes over the D pins
  of the four valid-bit registers of the hit writer and of the 33 response flops,
- creates the 323 patch cells, the flip-flops as scan flip-flops, and starts each at the mean of
  the cells it shares nets with, the hit port's lookup at the valid-bit register of its hit,
- legalizes them with every other cell locked, then joins the clock, the core reset, ``hit_valid``
  and ``scan_en`` at the nearest net of each tree,
- splices the 50 new flip-flops into the scan chains, each ahead of the nearest flip-flop of a
  chain, with as many per chain as keeps the chains within one flip-flop (1,325 to 1,326),
- adds the spare-cell islands (``flow/spares.tcl``) in free sites,
- routes the changed nets incrementally, and stops if a 1.0 cell moved, changed size or went.

Slew, load and setup of the new cells are repaired in the stage itself, with every 1.0 cell held
by a do-not-touch flag, since the timing ECO that follows locks every placed cell. The timing ECO,
fill and the final stage then run as in the flow. The stage's report and the timing ECO's, on the
layout that was signed off:

.. code-block:: text

   patch cells added     323 (50 scan flops)
   cells added in all    1274
   cells removed         0
   cells resized         0
   cells moved           0
   nets routed again     660
   router violations     0

   slew repair    21 slew violations, 45 buffers on 42 nets, 8 new cells resized
   setup repair   -83.8 ps to +13.7 ps at u_regs.response_read_data[1], new cells only

                                    before      after
   worst setup slack (ps)            20.63      20.63
   worst hold slack (ps)              5.35       5.35
   ends under hold margin                1          0

The 1,274 cells are the 323 patch cells, 87 repair buffers and 864 spare and tie cells (768
spares in 48 islands, *Potes-HSEL integration notes*, section Spare cells).

Earlier trials changed the RTL's structure, not its behaviour:

1. The lookup ``LAYER_MASK[layer]`` ahead of the valid-bit registers, tapping the layer bits at
   those registers' D pins, missed setup by 122 ps. The taps lay behind the hit port's hold
   buffers, and the patch, synthesized for the bare core period, built the lookup from slow x1
   cells placed between the mask register and the port.
2. Registering the lookup beside the beat register and gating the sampled valid bits took the
   lookup off the port, but its OR sat on the hit writer's own paths, which have 62 ps of slack at
   SS, and missed by 27.7 ps.
3. The lookup went back to the port, tapping the layer bits at their input buffers ahead of the
   hold buffers, with the patch synthesized for a 480 ps input budget and its cells started at
   the valid-bit registers. Setup closed in one round, and the hit writer is as in 1.0. A whole
   sign-off of that layout, with the spares, failed the slew limit at 38 pins (worst 0.496 ns
   against 0.32 ns at a scan splice), which the stage's slew repair mends.

What was not kept local
-----------------------

- Timing repair of the new read path. The 32 bits of ``HITS_MASKED`` and the mask run from the
  counter to the 33 response flops of the control registers, and the decode of the request comes
  from the AXI slave's request flops on the south edge. The path missed by 84 ps until the stage
  resized and buffered the new cells on it.
- The scan chains. Chains are vertical slices of the core, and keeping them balanced spreads the
  50 new flip-flops over all 16 of them, so some scan wires cross much of the die.
- The clock tree. The new flip-flops hang on existing leaf nets of the hit writer and the control
  registers, which changes those leaves' loads, and sign-off's frozen clock tree check lists them
  as new sinks.
- Hold at the hit port. The new lookup gives the layer bits a path without hold buffers, so the
  timing ECO put one delay cell ahead of each of ``beat[63]`` and ``beat[95]`` and of three mask
  flags.

Equivalence
-----------

The proof is made in two steps. ``make equiv`` proves the 1.1 synthesized netlist equal to the 1.1
RTL, and ``make equiv-eco`` proves the ECO'd routed netlist equal to that synthesized netlist:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
   registers free (not paired one to one), assuming inputs held at constants: scan_en=0,
   test_mode=0

A one-step proof from the RTL, as ``make equiv-final`` makes it for the flow's own layout, ended
INCONCLUSIVE (exit 2) after its 1,800 s budget with the hints of the 1.1 synthesis, with those of
release 1.0's and in mode settled: outside the patch the ECO'd netlist follows release 1.0's
synthesis, so neither synthesis gives a ladder to it. The ``equiv-eco`` job on release 1.0's
routed netlist, the ECO left out, ends INCONCLUSIVE (exit 2) and fails; it finds no counterexample
in that form. Sign-off's own equiv and rtl checks proved the ECO'd netlist against the synthesized
netlist and the RTL (below).

Sign-off
--------

A whole sign-off with ``--record`` on the ECO'd layout ended SIGNOFF PASS (29 checks, with
antenna, rebuilt, levels, faults and record not applicable). Its frozen check compares the layout
with the rebuilt release 1.0:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 332 s
           note: clock_tree: frozen.except allows 146 changes
   figures: cells_added=1275 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=752

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 (ECO)
   * - setup slack at SS
     - +30.1 ps
     - +30.1 ps
   * - hold slack at FF
     - +6.5 ps
     - +3.3 ps
   * - power of the workload
     - 116.5 mW (98.8 in memories)
     - 116.6 mW (98.8 in memories)
   * - static IR drop, worst rail
     - 2.76%
     - 2.76%
   * - placed cells
     - 96,072
     - 97,347
   * - cell area
     - 15,031 um2
     - 15,172 um2
   * - utilization
     - 67.4%
     - 67.8%
   * - wire length
     - 771,719 um
     - 784,559 um
   * - clock skew (sign-off)
     - 29.2 ps
     - 30.1 ps
   * - port skew
     - 12.2 ps
     - 16.8 ps
   * - synthesized cells
     - 82,457
     - 82,985
   * - scan chains
     - 1,321 to 1,322
     - 1,325 to 1,326

The project's own checks on the ECO'd layout passed: lane clocks, four-state reset, model, clock
trace (``clk_core`` latest register 321.4 ps, skew 32.2 ps; 96 spare flip-flops with their clock
tied low), insertion loops, threshold share, utilization, floorplan and scan shift (21,201
flip-flops on 16 chains, 96 spares off them). The clock trace was seen to fail on a copy of the
DEF whose first spare flip-flop has its clock pin left open, and the scan check with the mask
counter's flip-flops named as spares.

``make path-report`` on that run: the worst setup path is the one of release 1.0, lane 8's
``max_drift[0]`` into ``near_partner[2]`` at +30.1 ps. The worst hold path at FF is new,
``hit_data[92]`` into ``u_hit_writer.beat[95]`` at +3.3 ps: a layer bit through the mask lookup,
which the timing ECO held above its 5 ps margin. A later end-by-end comparison (``make
hold-compare``, integration notes, section Hold margin) found that the flow's own extraction reads
this end at +6.24 ps, 2.93 ps above sign-off, and not at 5.0 ps and 1.7 ps as first written here.

Release 1.1
-----------

Release 1.1 was made from a clean checkout of commit 89770cb with an empty ``build/``.

``make signoff`` rebuilt release 1.0 from its commit, the patch, the ECO'd layout and the 1.1
synthesis, then ran the whole sign-off and the project's checks. The rebuilt 1.0 DEF and the
ECO'd DEF were byte for byte those of the working build. All twelve steps passed:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS hsel: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   === whole-signoff: PASS in 2538 s
   === equiv: PASS in 20 s
   === equiv-eco: PASS in 106 s
   === check-lane-clocks: PASS in 13 s
   === scan-shift: PASS in 10 s
   === xcheck: PASS in 2 s
   === model-check: PASS in 1 s
   === check-clocks: PASS in 117 s
   === check-insert-loops: PASS in 240 s
   === check-vt: PASS in 9 s
   === check-utilization: PASS in 11 s
   === check-floorplan CHECK_STAGE=final: PASS in 34 s
   12 passed, 0 failed

The lock check has nothing to compare in a checkout outside the project's own folder, as in the
release 1.0 run. ``make handoff`` then built and checked the views of the ECO'd layout:

.. code-block:: text

   timing func_ss: 1832 port slacks compared; at most 2.76 ps optimistic (road_data[55] hold_rise)
     and 3.99 ps pessimistic (ctrl_rst_n setup_rise), tolerance 5.0 ps
   timing func_tt: at most 2.58 ps optimistic and 3.09 ps pessimistic
   timing func_ff: at most 2.51 ps optimistic and 2.90 ps pessimistic
   timing shift_ss: 1836 port slacks compared; at most 2.76 ps optimistic and 3.19 ps pessimistic
   timing shift_ff: at most 2.51 ps optimistic and 2.90 ps pessimistic
   VIEWS PASS: 0 failed
   commit 89770cb90ef51f0f09073acdc224754043c91a36 (clean tree)
   sign-off verdict: PASS (build/signoff/hsel/report.json, not a release run)
   hand-off: signed off

The manifest names the verdict of the ``make signoff`` run, which judged the same layout. The
release run was made after the views, on the same build, and passed:

.. code-block:: text

   signoff run signoff/hsel.toml -D layout=hsel_eco --release -j 4 --out build/signoff/hsel-release
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS hsel: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Release 1.1 is commit 89770cb. Release 1.0 stays buildable from commit 1b4894b, by ``make signoff``
in a checkout of it or by ``make base`` from any later commit.

``make ci``, which builds the flow's own layout from the 1.1 RTL, passed in the same clean checkout
with an empty ``build/`` and an empty ``HOME``: 10 passed, 0 failed, with sign-off's slack check
36 of 36 on that layout.
