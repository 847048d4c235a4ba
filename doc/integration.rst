Potes-HSEL integration notes
============================

The block ``hsel`` is a flat ASAP7 hard macro that is placed in one sector slice of the trigger
processor. The road finder and the hit receivers are on its west side, the track fitter is on its
east side and the processor's control bus is on its south side. It takes one clock from the
processor's spine at its southwest corner and makes its control clock inside. It is built with
``LANES`` at 10, the top's default, and holds 20 memories. Its behaviour is given in *Potes-HSEL
specification* and its ports, budgets and registers in *Potes-HSEL interface*.

Release 1.1 adds the layer mask (``LAYER_MASK`` at 0x0030 and ``HITS_MASKED`` at 0x0034). It is
release 1.0's layout with the change placed and routed into it, so the outline, the pins, the
clock tree's buffers and every placed cell of 1.0 stay where they were. It also carries islands of
spare cells for later metal-only fixes (section Spare cells). The ports and their budgets are
unchanged, and a top built for 1.0 takes 1.1 with new views.

Release 1.2 adds a sticky flag in ``STATUS`` bit 1 (masked), which is set when ``HITS_MASKED``
counts a hit and cleared by a core reset and by every ``LAYER_MASK`` write. It is release 1.1's
layout changed in metal alone. Six spare cells, five of the lane 0 island and an AO22 of the grid
island ``grid_c2r0``, are wired as the flag, and the 18 nets whose pins changed are routed again.
No cell was added, removed, resized or moved, so the outline, the pins, the clock tree's buffers
and the fill are those of 1.1. The ports and their budgets are unchanged.

The flag's flip-flop, ``spare_lane0_dffhqn_1``, is a plain DFFHQN on no scan chain. It is the one
functional flip-flop that scan can neither load nor observe, so a test of ``STATUS`` bit 1 must be
functional. Its clock pin is on ``clknet_leaf_116_clock_trunk_net_2``, a leaf of the ungated core
clock.

The 1200 grade
--------------

The 1200 grade (release 2.0) is the same block closed at 0.833 ns on the core clock and 1.666 ns on
the control clock, as a drop-in replacement for release 1.2. It has the same function cycle for
cycle, and everything inside the outline is laid out anew (*Potes-HSEL specification*, section
1200 speed grade). A top that takes it in place of release 1.2 must change the following:

- the block's views (GDS, LEF, Liberty in the ``func`` and ``shift`` modes, netlists, SPEF and
  SDC), which ``make handoff LAYOUT=hsel_1200`` writes
- the block's timing in the top's constraints, at 0.833 ns on ``clk``, with the port budgets of the
  grade's chapter of the specification
- the supply current, since the workload draws 133.7 mW, or 191.0 mA at the 0.7 V of the power
  analysis, 14.7% more than release 1.2's 166.6 mA (an estimate, from the memories' scaled power on
  typical views)
- the scan patterns, since the chains are stitched anew (still 16 chains of 1,325 to 1,326 flops
  on the same ports)
- the spare cells for a later metal-only fix, whose table for the grade is in
  ``doc/spares_1200.rst``.

