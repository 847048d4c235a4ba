The masked flag as a metal-only change of release 1.1
=====================================================

Release 1.2 adds a sticky flag in ``STATUS`` bit 1 (*Potes-HSEL specification*, section Hit
store). It is built from the spare cells of release 1.1's layout, so every cell of 1.1 stays the
same cell in the same place, fill, tie cells and spares included, and only wires and vias change.

Release 1.1 rebuilt
-------------------

``make base`` lays out the files of commit 89770cb under ``build/release-1.1`` and runs that
commit's ``make eco-layout`` there, which in turn rebuilds release 1.0 from commit 1b4894b. The
rebuilt final DEF has the sha256 of the signed-off release 1.1 layout (``935d906ecc89...``).

The change
----------

The RTL keeps the flag in one flip-flop without a reset branch (``hsel_layer_mask``), so that it
maps onto the islands' cells::

   flag_next = core_rst_n & !mask_write & (flag | masked_pending != 0)
   STATUS[1] = flag, read through the response flops like the other bits

``flow/metal.tcl`` builds it from nets that release 1.1 already has. The masked count's three
flops give their complements at QN. The mask unit's write logic has a net that is
``core_rst_n & !mask_write`` (``eco11_260_``), and the response's read decode has the complement of
``start & !request_write & select_status`` (``_023550_``). A random-vector search of the 1.1
netlist found both, and the proofs below confirm them. Six spares do the rest:

.. list-table::
   :header-rows: 1
   :widths: 26 20 14 40

   * - Spare
     - Cell
     - Island
     - Function
   * - ``spare_lane0_dffhqn_1``
     - DFFHQNx1
     - lane0
     - the flag, QN gives its complement
   * - ``spare_lane0_nand2_0``
     - NAND2x1
     - lane0
     - flag or masked_pending[0]
   * - ``spare_lane0_nand2_2``
     - NAND2x1
     - lane0
     - masked_pending[1] or masked_pending[2]
   * - ``spare_lane0_ao22_1``
     - AO22x1
     - lane0
     - the flag's next state
   * - ``spare_lane0_nor2_0``
     - NOR2x1
     - lane0
     - flag and the STATUS read
   * - ``spare_grid_c2r0_ao22_0``
     - AO22x1
     - grid_c2r0
     - the HITS_MASKED read term or the flag's read term

Each gate is the nearest free spare of its kind to the cells that it joins, the flop first, placed
by all the nets of the change. The inputs are taken off their tie nets. The flop's clock pin joins
``clknet_leaf_116_clock_trunk_net_2``, the nearest leaf of the control registers' and hit writer's
ungated core clock, so no clock gate can stop the flag. The stage then routes again, whole, the
18 nets whose pins changed (global routing in incremental mode, then detailed routing). It checks
that no cell was added, removed, resized or moved, and stops if any of the flag's paths misses
timing at the flow's extraction. No spare buffer or inverter was needed.

Bit 1's read data reaches its response flop through release 1.1's AO221, whose C input carries
release 1.0's read mux with about 43 ps of setup slack at SS. Three ways of ORing the flag in after
that mux missed:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Read gate
     - Setup slack at the response flop (ps)
   * - AO22 between the AO221 and the flop, from the lane 0 island's neighbour ``grid_c3r0``
     - -20.4
   * - OA22x2 in place of the buffer ahead of the AO221's C input
     - -13.9
   * - OA22x2 of the ``axi_slave`` island next to the flop, after the AO221
     - -9.0
   * - AO22 that takes the AO221's first pair (the ``HITS_MASKED`` read term) and the flag's read
       term, and drives both inputs of that pair
     - +36.2

The last leaves the late input alone and was kept.

Stage report
------------

From ``build/hsel_metal/reports/metal/change.rpt``, ``timing.rpt`` and ``layers.rpt``:

.. code-block:: text

   nets routed again    18
   wire of those nets   488.48 um
   cells changed        0
   router violations    0
   spare_lane0_dffhqn_1/D                       max slack 382.80 ps
   spare_lane0_dffhqn_1/D                       min slack 43.32 ps
   u_regs.response_read_data\[1\]$_DFFE_PP_/D   max slack 36.18 ps
   u_regs.response_read_data\[1\]$_DFFE_PP_/D   min slack 85.06 ps

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - Island
     - Nets
     - Wire added (um)
     - Layers changed
   * - lane0
     - 12
     - +47.97
     - V1 to M7
   * - grid_c2r0
     - 5
     - +35.07
     - V1 to M7
   * - both (the flag's read term)
     - 1
     - +47.31
     - V1 to M7

Shapes added and removed by layer, over all 18 nets:

.. code-block:: text

   V1   shapes added    54  removed    48
   M2   shapes added   114  removed   105
   V2   shapes added    99  removed    85
   M3   shapes added   123  removed   101
   V3   shapes added    80  removed    35
   M4   shapes added    89  removed    32
   V4   shapes added    58  removed    14
   M5   shapes added    75  removed    28
   V5   shapes added    25  removed    12
   M6   shapes added    22  removed    11
   V6   shapes added    16  removed     8
   M7   shapes added     9  removed     4

No other net's routing changed, and no special net. M1 gains only the landings of the new VIA12s,
which sign-off counts on M1. V7, M8, V8 and M9 keep every shape, and sign-off's ``[frozen]``
section holds them.

The change uses the flow's signal layers, M2 to M7, because its existing nets already run there:
the masked count's three nets reach from the mask unit to the adder over 60 to 74 um and the clock
leaf spans 75 um, and a net whose pins change is routed again whole. Two trials kept the change
lower. With the global router's top layer at M4 for the change, the detailed router still put
shapes on M5 to M7 and moved one more net (``net7241``). With its top layer at M4 too, the
detailed router stopped (DRT-0073), as a lowered top layer does on a routed database.

Not kept local:

- the flag's read term runs 47 um from the lane 0 island to ``grid_c2r0``, beside the AO221 of
  release 1.1's read path, and the masked count's nets gain 3 to 11 um each to reach the lane 0
  island, since the mask unit's own island has no spare near its count flops;
- the clock leaf is routed again whole for its one new sink;
- the tie nets of both islands are routed again, since their pins changed.

Proof
-----

``make equiv-final`` proves the ECO'd routed netlist equal to the 1.2 RTL in one step (EQUIVALENT,
exit 0, with ``scan_en`` and ``test_mode`` held at 0), once the flag's spare flop carries the name of
the register that it stands for, ``u_layer_mask.masked_flag``. Without that name the one-step job
ended INCONCLUSIVE (exit 2), with the flag and the 95 unused spare flops unpaired. The one-step
proof was run on the netlist of commit 5da7f1e's layout with the job of commit 6761b6d, which
passes the name; ``make signoff`` runs it from commit d5eb640 on.