It need not change the outline, the signal pins (positions, layers and order, which sign-off's
``[frozen]`` check holds to release 1.2's), the supply straps on M8 and M9, the bump map, or the
clock tap. The mean clock arrival of each group of port registers stays within 10 ps of release
1.2's at SS and FF (section Drop-in checks), so a spine balanced to release 1.2 needs no change.
Release 2.0 is commit 92c0256, whose layout is that of commit 8e9d3d7 byte for byte (final DEF
sha256 ``b1f7efe84933...``). On it the groups read within 5.8 ps of release 1.2's means with
sign-off's parasitics, and the M8 and M9 supply shapes of its DEF and of its abstract equal release
1.2's (run record *Release 2.0*). Its hand-off is ``make handoff LAYOUT=hsel_1200`` on the build of
a clean ``make signoff`` of commit dbe9f18, whose flow and checks 696a4bf keeps, with the parasitics and report of its release run
(``HANDOFF_SIGNOFF`` set to that run's folder). Its check gave VIEWS PASS, and its
manifest reads ``commit 92c0256f79eb... (clean tree)``, ``sign-off verdict: PASS
(build/signoff/hsel_1200-release/report.json, release run)`` and ``hand-off: signed off``, with the
sha256 of every view.


The compact outline
-------------------

The compact outline (release 3.0) is the 1.05 GHz block in a die of release 1.2's height and
15.606 um less width, with the same function, ports, clocks, modes and constraints (*Potes-HSEL
specification*, section Compact outline). It is a derivative and not a drop-in replacement. A top
that takes it in place of release 1.2 must change the following:

- the outline: die 216.756 x 155.79 um (33,768 um2), core 214.596 x 153.63 um inside a 1.08 um
  margin, so the block's east edge stands 15.606 um further west and the slice's fitter wiring
  is that much longer
- the east pins, which keep release 1.2's layer, width and y on the new east edge, their x moved
  15.606 um west
- the south pins beyond 120 um from the southwest corner (``test_mode`` and scan chains 8 to 15,
  17 pins), which close up toward the west in release 1.2's order. The other 135 south pins and
  all 195 west pins keep release 1.2's shapes
- the supply straps, which are the block's supply pins: M9 VDD straps of 1.6 um every 10.8 um from
  x = 5.28 to 210.48 um (20, against release 1.2's 21 to x = 221.28 um) and VSS from x = 2.08 to
  207.28 um (20, against 22), and M8 straps of 2.0 um at release 1.2's y (21 VDD, 22 VSS), which
  now end at x = 211.28 um (VDD) and 208.08 um (VSS). The bump plan of 50 um a rail, centred on the
  die, lands 15 VDD and 12 VSS bumps on them, as on release 1.2
- the port registers' clock arrivals, since the tree is built anew (below)
- the block's views (GDS, LEF, Liberty in the ``func`` and ``shift`` modes, netlists, SPEF and
  SDC), which ``make handoff LAYOUT=hsel_compact`` writes, the scan patterns of its new chains,
  and its spare cells' table in ``doc/spares_compact.rst``.

It need not change the clock and its tap at the southwest corner, the constraints (0.952 ns on
``clk``, the port budgets of section Constraints), the west pins, or the supply current: the
workload draws 116.6 mW, as release 1.2 (an estimate, from the memories' power on typical views).

The mean clock arrival of each group of port registers (section Port register clock arrival),
timed on the compact's layout with sign-off's parasitics of its ``--record`` run, is:

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 24 22

   * - Group
     - Registers
     - SS mean, min to max (ps)
     - Release 1.2's SS mean (ps)
     - FF mean (ps), release 1.2's
   * - ``roads_hits``
     - 193
     - 291.8, 280.0 to 294.8
     - 288.6
     - 181.4, 181.3
   * - ``ctrl_phase``
     - 1
     - 293.0
     - 277.3
     - 182.6, 171.3
   * - ``fitter``
     - 143
     - 285.8, 282.4 to 302.7
     - 279.7
     - 178.6, 172.5
   * - ``axi``
     - 92
     - 293.0, 291.1 to 294.5
     - 279.5
     - 181.5, 174.6

A spine balanced to release 1.2 therefore sees ``ctrl_phase`` and the AXI4-Lite registers up to
15.7 ps later at SS, which the top must balance or budget. ``make check-port-arrivals
LAYOUT=hsel_compact`` prints these figures and reports the two groups that differ from release
1.2's by more than 10 ps. That bound is the 1200 grade's drop-in rule and is not a target of the
compact.

Release 3.0 is commit 696a4bf, whose layout is that of commit 87f4e98 byte for byte (final DEF
sha256 ``3318854fef82...``). Its hand-off is ``make handoff LAYOUT=hsel_compact`` on the build of a
clean ``make signoff`` of commit dbe9f18, whose flow and checks 696a4bf keeps, with the parasitics and report of its release run
(``HANDOFF_SIGNOFF`` set to that run's folder). In the clean run its view check ended VIEWS FAIL (6 failed) and wrote
no manifest (run record *Release 3.0*). The check now reads the south pin spans for release 1.2's
width on the compact, whose south pins below 120 um stand where release 1.2 has them, and they
pass. On the layout laid out again with the 6 ps ECO hold margin (final DEF sha256
``c0e0d6310baa...``) the Liberty views still time ``axi_araddr[4]`` and ``axi_wdata[6]`` up to
7.39 ps off flat timing against a tolerance of 5 ps, pessimistic for setup and optimistic for hold:
the router took each net about 100 um round to an input buffer 6 um from its pin, and a view lumps
that wire (17.0 and 14.6 fF) into the pin's capacitance. The compact's views are therefore not
handed off yet (run record *Shift constraints, hold ECO margin and clock checks*).

Outline and pins
----------------

The die is 232.362 um by 155.79 um with its origin at the lower left corner. The core is inset by
1.08 um on each side, from (1.08, 1.08) to (231.282, 154.71). Signals are routed on M2 to M7, and
the abstract obstructs M1 to M7 over the whole outline, so no signal of the top can cross the block
below M8. M8 and M9 carry the supply straps and are not obstructed between them.

Every signal pin is a single shape on the die edge, on the layer where the layout placed it. The
pin constraints of the floorplan set the edge and span of each group, and the pin placer sets the
positions within them, so the LEF abstract of the delivered layout is the reference for each pin.
The positions below are those of the layout of commit 2ccdf24, measured along the south edge from
the southwest corner and along the west and east edges from the south end.

.. list-table::
   :header-rows: 1
   :widths: 10 42 14 34

   * - Edge
     - Pins
     - Layers
     - Position along the edge (um)
   * - south
     - ``clk``, ``ctrl_phase``, ``rst_n``
     - M5, M7, M5
     - 4.812, 4.880, 4.908
   * - south
     - ``ctrl_rst_n`` and the AXI4-Lite port (``axi_*``)
     - M5, M7
     - 6.03 to 116.17
   * - south
     - ``scan_en``, ``test_mode``
     - M7, M5
     - 116.24, 121.26
   * - south
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - M5
     - 7.31 to 225.04, a pair 1.92 um apart in the middle of each sixteenth of the core width
   * - west
     - ``road_*``, ``hit_*``
     - M4, M6
     - 0.78 to 154.19
   * - east
     - ``fit_*``
     - M4, M6
     - 39.37 to 72.49

The supply pins ``VDD`` and ``VSS`` are the block's M8 and M9 straps. The M8 straps run east to
west, 2.0 um wide, with the straps of each net at a 7.2 um pitch. The M9 straps run north to south,
1.6 um wide, with the straps of each net at a 10.8 um pitch. ``VDD`` has 21 straps on each layer and
``VSS`` 22. The top connects to these straps from its bumps on M9 or from its own grid.


Clocks
------

``clk`` is the only clock pin. The block's tree starts at a root buffer next to the pin, so the
spine must tap the slice at the southwest corner. A trunk of two buffered segments on M6 and M7
carries the clock to the middle of the die, and every register is eight cells from the pin. The
control clock ``clk_ctrl`` is made by the clock gate ``u_ctrl_gate`` behind the root buffer, so the
top supplies one clock and the Liberty views have one clock pin.

The port budgets count from the mean clock arrival at the block's port registers. The road finder,
the fitter and the block hang on the same spine, so their taps must be balanced against the block's
insertion delay. The Liberty views give it on ``clk`` as ``min_clock_tree_path``, the earliest
register, and ``max_clock_tree_path``, the latest memory clock pin, which is later than any
register. Both are without derate and without the driver of ``clk``. The values below are those of
a rising ``clk`` with a 20 ps transition at the pin, from the views that ``make handoff`` wrote from
the layout of commit 2ccdf24.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - Earliest register (ps)
     - Latest memory clock pin (ps)
   * - SS
     - 258.1
     - 323.0
   * - TT
     - 195.9
     - 245.8
   * - FF
     - 158.9
     - 201.8

The clock limits of *Potes-HSEL specification*, section Clocking, are judged on the flat timing,
with the 5% derates and with the port budgets' driver (BUFx4_ASAP7_75t_R) on ``clk``. In the
check's flat timing at SS the earliest and latest registers are at 248.2 ps and 321.0 ps. Timed
with the same derates but without the driver, as the views are written, they are at 239.7 ps and
309.8 ps, so the driver adds 8.5 ps and 11.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Layout of commit 2ccdf24
     - Release 1.0 (commit 1b4894b)
     - Release 1.1 (commit 89770cb)
   * - ``clk_core``, latest register (limit 380 ps)
     - 320.0 ps
     - 320.0 ps
     - 321.4 ps
   * - ``clk_core`` skew (limit 60 ps)
     - 31.1 ps
     - 31.1 ps
     - 32.2 ps
   * - ``clk_ctrl``, latest register (limit 450 ps)
     - 306.7 ps
     - 306.7 ps
     - 307.1 ps
   * - ``clk_ctrl`` skew (limit 60 ps)
     - 13.0 ps
     - 13.0 ps
     - 13.0 ps
   * - memory clock pins
     - 307.5 to 338.0 ps
     - 307.5 to 338.0 ps
     - 307.7 to 338.3 ps
   * - mean arrival at the port registers, ``clk_core`` and ``clk_ctrl``
     - 281.2 ps, 279.4 ps
     - 281.2 ps, 279.4 ps
     - 281.5 ps, 279.6 ps
   * - worst setup and hold slack
     - +24.8 ps, +6.4 ps (flow estimate)
     - +30.1 ps, +6.5 ps (sign-off)
     - +30.1 ps, +3.3 ps (sign-off)

Arrivals are at SS. The first five rows of the middle column come from ``make check-clocks``, with
the late derate. The mean arrivals, midway between early and late, come from the clocks check of a
sign-off run of that check alone, and the slacks from the flow's timing after its final stage,
all on the layout of commit 2ccdf24. At TT and FF that sign-off run gave mean arrivals of 212.6 ps
and 175.0 ps for ``clk_core`` and 211.3 ps and 174.5 ps for ``clk_ctrl``. The release column comes from
the release run's project checks and sign-off (run record *Release 1.0*); its flow inputs are
those of commit 2ccdf24 apart from the tools' timer setting, and it gave the same figures. The
release 1.1 column comes from ``make check-clocks`` and the sign-off run with ``--record`` on the
ECO'd layout (run record *The layer mask as an ECO on release 1.0*). Its 50 new flip-flops hang on
existing leaves of the tree, and the latest of them sets the 321.4 ps.

The processor divides the same spine clock for its control side and tells the block its phase on
``ctrl_phase``. This input is timed on ``clk_core`` like the hits, with 475 ps outside the block.
It must be high in the core cycle before each of the processor's control edges and low in the
others. The block samples it into ``phase_q`` and opens the gate on the inverse of ``phase_q``, so
``clk_ctrl`` rises at the processor's control edges (*Potes-HSEL specification*, section Clocking).
``ctrl_phase`` must alternate in every cycle, resets included. Held high it stops ``clk_ctrl``, and
held low it runs ``clk_ctrl`` at the core rate, for which the control logic is not timed. The
AXI4-Lite port is timed on ``clk_ctrl``, with 950 ps outside the block of its 1.904 ns period.


Resets
------

Both resets are asynchronous and active low at the pins, and each domain can be reset alone. Each
pin passes through a two-flop synchronizer on its own clock, for assertion and release alike. If
the pin is sampled low at edge ``e``, the domain's flip-flops are reset from edge ``e+2``. If it is
sampled high at edge ``f``, edge ``f+1`` is the last edge at which they are reset.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * -
     - ``rst_n``
     - ``ctrl_rst_n``
   * - synchronized on
     - ``clk_core``
     - ``clk_ctrl``
   * - shortest pulse
     - 4 core cycles (3.81 ns)
     - 4 control cycles (7.62 ns)
   * - bound from the pin
     - one core period to the first synchronizer flop
     - one control period to the first synchronizer flop
   * - outputs held low in reset
     - ``road_ready``, ``fit_valid``
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid``
   * - clocks that must run
     - ``clk``
     - ``clk`` with ``ctrl_phase`` alternating

The bound from each pin is a ``set_max_delay`` without clock latency and without a hold check. The
Liberty views turn it into a setup arc against ``clk``, which counts the clock insertion at the
synchronizer's first flop as part of the period (259.6 ps for ``rst_n`` at SS in the check's flat
timing), and into no hold arc. The arc is therefore looser than the block's bound by that insertion,
and the top must constrain its reset nets to the block's bound itself.

At power-up:

1. Start ``clk`` and let ``ctrl_phase`` alternate.
2. Assert ``rst_n`` and ``ctrl_rst_n`` for at least their shortest pulse.
3. Release them in either order.
4. Load the likelihood tables, the scoring parameters and ``LANE_MASK``, and ``LAYER_MASK`` if a
   layer is to be left out, then write ``ENABLE`` with 1.

A core reset alone returns ``ENABLE``, ``LANE_MASK``, ``LAYER_MASK`` and the parameters to their
reset values but
keeps the tables, so step 4 is repeated without the tables. While it lasts, control accesses are
answered with SLVERR. A control reset alone abandons an unanswered access, which must be issued
again, and the core runs on. In test mode each synchronized reset is the pin itself.


Power
-----

The static drop of the block may be at most 3% of the supply on each rail, measured from the feed
points under the bumps. The chip's drop up to those points comes on top of it. The analysis assumes
each rail's bumps 50 um apart, with the VSS map offset from the VDD map by half a pitch in both
directions and the map centred on the die. Each bump has a 16 um pad and feeds the M9 straps of its
net at five points along each strap under the pad. That gives 15 VDD and 12 VSS bumps over the
block. A chip with a sparser bump map over the block must analyse the drop again.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - VDD
     - VSS
     - Source
   * - static drop, routed trial of the present grid
     - 2.61%
     - 2.77%
     - run record *Static IR drop at the bump points*
   * - static drop, layout of commit 70ff2f4
     -
     - 2.77% (worst rail)
     - run record *Whole sign-off passes*
   * - static drop, released layout
     - 2.57%
     - 2.76%
     - run record *Release 1.0*
   * - power of the workload, released layout
     - 116.5 mW, 98.8 mW of it in the memories
     -
     - run record *Release 1.0*
   * - static drop, release 1.1 layout
     - 2.57%
     - 2.76%
     - run record *The layer mask as an ECO on release 1.0*
   * - power of the workload, release 1.1 layout
     - 116.6 mW, 98.8 mW of it in the memories
     -
     - run record *The layer mask as an ECO on release 1.0*

The grid has not changed since the layout of commit 70ff2f4, where the workload drew 114.6 mW, 97.8
mW of it in the memories. The block uses most of the 3% on its own, so the top's share must come
from a denser bump map or from a smaller share for the chip's levels.


Memories with typical views only
--------------------------------

The kit gives the block's memories (fakeregfile_128x64, fakeram7_256x32 and fakeram_256x128) a
typical Liberty view only. The flow and sign-off read that view at all corners and derate the
memories' cell delays by 10% early and late, against 5% for the standard cells. The following are
therefore estimates:

- The timing at SS and FF of every path that starts or ends at a memory, and so the block's setup
  and hold slack.
- The block's power and its static drop, since sign-off takes the memories' power from the same
  typical view with the specification's figures added.

No arc of the Liberty views passes a memory (section Hand-off views). The views carry the estimate
only in ``max_clock_tree_path``, which ends at a memory clock pin whose load comes from the
typical view, and the top needs no extra derate for the memories.


.. include:: spares.rst


Hand-off views
--------------

``make handoff`` writes the views from the final database into build/hsel/handoff/. It runs no
flow stage, so a changed script or constraint does not move the layout. It reads sign-off's
parasitics and report from build/signoff/hsel/, so the whole sign-off of the same layout must have
run first. ``HANDOFF_DIR`` and ``HANDOFF_SIGNOFF`` move the output and the sign-off folder, and
``HANDOFF_FINAL`` names another final database without its extension (an ECO's, for example),
whose .odb, .def and .gds files are read in place.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents and how it is built
   * - hsel.gds
     - a copy of the flow's merged GDS of the final database. The memories stay as empty cells of
       their names, which the chip's merge must fill.
   * - hsel.lef
     - the abstract of section Outline and pins, written by the layout tool from the final
       database. Its signal pins are kept as the tool writes them, and its supply pins and
       obstructions are rewritten from the database's M8 and M9 straps and its routing layers.
   * - hsel_func_ss.lib, hsel_func_tt.lib, hsel_func_ff.lib
     - timing models in ``func`` mode, each written in a separate layout session with that
       corner's libraries and sign-off's parasitics of the corner, propagated clocks and the
       ``func`` constraints without ``set_driving_cell``. Every arc carries the block's derates.
   * - hsel_shift_ss.lib, hsel_shift_ff.lib
     - the same in ``shift`` mode, with ``scan_en`` and ``test_mode`` held at 1 and a 10 ns clock.
       Shift is judged at the slow corner for setup and at the fast one for hold, so no TT view is
       made.
   * - hsel.v, hsel_physical.v
     - the routed netlist without and with taps, fill and decap cells
   * - hsel_ss.spef, hsel_ff.spef
     - sign-off's parasitics at its slow and fast corners. The kit has one set of RC rules, so
       the two files are equal, and the TT view is timed from the same parasitics.
   * - hsel_func_ss.sdc, hsel_func_tt.sdc, hsel_func_ff.sdc, hsel_shift_ss.sdc, hsel_shift_ff.sdc
     - the constraints of each mode at each corner of its views, which a timer reads without
       sign-off's helper
   * - check.txt
     - the result of the check below
   * - manifest.txt
     - the commit and whether the tree was clean, ``LANES``, the sign-off verdict, whether the
       hand-off is signed off, and the sha256 of every file above

Each timing view is written in a separate session, because with several corners loaded the fast
view takes the slow delays and hides hold misses at the top. The constraints lose their driving
cells because a driving cell on the clock port is counted into every arc. The view times a gate's
inputs one at a time, as sign-off does, through the layout tool's timer settings in the tools
folder (``PNR_TIMER_SETTINGS``). An SS view written without them on the layout of commit 2ccdf24 was
5.5 to 14.4 ps stricter than the flat timing in 14 checks of eight inputs (``axi_awaddr[15:14]``,
``axi_wstrb``, ``fit_ready`` and ``road_valid``), and the check failed on it.

Constraints
~~~~~~~~~~~

The block's constraints count each port budget from the mean clock arrival at the port registers.
In the flow and in sign-off, sign-off's helper finds the register whose clock arrival is nearest
that mean on the layout being timed and gives it as the reference pin of the budget, so the files
in constraints/ cannot be read where the helper is absent. The shipped files name the register
that the helper picks on the final layout instead, with ``-reference_pin`` in every budget, and
propagate the clocks, as the helper does. The pick follows the corner, because the tree's delays
do not scale alike from corner to corner, so each corner has a file of its own. On the layout of
release 1.0 the helper picks these registers:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - File
     - ``clk_core`` budgets
     - ``clk_ctrl`` budgets
   * - hsel_func_ss.sdc
     - ``lanes[1].u_lane.fields[26]$_DFF_P_``
     - ``u_axi_slave.request_write$_DFFE_PP_``
   * - hsel_func_tt.sdc
     - ``lanes[5].u_lane.fields[36]$_DFF_P_``
     - ``u_axi_slave.request_write$_DFFE_PP_``
   * - hsel_func_ff.sdc
     - ``lanes[3].u_lane.u_buffer.road_a_sequence[4]$_DFFE_PP_``
     - ``u_axi_slave.request_write$_DFFE_PP_``
   * - hsel_shift_ss.sdc
     - ``u_hit_writer.fill_bits[1611]$_SDFF_PP0_``
     - ``u_axi_slave.request_write$_DFFE_PP_``
   * - hsel_shift_ff.sdc
     - ``u_list_store.write_record[234]$_DFFE_PP_``
     - ``u_axi_slave.request_write$_DFFE_PP_``

A reference pin names a register of the routed netlist, so each file serves only the netlist and
parasitics of the same layout. The budgets keep the clock reconvergence credit of the clock path
that the reference register shares with the port's register, which budgets given as plain delays
would lose (up to 39.8 ps at SS).

Derates
~~~~~~~

Every arc of the Liberty views carries the block's 5% derates, early and late, so the top must not
derate the block's instance. A top that derates its cells as a whole
sets the instance back to 1, for example with
``set_timing_derate -early -cell_delay 1.0 [get_cells u_hsel]`` and the same with ``-late``.

The layout tool's model writer puts the derates of the constraints into the setup, hold, pulse
width and period checks, but writes every delay arc that ends at an output without them. These
are the clock-to-output arcs and, in ``shift`` mode, the 14 arcs from ``rst_n`` and
``ctrl_rst_n`` through the reset bypass to the ready and valid outputs. Written from the ``func``
constraints with and without their ``set_timing_derate`` lines, the SS view of release 1.0 has the
same ``road_ready`` arcs in both (479.72 ps early and 517.49 ps late at the smallest slew and
load), while the hold arc of ``road_valid`` moves from 122.73 ps to 144.29 ps. OpenROAD's model
writer, tried on the same layout, applies no derate to any arc (``road_ready`` 520.14 ps and
``road_valid`` hold 122.68 ps either way) and writes no early arcs, so it is not used.

``make handoff`` therefore scales the delay tables of each arc to an output after the writer,
the early arc (the group that the writer marks with an ``sdf_cond``) by the early derate and the
late arc by the late derate of the mode's constraints. Transition tables are not scaled, because
derates do not apply to transitions. The scaling is exact while every cell and net on those paths
has the same derate. That holds because no port path passes a memory (section Memories with
typical views only), and a memory on such a path would show in the check as 5% of its delay. The
clock insertion attributes stay without derate (section Clocks).

Check
~~~~~

``make handoff`` then checks the views. It fails on any mismatch, and on a missing input, a line
that it cannot read or a timing run that fails:

- The LEF's signal pins equal the netlist's ports with their directions. Each has the shape and
  layer of the placed pin in the final DEF and lies on the edge, span and layer that the floorplan
  gives it.
- The supply pins lie on M8 and M9, and the obstructions cover the outline on M1 to M7 and on no
  other layer.
- Each Liberty view has the netlist's pins and directions and gives the clock insertion.
- The block read from each Liberty view in a small wrapper gives every port slack, for a rising
  and for a falling data edge, within 5 ps of the flat timing of the final DEF with sign-off's
  parasitics at the same corner and in the same mode. The wrapper keeps the budgets of the mode's
  constraints and their derates for its own drivers, and sets the block's instance to no derate,
  as the top must.
- Each shipped constraints file sources nothing and calls no helper procedure. Read alone in a
  new timer session on the final DEF, with ``source`` refused, it gives the constraints, line for
  line as the timer writes them, that the flat run of its mode and corner took from the mode's
  file with the helper.

.. list-table::
   :header-rows: 1
   :widths: 14 10 19 19 19 19

   * - Mode
     - Corner
     - Port slacks compared
     - Most optimistic view (ps)
     - Most pessimistic view (ps)
     - Credit left out (ps)
   * - func
     - SS
     - 1,832
     - 2.76
     - 3.99
     - 39.8
   * - func
     - TT
     - 1,832
     - 2.58
     - 3.08
     - 29.6
   * - func
     - FF
     - 1,832
     - 2.51
     - 2.90
     - 24.5
   * - shift
     - SS
     - 1,836
     - 2.76
     - 3.18
     - 39.8
   * - shift
     - FF
     - 1,836
     - 2.51
     - 2.90
     - 24.5

The table gives the largest differences that ``make handoff`` found on the layout of release 1.0
(commit 1b4894b, the release run's parasitics). On the release 1.1 layout (commit 89770cb) the
same check gave the same figures within 0.01 ps (run record *The layer mask as an ECO on release
1.0*). The ``func`` figures equal those of the views of
release 1.0, which left the clock-to-output arcs underated and had the wrapper derate the block's
instance instead. Apart from the reset pins in ``func`` mode, which read up to 3.99 ps
pessimistic, the largest differences are at ``road_data[55]``, whose wire inside the block gives
it a pin load of 8.9 fF (7.6 fF at ``road_data[52]``). A Liberty view lumps such a wire into the
pin's capacitance, which the driver then sees whole, so the view puts the input's edge later than
the flat timing does. That is on the safe side for setup and on the unsafe side for hold. Every
shipped constraints file read alone gave the flat run's reading line for line (1,462 lines in
``func`` mode and 1,459 in ``shift`` mode).

The flat timing is compared without clock reconvergence pessimism removal, since a model cannot
share the clock buffers between a port's register and the reference register of its budget. That
removal credits the flat run with the amount in the last column, which the views leave on the safe
side. The reset pins are compared after the capture register's clock arrival is taken out, because
their bound ignores clock latency. An output is held in the wrapper to the flat run's required
time, so its comparison covers the view's arc to the output and not the budget. The clock
insertion in the views is checked for presence only.

The ``shift`` constraints hold the clock gates' test enables at 0 beside ``scan_en`` at 1, because
a timer passes no rising edge through an integrated clock gate whose test enable is held at 1 and
leaves every register behind it untimed. In the block ``scan_en`` holds every gate open during
shift, so the clock's path through a gate is the same either way. The flat timing of the check
reads the mode's constraints as they are shipped. The check also reads each shipped file alone on
the layout and fails where a register or memory clock pin gets no rising clock edge: on release
1.2's layout each file clocks all 21,226, and the shift file without the gates' case leaves 16,570
registers untimed.

Each part of the check was seen to fail on a bad input, on the same layout:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Result
   * - tests/cases/hsel_func_sources_helper.sdc, which sources the helper (``make
       check-handoff-sdc``)
     - fails twice: the file sources ``/opt/signoff/sdc.tcl`` and calls ``at_mean_arrival``, and
       the timer session stops at the refused ``source`` in line 4
   * - hsel_func_ss.sdc checked as the FF file (``make check-handoff-sdc HANDOFF_SDC_CASE=...
       HANDOFF_SDC_VIEW=func_ff``)
     - fails, 718 input and output delays differ from the FF reading in their reference pin
   * - hsel_shift_ss.sdc without the case on the gates' test enables
       (``make check-handoff-untimed-case``, ``tests/cases/shift_sdc_gates_at_1.py``)
     - fails twice: 16,570 registers untimed (no rising clock edge at their clock pin, 4,656
       clocked), and 11 lines of the flat run's reading missing
   * - the ``shift`` SS view with the setup arc of ``scan_in[0]`` raised 20 ps
     - fails, ``scan_in[0]`` setup up to 19.77 ps pessimistic at both data edges
   * - the ``func`` and ``shift`` SS views as the writer left them, without derates on the arcs
       to outputs
     - fails, 752 and 756 port slacks differ, up to 30.04 ps optimistic (``fit_valid``) in
       ``func`` and 25.58 ps (``scan_out[7]``) in ``shift``

``make check-handoff-sdc`` checks one constraints file alone against the flat runs of the last
``make handoff`` (``HANDOFF_SDC_CASE`` and ``HANDOFF_SDC_VIEW`` name the file and its mode and
corner). Given no file, it checks the case above and fails. The views with a raised or underated
arc were checked by hand with the check's script and are not a make target.

The manifest takes the verdict from sign-off's report.json, and only where that report judged the
same DEF and constraints. ``make handoff`` fails unless the verdict is SIGNOFF PASS, or unless
``HANDOFF_UNSIGNED=1`` is given, in which case the manifest says that the hand-off is not signed
off.

The check does not compare the GDS with the LEF or the DEF, nor the SPEF copies with anything.


Drop-in checks
--------------

A later grade of the block replaces release 1.2 in the slice without a change to the slice. The
slice's clock spine was balanced to release 1.2's clock arrival at the port registers, and its
pads land on release 1.2's supply straps. Sign-off holds neither, since its port budgets count from
the layout's own mean arrival and its frozen-layout check compares no supply pin. Two checks of the
project compare a layout with release 1.2 for them. They read the layout as built and start no flow
stage or sign-off run. ``make check-dropin`` runs the three targets below. ``make signoff`` runs
``check-port-arrivals`` on sign-off's parasitics of the 1200 grade and ``check-supply-pins-def`` on
its DEF, and ``make ci`` runs both on the grade's flow with the flow's own extraction.

Port register clock arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port registers form four groups. A group's registers are the flip-flops whose data input is
fed from an input port of the group through combinational cells alone, and the flip-flops that
drive an output port of the group through combinational cells alone. The trace is made on the
layout's netlist and stops at every cell with a clock pin. It holds no case analysis, so the scan
multiplexers count as combinational cells. Memories and clock gates that a port reaches are not
port registers, and the check names them if there are any. On release 1.2 there are none, every
input reaches only ``D`` pins and every output is driven only from ``QN`` pins.

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - Group
     - Input ports
     - Output ports
     - Clock
   * - ``roads_hits``
     - ``road_valid``, ``road_data``, ``hit_valid``, ``hit_data``
     - ``road_ready``
     - ``clk_core``
   * - ``ctrl_phase``
     - ``ctrl_phase``
     -
     - ``clk_core``
   * - ``fitter``
     - ``fit_ready``
     - ``fit_valid``, ``fit_last``, ``fit_data``
     - ``clk_core``
   * - ``axi``
     - every ``axi_*`` input
     - every ``axi_*`` output
     - ``clk_ctrl``

A register's arrival is midway between its early and late arrivals of the rising clock edge at its
clock pin, with propagated clocks and the ``func`` constraints, so with their derates and the port
driver on ``clk``. ``make check-port-arrivals`` times the layout at SS and at FF, one corner a
session, with sign-off's parasitics of that layout. It fails if a group's mean arrival differs from
release 1.2's by more than 10 ps at either corner, if a group has no register or one on another
clock, or if any net of the clock tree has no parasitics, which is how a parasitics file of another
layout shows. ``DROPIN_LAYOUT`` (or ``DROPIN_DEF``) names the layout and ``DROPIN_PARASITICS`` the
folder of its ``SS.spef`` and ``FF.spef``. Left empty, ``DROPIN_PARASITICS`` selects the flow's own
extraction of the final stage. On release 1.2 that extraction reads the groups 1.0 to 4.3 ps
earlier than sign-off's parasitics at SS and 1.4 to 4.2 ps earlier at FF (``roads_hits`` 284.3 ps
and 177.1 ps), so a new layout is best compared with sign-off's parasitics, as the reference was
made.

The reference is signoff/hsel_1200.port_arrivals.tsv, which ``make port-arrivals-reference`` writes
by the same script from release 1.2's final DEF and the parasitics that its whole sign-off
extracted. It gives the following figures.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Group
     - Registers
     - SS mean (ps)
     - SS range (ps)
     - FF mean (ps)
     - FF range (ps)
   * - ``roads_hits``
     - 193
     - 288.6
     - 276.2 to 293.3
     - 181.3
     - 167.3 to 186.5
   * - ``ctrl_phase``
     - 1
     - 277.3
     - 277.3
     - 171.3
     - 171.3
   * - ``fitter``
     - 143
     - 279.7
     - 277.4 to 292.5
     - 172.5
     - 169.5 to 185.9
   * - ``axi``
     - 92
     - 279.5
     - 274.4 to 286.3
     - 174.6
     - 171.2 to 178.9

``make check-port-arrivals`` on release 1.2's layout against the reference passed with every
difference 0.0 ps. ``make check-port-arrivals-case`` makes the failing case at run time from
release 1.2's layout. tests/cases/late_hit_clocks.tcl puts two BUFx2 buffers in front of the clock
pin of each of the 125 registers that take a hit input, and tests/cases/late_hit_clocks_spef.py
gives sign-off's parasitics the new nets. The check then failed on ``roads_hits`` alone, at 325.0
ps (+36.4 ps) at SS and 199.4 ps (+18.1 ps) at FF, with the other groups unchanged. The target
passes only when the check fails in that way at both corners.

Supply pins
~~~~~~~~~~~

The abstract's supply pins are the VDD and VSS straps on M8 and M9 (section Outline and pins).
``make check-supply-pins`` compares every rectangle of the VDD and VSS pins of an abstract
(``DROPIN_LEF``, by default the hand-off LEF) with release 1.2's, by net, layer and corners, and
lists each shape that is missing or extra. ``make check-supply-pins-def`` compares the M9 wires of
the special nets in a layout's DEF (``DROPIN_DEF``) with the M9 rows of the same reference, so it
needs no hand-off views. Either fails on any difference and on any line of a pin or of an M9
special wire that it cannot read. Note that the abstract gives the M8 straps as pins too, so a
layout that changes the M8 straps fails ``check-supply-pins`` even where its M9 straps are
unchanged, and ``check-supply-pins-def`` then shows whether M9 is kept.

The reference is signoff/hsel_1200.supply_pins.tsv, which ``make supply-pins-reference`` writes.
It runs the hand-off step's abstract on release 1.2's final layout and takes the 86 shapes of its
supply pins, 21 straps of VDD and 22 of VSS on each of M8 and M9. That abstract was byte-equal to
the one of the hand-off run on the clean checkout of release 1.2. ``make check-supply-pins-case``
checks release 1.2's abstract and DEF, which pass, and then a copy of each with the eleventh VDD
strap on M9 (x from 112.48 to 114.08 um) moved 1.08 um east by tests/cases/moved_m9_strap.py. Both
copies fail with that strap missing and the moved one extra, and the target passes only then.


Hold margin
-----------

The flow repairs hold to a margin above the 8 ps hold uncertainty of the constraints. The margin is
``HOLD_MARGIN`` after the clock tree and after routing and ``ECO_HOLD_MARGIN`` in the timing ECO,
both 5 ps in the 1.05 GHz block's flow and both 6 ps in the fenced levels' (the 1200 grade and the
compact outline), and ``ECO_MEMORY_HOLD_MARGIN`` (8 ps) at the memory inputs. It must cover what the
flow's own timing reads looser than sign-off.

On the release 1.1 layout the flow's final timing reads sign-off's worst hold end, ``hit_data[92]``
into ``u_hit_writer.beat[95]``, at +6.24 ps at FF, and sign-off reads +3.31 ps. The table compares
the two end by end at FF, a positive difference being slack that the flow reads and sign-off does
not. Sign-off times hold in both modes. At FF its worst ends and their slacks are the same in
``func`` and ``shift``, so the figures hold for both. At SS and TT its worst hold slack is
+23.9 ps and +13.4 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Ends, by sign-off's hold slack at FF
     - Sign-off slack (ps)
     - Smallest difference (ps)
     - Median difference (ps)
     - Largest difference (ps)
   * - worst 100
     - +3.31 to +10.03
     - -2.07
     - +0.71
     - +3.10
   * - worst 1,000
     - +3.31 to +14.94
     - -2.68
     - +0.57
     - +4.58
   * - all 3,967 under 20 ps
     - +3.31 to +20.00
     - -2.85
     - +0.65
     - +5.07

Among the worst 100, the shift path into ``lanes[1].u_lane.fields[230]`` leads with 3.10 ps. The
six ends of the hit port that release 1.1 added follow with 2.21 to 2.93 ps (``beat[95]``,
``hit_masked[3]``, ``hit_masked[0]``, ``beat[63]``, ``hit_masked[2]`` and ``hit_masked[1]``). The
three memory inputs among them differ by 1.16 to 2.06 ps, and 90 of the 100 ends are scan inputs.
The one port end that the flow reads tighter is ``road_data[58]`` into ``u_dispatcher.port_tag[2]``,
by 2.07 ps. Over the 3,967 ends the largest difference is 5.07 ps, at the shift path into
``u_dispatcher.port_intercept[6]``, and the largest at a memory input is 4.81 ps.

The cause was found by timing the same 100 ends in the flow's own session with one input at a time
taken from sign-off:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Parasitics and constraints of the flow's session
     - Smallest difference (ps)
     - Median difference (ps)
     - Largest difference (ps)
   * - the flow's own
     - -2.07
     - +0.71
     - +3.10
   * - sign-off's constraints
     - -1.29
     - +0.71
     - +4.22
   * - sign-off's parasitics
     - -1.28
     - -0.01
     - +0.10
   * - sign-off's parasitics, and sign-off's reference register in the flow's constraints
     - -0.12
     - 0.00
     - +0.10

Most of the difference comes from the parasitics. The router's extraction for timing keeps no
coupling capacitance apart and adds it to each net's capacitance to ground. It gives the layout
143.09 pF of wire capacitance against 131.25 pF in sign-off's extraction, and the five nets of the
worst path 8.5 to 11.6% more capacitance and 1.3 to 2.3% less resistance. The extra capacitance
slows data and clock paths alike, so the sign of the difference varies from end to end. It is
largest where a port's path runs through long wires, up to 4.2 ps at the hit port. Keeping
couplings apart in the router's extraction and giving its vias sign-off's resistances left its
result unchanged.

The rest comes from the reference register of the port budgets. The flow reads its constraints in a
session with both corners loaded, and the ``clk_core`` budgets in its final constraints name
``lanes[8].u_lane.fields[171]``, while sign-off at FF takes ``lanes[8].u_lane.fields[284]``. The
flow's choice makes each port end 1.25 to 1.28 ps tighter, which is on the safe side. With both
taken from sign-off, the flow's session gives sign-off's slack within 0.12 ps at each of the 100
ends. The corners loaded together, the derates and the driving cells therefore have no part in the
difference, and the timer settings that the hand-off views use changed nothing when added.

A flow margin at least as large as the largest difference leaves every end that the flow holds to
it at zero or above in sign-off, with the same 8 ps uncertainty. That is 3.1 ps for the worst 100
ends and 5.1 ps for all ends under 20 ps, where hold repair on a new layout could leave an end. The
levels laid out anew therefore repair hold to 6 ps (``HOLD_MARGIN`` and ``ECO_HOLD_MARGIN``), which
keeps 0.9 ps for the spread of a new layout. The memory inputs keep
their 8 ps, since their largest difference was 4.8 ps. The 5 ps margin of release 1.1 covers every
one of these ends but the one at 5.07 ps.

The sign-off figures come from sign-off's slack check run alone on the release 1.1 layout of commit
89770cb, ``signoff run signoff/hsel.toml -D layout=hsel_eco --only slack``, which read +3.31 ps as
the release run did. ``make hold-compare TIMING_SIGNOFF=FOLDER`` then times sign-off's ends under
20 ps at FF with the final database, SPEF and constraints of the flow, in a session set up as the
final stage sets it up (``scripts/hold_ends.tcl``), and compares them for the 100 and 1,000 worst
ends and for all of them (``scripts/hold_compare.py``). Its worst hold (+5.34 ps, at
``u_layer_mask.masked_commit[1]``) is that of the final stage's report, and its +6.24 ps at
``beat[95]`` that of the timing ECO's. The sessions with sign-off's inputs were run by hand with the same ends and are not a
make target.


Scan splices of release 1.1
---------------------------

Release 1.1 splices its 50 new flip-flops into the 16 scan chains so that the chains stay within
one flip-flop of each other (1,325 to 1,326). Each new flip-flop is given a chain and goes in ahead
of the nearest flip-flop of that chain. The chains are vertical slices of the core, so most new
flip-flops join a chain that runs far from them. A hop is the scan connection from a flip-flop's QN
or a scan input, through the buffers of the shift path, to the next SI pin or scan output. The
splices made or changed 102 hops: the 100 into and out of the new flip-flops, and two out of
registers whose outputs the change buffered. They hold 151 new or rejoined nets, and 49 of the
change's 87 repair buffers.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Release 1.1 layout
   * - span of the 100 hops at new flip-flops, from flip-flop to flip-flop
     - median 47.8 um, longest 104.9 um
   * - longest hop
     - ``lanes[6].u_lane.fields[266]`` to ``u_layer_mask.hits_masked[14]`` on chain 15, 104.9 um
       apart and 109.2 um routed in five nets
   * - routed length of the 151 nets
     - 6,023 um, of which 3,112 um on the 97 nets that also feed logic
   * - quartiles of the net lengths
     - 7.6, 29.2 and 68.3 um
   * - nets under 10, 10 to 25, 25 to 50, 50 to 100 and over 100 um
     - 47, 24, 25, 48 and 7
   * - longest net
     - ``net15935``, 157.2 um, from ``load_slew16633`` to ``lanes[9].u_lane.u_buffer.slot[2]``
       3.3 um away, the rest of its wire feeding two gates of the mask unit
   * - longest net with the scan load alone
     - ``net15915``, 105.3 um, from ``load_slew16613`` to ``lanes[1].u_lane.fields[192]``
       103.9 um away

The table gives the shift-mode slack at the 102 SI pins that end these hops. Setup has nearly the
whole 10 ns shift period to spare. Hold is tight at FF alone, where the worst of these pins is the
second worst hold end of the whole layout.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Worst setup slack (ps)
     - Worst hold slack (ps)
     - Median hold slack (ps)
   * - SS
     - +9,596
     - +34.2
     - +106.1
   * - TT
     - +9,725
     - +16.3
     - +66.2
   * - FF
     - +9,796
     - +4.1 (``u_layer_mask.masked_commit[1]`` from ``lanes[9].u_lane.u_buffer.word_b_drift[85]``)
     - +41.9

For the next full-layer revision, local splices were estimated on the same layout. Each new
flip-flop goes in ahead of the nearest flip-flop of release 1.0, whatever its chain, and the chains
are left unbalanced. Spans are measured between cell origins, as for the hops above.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - As spliced in release 1.1
     - Local splices
   * - chain lengths (flip-flops)
     - 1,325 to 1,326
     - 1,322 to 1,357
   * - shift cycles to load the chains
     - 1,326
     - 1,357
   * - span added to the chains
     - 4,179 um
     - 262 um
   * - longest hop at a new flip-flop
     - 104.9 um
     - 14.4 um

Local splices put 35 of the 50 flip-flops on chain 8, the slice over the control registers, 8 on
chain 7, 4 on chain 0, 2 on chain 5 and 1 on chain 4. They would cost 31 shift cycles on every
pattern (2.3%) and save 3,917 um of span, and no hop would be longer than 14.4 um. Of the 49
repair buffers on the hops, 28 come from the stage's repair of slew and load, which hops that short
would likely not need. Local splices were not laid out, so this and the figures above are estimates.

``make scan-splices TIMING_SIGNOFF=FOLDER`` traces the chains of release 1.0's and of the ECO'd
final DEF (``scripts/scan_splices.py``), and reads the shift-mode slack from the sign-off run of
section Hold margin.