The two steps through the synthesized netlist also pass:

``make equiv`` proves the 1.2 RTL equal to its synthesized netlist (EQUIVALENT, exit 0), and
``make equiv-eco`` proves that netlist equal to the ECO'd routed netlist (EQUIVALENT, exit 0, with
``scan_en`` and ``test_mode`` held at 0). Both proofs give the flag's spare flop the name of the
register that it stands for, ``u_layer_mask.masked_flag``.

``make equiv-eco-rewired`` runs the same job on a copy of the ECO'd netlist in which the flag's
``spare_lane0_nand2_2`` has both inputs on ``masked_pending[1]``'s net, and passes only if the
checker finds a difference. It ends NOT-EQUIVALENT (exit 1), with a difference at
``axi_rdata[1]``. Without the register's name the same copy ended INCONCLUSIVE (exit 2) on
unpaired registers, as release 1.1's negative case did, and so did a copy with the read AO22's
second input rewired. The first version of the target passed without running the checker, because
the job line was not part of its recipe; it now fails on any exit but 1.

Release 1.2
-----------

Release 1.2 is commit 5da7f1e. In a clean checkout of it with an empty ``build/``, ``make signoff``
rebuilt release 1.0 and 1.1 and the metal-only layout in 53 minutes, with the final DEF byte for
byte that of the ``--record`` run (sha256 ``a4fc0cec9452...``), and passed all 13 steps:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 202 s
   PASS  mutants      2 of 2 items passed, 1992 s
   PASS  faults       4 of 4 items passed, 113 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS hsel: 30 passed; not applicable: lock, antenna, rebuilt, levels
   === whole-signoff: PASS in 2227 s
   === equiv: PASS in 14 s
   === equiv-eco: PASS in 84 s
   === equiv-eco-rewired: PASS in 116 s
   === check-clocks: PASS in 104 s
   13 passed, 0 failed

The lock check is not applicable in a checkout outside the project's folder. The record check
compared the figures with the ``runs/signoff.csv`` of the ``--record`` run on the working build.
The mutants check's survivors are 108 and 109, as in releases 1.0 and 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, SS
     - +30.1 ps
     - +30.1 ps
   * - hold slack, FF
     - +3.3 ps
     - +3.9 ps
   * - power of the workload
     - 116.6 mW
     - 116.6 mW
   * - static drop, VDD and VSS
     - 2.57%, 2.76%
     - 2.57%, 2.76%
   * - clock skew (sign-off), port skew
     - 30.1 ps, 16.8 ps
     - 30.1 ps, 17.4 ps
   * - ``clk_core`` latest register, skew (clock trace)
     - 321.4 ps, 32.2 ps
     - 321.7 ps, 32.5 ps
   * - clock slew, TT
     - 48.5 ps
     - 49.8 ps
   * - insertion loops, setup and hold
     - +90.9 ps, +9.3 ps
     - +90.9 ps, +9.3 ps
   * - cells added, removed, resized, moved
     - 1,275, 0, 0, 0 (against 1.0)
     - 0, 0, 0, 0 (against 1.1)
   * - nets routed again
     - 752
     - 18

The clock trace finds the flag's flop on its leaf: ``spare_lane0_dffhqn_1/CLK`` on
``clknet_leaf_116_clock_trunk_net_2`` from a BUFx8, no clock gate, 320.6 ps, and the 95 unused
spare flops tied low. The scan check counts 96 spares, 1 used, none on a chain.

The release run on the same build, ``signoff run signoff/hsel.toml -D layout=hsel_metal --release``,
ended ``SIGNOFF PASS hsel: 30 passed; not applicable: lock, antenna, rebuilt, levels`` (record 24
of 24, faults 4 of 4, mutants 2 of 2).

``make handoff`` on the same build built and checked the views (``VIEWS PASS: 0 failed``), but its
manifest step failed: ``manifest: the layout is not signed off (build/signoff/hsel/report.json
judged another hsel.def)``, although that report is the clean ``make signoff`` run on the same
final DEF. The manifest's match of the judged DEF has not been looked into, so release 1.2 has no
hand-off manifest yet.
